r15 Release 1.2
===============

We cloned commit cc48acb beside the project with an empty build folder, ran
``make signoff`` and then ``signoff run signoff/das_frontend.toml --release``
in the same clone. ``make signoff`` synthesizes, builds the layout and the
views from nothing, and runs sign-off and the own checks on the layout.

=========================================  ==================  ==========================================
step                                       time (UTC, Dec 26)  result
=========================================  ==================  ==========================================
``make signoff``: synthesis, layout,       12:52:45 to 12:57   from nothing (synthesis to 12:53, layout
views                                                          to 12:56:35, views to 12:57:07)
sign-off                                   to 13:18:42         SIGNOFF PASS, 31 checks, record 20 of 20
own checks                                 to 13:35:33         every check PASS
``signoff run ... --release``              13:35:33 to 13:54   SIGNOFF PASS, 31 checks, release bars
=========================================  ==================  ==========================================

``make signoff`` took 42.8 minutes and the release run 19.0
minutes.

The clone's synthesis had md5 4757b457..., release 1.1's patched netlist.
Its routed DEF and netlist were byte-identical to those of the working
tree's build of run r14 (DEF sha256 e830156a..., netlist e44ecc71...), and
its GDS differed only in the header's date: KLayout's layout comparison
found the two files' content identical. The kit's extra DRC rules of run
r14 therefore stand for this layout.

Sign-off printed run r14's figures, and its record check matched them
(setup +0.626 ns, hold +0.100 ns, 132.2 mW of standard cells). The own
checks printed::

    floorplan check: 0 failed
    PASS scan-shift: 16 chains, longest 1111, 1175 shifts, lengths 1110 1110 1110 1110 1111 1110 1110 1110 1110 1111 1110 1110 1110 1110 1111 123 on 6_final
    PASS four-state: no control output unknown after reset in runs core_reset 35563 28451, event_reset 34768 27815, both_resets 32909 26328
    PASS idle-power: typical 1.98% (idle 2.182 of 110.338 mW), slow 2.04% (idle 1.807 of 88.760 mW), limit 15% at each corner
    PASS clock-report: slow core_clk registers mean 2.328 skew 0.218, SRAM lead 1.099 (pairs 1.045 to 1.143); fast core_clk registers mean 1.016 skew 0.113, SRAM lead 0.459 (pairs 0.420 to 0.473) ns; 976 hold cells, 10857 um2
    PASS top-metal2: nothing on TopMetal2
    PASS sram-hold: ... fast A_DIN 0.2052, fast A_ADDR 0.2805, fast A_MEN 0.5591, fast A_WEN 0.4414, fast A_REN 0.6028
    view-readback: PASS, 64 figures within 5 ps better or 60 ps worse than the flat block, largest difference 6.0 ps

The release run ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 357 s
    PASS  lvs          10 of 10 items passed, 1100 s
    PASS  rtl          7 of 7 items passed, 1118 s
    PASS  drc          3 of 3 items passed, 1128 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS das_frontend: 31 passed; not applicable: frozen, levels, faults

At the release the second bench does not count, and the main bench alone
caught 28 of 30 and 17 of 20 of the default mutant draw, as in releases 1.0
and 1.1.

Every target of release 1.2 was met, so the release names no miss. What
stays open is the pending list's one row, the surviving mutants, as for
releases 1.0 and 1.1.
