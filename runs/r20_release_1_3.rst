r20 Release 1.3 from a fresh clone
==================================

Release 1.3 is commit 7653ff1: release 1.2.1's function with 70 groups of
spare cells on the layout of run r19. The release runs were made twice, each
on a fresh clone with an empty build folder, with ``make signoff``, then
``signoff run signoff/das_frontend.toml --release``, then ``make
RELEASE=1.2.1 final views``, one after the other.

First run, at e79aba6
---------------------

The first run passed throughout. ``make signoff`` rebuilt every stage in
46.0 min and ended::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  bench        16 of 16 items passed, 21 s
    PASS  coverage     3 of 3 items passed, 36 s
    PASS  mutants      2 of 2 items passed, 422 s
    PASS  gatesim      24 of 24 items passed, 534 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS das_frontend: 31 passed; not applicable: frozen, levels, faults

and every own check passed. The release run gave ``SIGNOFF PASS
das_frontend: 31 passed; not applicable: frozen, levels, faults`` in 21.1
min, and ``make RELEASE=1.2.1 final views`` rebuilt release 1.2.1's DEF
(``e830156a...``) and netlists byte for byte, with the GDS equal apart from
its header dates.

A CI run of the same commit (``.ci/run`` with an empty ``HOME``) passed 13
of its 14 steps and failed the register-by-register proof of the routed
netlist against the synthesized one::

    Verdict: INCONCLUSIVE (exit 2): unmatched-registers ...
    diagnosis: registers without partner (none found): candidate spare_c0r0_dff_0, candidate spare_c0r0_dff_1, ... and 136 more

The spare flops have no partner in the synthesized netlist. Commit 7653ff1
leaves every spare cell out of the routed copy that the proof reads and ties
the 560 nets that they drove. With ``scan_en`` held at 0 those nets reach
only scan data pins, and the floorplan check shows that no spare drives
anything else. The proof then passes on release 1.3's routed netlist, and a
copy in which a spare flop feeds ``u_input.demod_ready``'s ``D`` is not
proved. The change is in the make include and a script in ``tools/`` and
touches nothing that builds the block, so the release runs were repeated on
7653ff1.

Release run, at 7653ff1
-----------------------

``make signoff`` rebuilt every stage from the committed files in 46.9 min and
ended::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  bench        16 of 16 items passed, 16 s
    PASS  coverage     3 of 3 items passed, 76 s
    PASS  mutants      2 of 2 items passed, 420 s
    PASS  gatesim      24 of 24 items passed, 467 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS das_frontend: 31 passed; not applicable: frozen, levels, faults

and every own check passed (``floorplan check: 0 failed``, scan shift,
four-state, idle power, clock report, TopMetal2, SRAM hold and the view
read-back).

The release run ended::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  gatesim      24 of 24 items passed, 593 s
    PASS  mutants      2 of 2 items passed, 763 s
    PASS  rtl          7 of 7 items passed, 1354 s
    PASS  lvs          10 of 10 items passed, 1397 s
    PASS  drc          3 of 3 items passed, 1442 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS das_frontend: 31 passed; not applicable: frozen, levels, faults

It took 24.3 min.

Then ``make RELEASE=1.2.1 final views`` in the same clone rebuilt release
1.2.1's layout in ``build/das_frontend_1_2_1`` in 5.1 min: the DEF
(``e830156a...``), the routed netlist (``e44ecc71...``) and the synthesized
netlist are byte for byte run r14's, the GDS equals it record for record
apart from the dates in its header, and the eight views equal release
1.2.1's committed views (commit 4418db9) apart from the build folder named
in their first line.

The routed DEF (``9a65c8b1...``), the routed netlist (``80430a89...``) and
the synthesized netlist (``6cad5cea...``, release 1.2.1's) are byte for byte
those of run r19, and the GDS equals r19's record for record apart from the
dates in its header, so the extra DRC rules' result on r19's GDS stands for
it. The own checks passed as in run r19: the floorplan check with its spare
items (worst reach 261 um on ``core_clk`` and 154 um on ``event_clk``, two to
seven groups on each of the 16 branches), scan chains (15 x 1,119 and 131)
and scan shift, four-state, idle power (typical 1.917 of 105.711 mW, 1.81%;
slow 1.87%), clock report (skew 0.207 ns, mean 2.319 ns, leads 1.081 to
1.146 ns, 948 hold cells and 70 spare delay cells apart), TopMetal2, SRAM
hold (fast ``A_DIN`` +0.200 ns) and the read-back of the views (64 figures
within 7.1 ps).

At a release only the main bench counts for mutants. It caught 28 of 30 and
17 of 20 of the default draw, as for releases 1.0 to 1.2.1; run r16 gives the
other draws, whose misses and survivors stand with their reasons in
``signoff/pending``. Every release 1.3 target was met (run r19).

A CI run of 7653ff1 (``.ci/run`` with an empty ``HOME`` on a fresh clone),
made beside the release run, passed all 14 steps in 1,434 s, the paired
proof among them.
