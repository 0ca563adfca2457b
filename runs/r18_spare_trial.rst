r18 Release 1.3 trial: sign-off's checks on a layout with spare cells
======================================================================

Before the whole layout was rebuilt, we inserted the spare groups into a
placed database in a scratch build folder and ran the sign-off checks that
spare cells touch, to read how each one takes them. The layout was the first
one from the spare script as first written, before the two fixes below that
commit d7784f3 holds: 70
groups, 1,960 cells, placed after global placement and taken through the
clock tree, routing and the final stage with the released scripts. Each check
ran alone, as ``signoff run signoff/das_frontend.toml -D build=build/trial
--only CHECK --out ...`` with its own folder, and ``--early`` ran on the
placed DEF.

What each check said
--------------------

===========  ==================  ============================================================
check        result              how it took the spares
===========  ==================  ============================================================
structure    PASS, 6 of 6, 43 s  0 unlisted constant outputs or unread inputs: a spare
                                 output drives no net, and every spare input is read
equiv        PASS, 6 of 6, 73 s  compared with ``scan_en`` = 0; 16,788 of 16,788 registers
                                 of the synthesized netlist proved, 35 of 35 outputs. The
                                 140 spare flops feed only scan data pins, so no compared
                                 point depends on them
rtl          PASS, 7 of 7, 652 s as equiv, against the RTL; 1,598 of 53,795 points rest on
                                 the 64 random runs, as in earlier releases
crossings    PASS, 7 of 7, 75 s  0 unlisted crossings; a spare flop's ``D`` is a tie cell,
                                 which is no clock domain
constrained  PASS, 19 of 19      0 unconstrained endpoints, 0 registers without a clock
electrical   PASS, 19 of 19      0 pins over slew, capacitance or fanout at three corners;
                                 every spare tie net has exactly 8 loads, the limit
clocks       PASS, 16 of 16      16,928 clock pins (140 more), clock slew 78.8 ps at
                                 typical against 150
placement    PASS, 3 of 3        ``check_placement`` clean
``--early``  PASS, 4 checked     lock, sdc, constrained and exceptions; placement not
                                 applicable (the kit needs no taps)
===========  ==================  ============================================================

What was configured
-------------------

Nothing. No check flagged a spare cell, so no ``[[allow]]`` entry was written,
and the existing ``[[inserted]]`` entry for scan (``scan_en`` held at 0, the
scan ports added) already covers the spare flops, which sit only on the scan
path. An ``[[allow]]`` entry for cells that no check flags would only hide a
later fault. The sign-off configuration states this beside the scan entry. No
item needed a pending row.

What the trial found in the layout
----------------------------------

The legalizer scattered the channel groups: their gates moved 57 to 123 um
from the place the script gave them, while the tie cells and flops stayed,
and a group spread over 75 to 183 um. A probe after each step of the
placement stage showed the move in the first ``detailed_placement``. The
script now puts every spare on a legal site and fixes it at once, so that
legalization moves the other cells instead. The groups of the next build stay
within 31 x 11 um. That build also put one clock tap buffer of band 3's
filter branch inside band 3's channel (its registers' centre lay by the
macro's pin edge), which the floorplan check's channel rule caught, so a tap
that falls in a macro column now stands at the column's edge. Neither change
moves anything in a layout without spares (release 1.2.1 rebuilt byte for
byte, run r19).

Not run here
------------

The trial did not run the bench, gate simulation, power, drop, DRC or LVS on
the spare layout. The whole sign-off ran on the release layout in run r19.
