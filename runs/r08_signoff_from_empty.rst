r08 make signoff from an empty build folder
===========================================

We cloned commit ad85b45 beside the project, pointed its ``build`` link at a
new, empty folder and ran ``make signoff`` alone. Nothing was reused: every
stage, the views, the whole sign-off and the own checks ran from the
committed files.

==========================  ====================  ======================================
step                        time (UTC, Dec 26)    result
==========================  ====================  ======================================
synthesis                   02:05:35 to 02:05:46  89,742 cells
floorplan                   to 02:05:50
placement                   to 02:06:41
clock tree                  to 02:08:12
routing                     to 02:08:51           0 overflow, 0 router violations
final stage, GDS            to 02:09:24           0 antenna violations
views                       to 02:09:59           seven sessions
sign-off, whole run         02:10 to 02:27:27     SIGNOFF PASS, 31 checks
own checks                  02:27 to 02:40:12     every check PASS
==========================  ====================  ======================================

The whole command took 34.6 minutes. The routed DEF and netlist are
byte-identical to those of run r07 in the main build folder, and so are the
LEF and the four Liberty views. The GDS differs only in the dates that its
library and cell headers carry: with those zeroed, both files hash alike.

Sign-off ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 313 s
    PASS  lvs          10 of 10 items passed, 984 s
    PASS  drc          3 of 3 items passed, 1030 s
    PASS  rtl          7 of 7 items passed, 1046 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS das_frontend: 31 passed; not applicable: frozen, levels, faults

The lock check compared the copied limits with the locked ones, and the
record check found every figure within its bounds of ``runs/signoff.csv``
(r07): setup +0.247 ns, hold +0.062 ns, 183.8 mW, 1.924 mm2 of cells. The own
checks printed the figures of r07, among them::

    floorplan check: 0 failed
    PASS idle-power: typical 2.32% (idle 2.712 of 116.817 mW), slow 2.37% (idle 2.220 of 93.512 mW), limit 15% at each corner, 6_final.odb, extracted parasitics
    PASS clock-report: slow core_clk registers mean 2.148 skew 0.584, SRAM lead 0.810 (pairs 0.600 to 0.990); fast core_clk registers mean 0.939 skew 0.251, SRAM lead 0.350 (pairs 0.253 to 0.435) ns; 2057 hold cells, 21218 um2; 6_final.odb, extracted parasitics
    view-readback: PASS, 64 figures within 5 ps better or 60 ps worse than the flat block, largest difference 39.6 ps

Not part of this run: the kit's extra DRC rules, which ran on the same
layout in r07, and the release bars, which the release run (r09) applies.
