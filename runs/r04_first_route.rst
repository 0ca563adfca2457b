r04 First clock tree, routing and sign-off run
==============================================

The clock tree, routing and final stages were written and run at full size in
a development build, starting from the placement of r03 (flow of commit
9512422, RTL of commit b2eebe1 with the frame tag but before the band bus
register). The first attempts decided the shape of the flow:

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - stage reached
     - result
   * - A
     - placement of r03, band regions kept
     - global route
     - overflow about 28,000 tracks at placement and 60,000 after the tree
   * - B
     - band regions removed
     - placement
     - overflow 3,900, WNS +0.36 ns
   * - 2 to 5
     - outer half of each column gap blocked, core margin 40 um
     - global route
     - overflow 13,800, then 5,100, then 1,640
   * - 6 to 10
     - routing reserve on Metal3 and Metal5 removed, Metal2 reduced
     - global route
     - overflow 277, 91, 3, 2, 2, at the SRAM pin column of bit 32
   * - 11
     - no reserve, clock tree fixes
     - final, GDS
     - 0 overflow, 0 router violations, 0 antennas, 0 unrouted nets

The band regions of the floorplan had packed each band's logic beside its
column at the target density, and repair then pushed it over; the overflow
sat where those regions met the macro columns. Without them the placer spread
the band logic across the centre. Vertical wires cannot cross a macro column
below Metal5, so logic placed in the outer half of a gap between two
sandwiches reached the rest of its column along the die edge; that half is
now blocked, and the core margin grew to 40 um for the wires that still pass
there.

A whole sign-off run on attempt 11 (a copy of its database, so that later
runs could not change it under the check) gave:

===========  ===========================================================
check        result
===========  ===========================================================
slack        PASS, setup +0.286 ns, hold +0.036 ns (every mode and corner)
clocks       PASS
lvs          PASS, 10 of 10
ir           PASS
routing      PASS, 6 of 6
antenna      PASS
power, grid  PASS
gatesim      PASS, 22 of 22
equiv        PASS
electrical   FAIL, 20 SRAM ``A_DIN`` pins over the 0.595 ns slew limit at
             the slow corner (worst 1.445 ns)
structure    FAIL, 16 scan outputs with two drivers
crossings    FAIL, no crossing listed yet
rtl          FAIL, the layout's RTL predates the band bus register
===========  ===========================================================

Fixes that followed: hold delay cells and their drivers stay under the SRAM
pins (flow), the tie buffers of the scan outputs are removed when the chains
are stitched (commit 25c3f5b), and the crossings are listed (commit c5cfd2d).
The rtl check needs the layout rebuilt from the frozen RTL, which is r05.
