# The portrait derivative: the landscape settings with the changes below,
# derived in *das_frontend specification*, section Release 1.6 portrait layout.

# The outline solve of the floorplan stage at width over height 1 : 1.6, with
# the landscape's cell area, utilization and core margin.
set die_aspect 0.625

# The slot's edges: the phase demodulator north, the event processor south,
# clock, resets and test west, nothing east.
set pin_edges {demod north event south control west scan west}

# One column of six sandwiches along the east edge, from the north in data-flow
# order, each channel opening west to its band's logic.
set macro_column {broadband band0 band1 band2 band3 band4}

# The core clock root and its unit gates beside the west pins, at mid-height.
set clock_root_edge west

# The centre region is about 1,118 x 3,100 um: four columns of 279.5 um, and
# rows close enough that a cell's farthest point lies within the reach less the
# placer's margin, 270 um: 139.8 + 130.2 um, so at most 260.4 um apart.
set spare_pitch_y 260.0

# Repair's tie cells of the macro pins stand under their pins (see
# place_tie_cells): at the channels' openings they filled the channels' tracks.
set channel_tie_cells 1

# The broadband and band 4 branches both run about 2,800 um from the gate
# copies beside the clock pin. At 1,400 um a stage one of them took a third
# stage and 0.1 ns less lead (finding H4 of release 1.5); 1,450 um gives both
# two stages.
set sram_clock_step 1450.0
