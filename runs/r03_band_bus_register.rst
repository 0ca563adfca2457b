r03 Placement with the band bus registered at each filter
=========================================================

The same floorplan and scripts as r02 on the RTL of commit ebb24c2. Synthesis
gave 89,754 cells. Placement met timing at the slow corner in the func mode
with margin:

===========  ==========  ==========
clock        r02 (ns)    r03 (ns)
===========  ==========  ==========
core_clk     -0.451      +0.600
event_clk    +1.853      +1.719
TNS          -1.032      0.000
===========  ==========  ==========

The worst core_clk path is now the core reset's recovery check into a band
filter's output register, which repair had buffered across the die.

Global routing after placement still overflows locally: 26,446 tracks on
12,417 gcell edges, 2.8% of the die above 100%, tightest at (2304, 1440) um
(140%), at the top of the band 4 logic. Total use is 34% of the tracks, so the
cause is the density of the band logic regions beside the east column, while
the middle of the centre is left nearly empty at the north and south edges
(see the placement picture). This is the next thing to fix before the clock
tree and detailed routing.
