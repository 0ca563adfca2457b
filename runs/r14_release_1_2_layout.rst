r14 Release 1.2's layout and sign-off
=====================================

Release 1.2's layout is the main build of commit 0c236b6 (the flow of
b9e2ff2 on the folded sources), made by ``make final views`` at two threads
from the synthesis that the fold showed byte-identical to release 1.1's
patched netlist. Then ``signoff run --record``, the own checks (``make checks
sram-hold view-readback`` and the floorplan check) and the kit's extra DRC
rules in a run of their own were run on it. The tree is the one of trial x15
(run r13) with the two-round trim and the event clock's root buffer.

What the main build changed on the way
--------------------------------------

Three builds led to this one.

* At 84b0cc2 the tree met every clock target (skew 0.208 ns, 894 hold
  cells) but the event clock's port net ran 1,300 um from the east pin to a
  pad buffer and the event gate near the centre: 205.6 fF on the pin in the
  slow Liberty view against 91.8 fF in release 1.1, and an antenna ratio of
  462 in the LEF.
* A root buffer by the pin fixed that (0ff68d6), but it stood in band 4's
  channel, and the floorplan check failed: ``1 cells in a channel outside its
  SRAM interface ... such as clock_event_root``.
* b9e2ff2 puts it at the nearest site clear of the macros, the channels and
  the placement blockages, at (2,743.68, 733.32) um below band 4's pair, where
  release 1.1's event root also stood.

Each change rebuilt the tree, routing and final stages, so the hold-cell
count and the leads moved a little between the builds (894, then 920, then
976 hold cells).

Results
-------

Sign-off gave ``SIGNOFF PASS das_frontend: 30 passed; not applicable: frozen,
levels, faults, record`` (the record check writes its figures in a recording
run, and compares them in every later one). Every goal of release 1.2 passed
(8 of 8). The own checks printed::

    PASS idle-power: typical 1.98% (idle 2.182 of 110.338 mW), slow 2.04% (idle 1.807 of 88.760 mW), limit 15% at each corner
    PASS clock-report: slow core_clk registers mean 2.328 skew 0.218, SRAM lead 1.099 (pairs 1.045 to 1.143); fast core_clk registers mean 1.016 skew 0.113, SRAM lead 0.459 (pairs 0.420 to 0.473) ns; 976 hold cells, 10857 um2
    PASS sram-hold: ... fast A_DIN 0.2052, fast A_ADDR 0.2805, fast A_MEN 0.5591, fast A_WEN 0.4414, fast A_REN 0.6028, fast A_BM untimed
    PASS scan-shift: 16 chains, longest 1111, 1175 shifts, lengths 1110 1110 1110 1110 1111 1110 1110 1110 1110 1111 1110 1110 1110 1110 1111 123
    PASS four-state, PASS top-metal2, floorplan check: 0 failed
    view-readback: PASS, 64 figures within 5 ps better or 60 ps worse than the flat block, largest difference 6.0 ps

=========================================  ================  ================
figure                                     release 1.1       release 1.2
=========================================  ================  ================
core_clk register skew, slow (report)      0.578 ns          0.218 ns
core_clk skew, sign-off                    0.605 ns          0.228 ns
mean core_clk insertion, slow (report)     2.150 ns          2.328 ns
mean core_clk arrival, sign-off, slow      2.126 ns          2.268 ns
mean core_clk arrival, sign-off, fast      0.908 ns          0.989 ns
pairs' lead over their unit, slow          0.50 to 0.99 ns   1.032 to 1.129 ns
pairs' lead over their unit, fast          0.23 to 0.44 ns   0.42 to 0.47 ns
hold cells (repair, macro inputs, other)   1,500, 545, 17    464, 510, 2
worst setup, func / shift, slow            +0.246 / +1.835   +0.626 / +3.706 ns
worst hold, fast                           +0.062 ns         +0.100 ns
standard cells, typical, full / idle       116.831 / 2.716   110.338 / 2.182 mW
clock network, typical, full / idle        48.913 / 1.905    42.582 / 1.367 mW
idle ratio, typical / slow                 2.32% / 2.38%     1.98% / 2.04%
sign-off power, all / standard cells       183.8 / 138.3 mW  177.7 / 132.2 mW
sign-off clock power                       45.2 mW           39.2 mW
cell area (without macros)                 1.927 mm2         1.911 mm2
utilization                                62.9%             62.6%
static IR drop                             0.24%             0.10% (1.18 mV)
=========================================  ================  ================

The new targets of the own checks were each seen to fail on a bad input:
the clock report on release 1.1's layout (run r12: the north pairs' leads
of 0.523 and 0.502 ns, 0.578 ns of skew, 2,062 hold cells) and on the
first main build, at 75c423b (1,038 hold cells), the idle-power
ceiling on trials x4 and x13 (idle 3.226 and 3.033 mW against 2.716), and
its sustained ceiling when this layout's power session was run with a
ceiling of 100 mW (``FAIL idle-power typical corner ... sustained
110.338 mW of standard cells, ceiling 100.000 and 3.000 mW``).

The worst setup path at the slow corner is no longer a macro read but a
broadband register path (``dc_shift_q`` to ``write_dc_q``, +0.626 ns), and
the worst hold path a scan link in band 0's filter at the fast corner
(+0.100 ns).
Sign-off's mutants caught 30 of 30 and 19 of 20, its drc ran the main,
back-end and well rules (590 rules, no marker), and lvs compared 281,328
instances, 106,319 nets and 95 ports with no fault.

The kit's extra DRC rules ran on this layout in a run of their own, with
``extra_rules = true`` in a copy of the configuration: 862 rules, no marker (``PASS  drc  3 of 3 items passed, 3872 s``, 64.6 minutes at twelve jobs, on the GDS of run r14, whose content equals the release clone's).

What was not run here
---------------------

The release run (r15) repeats ``make signoff`` and ``--release`` from a
fresh clone. No own check measures the event clock's lead or skew beyond the
clock report's table, since the event clock has no target of its own.
