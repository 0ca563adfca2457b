# The portrait derivative: the landscape settings with the changes below,
# derived in *das_frontend specification*, section Release 1.6 portrait layout.

# The outline solve of the floorplan stage at width over height 1 : 1.6, with
# the landscape's cell area, utilization and core margin.
set die_aspect 0.625

# The slot's edges: the phase demodulator north, the event processor south,
# clock, resets and test west, nothing east. event_rst_n stands at the south
# end of the west edge, by the event logic: in the middle of the edge it drew
# the event reset synchronizer 500 um away from the event gate, and the
# free-running event_clk tree to it (44 buffers, against 18 on the landscape).
set pin_edges {demod north event south control west scan west event_reset west}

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

# The free-running branches reach from the root by the west pins to the input
# registers at the north edge, so their trunks are long, and they toggle while
# the block idles. Their trunks take buf_8 instead of buf_16. With buf_16,
# trial placements idled at 2.10 to 2.95 mW, as the ungated registers' spread
# asked for four to seven taps, against a ceiling of 2.226 mW; with buf_8 the
# 2.10 mW placement idled at 1.94 mW.
set clock_free_trunk_buffer sg13g2_buf_8
