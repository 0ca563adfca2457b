r13 Clock tree trials
=====================

We designed release 1.2's tree in fifteen trial layouts (x1 to x15) from one
floorplan and placement of the folded sources (synthesis md5 4757b457...,
equal to release 1.1's patched netlist), changing only the clock tree stage
and, from x13 on, the final stage. Each trial ran the tree, routing and final
stages at four threads; the figures are the project's clock report on the
extracted layout unless the row says "at the tree stage" (placement
estimate). The trials ran on working copies of the tree and final stages
that were not committed one by one; commit 75c423b holds the tree as x15
left it, and the tables below say what each trial changed.

First trunks
------------

x1 put a ``sg13g2_buf_16`` trunk from each unit gate's head to each tap and
let the tree builder build every tap's leaves. The channel taps came out
0.5 ns late (2.5 ns against about 2.0), because the tree builder keeps its
buffers out of the fenced channels and the leaves that were moved in after
the tree drove long wires (0.386 ns for one stage). Every other tap was padded
to them, so the mean insertion was 2.67 ns at the tree stage. The root
buffers took 0.30 ns, since the port's net ran 300 um up to the gates with
six gate copies on it, and the event clock's two branches were 0.76 ns apart.

x2 built the channels' leaves by script (runs of eight along the channel),
moved the gates to 80 um above the core's edge and gave the event clock taps
of its own. At the tree stage the skew fell to 0.148 ns at a mean of
2.326 ns, but the macro inputs needed 423 padded pins (846 cells), because
the channels' registers, which launch the macro inputs, were no longer late.

Lead, hold and skew
-------------------

==========  ========================================  =====  =====  ==========  =====  ====================
trial       change                                    skew   mean   unit leads  hold   other
==========  ========================================  =====  =====  ==========  =====  ====================
x3          copies and root buffers by the pin,       0.284  2.273  0.89-1.15   1,036
            channel taps 0.1 ns later
x4          configuration taps 0.1 ns later           0.302  2.279  0.90-1.15   897    idle 3.226 mW, over
                                                                                       release 1.1's 2.716
x5, x6      macro delays rounded to the nearest       0.302  2.280  0.89-1.05   1,148  x6's clock wire
            stage (x6 also a Metal4 wire estimate)                                     setting changed
                                                                                       nothing
x7          macro lead 1.06 ns                        0.282  2.279  0.89-1.09   975    sign-off: setup
                                                                                       +0.330 (band 2 read),
                                                                                       hold +0.039
x8          tap goals rise 0.04 ns per mm of trunk    0.323  2.327  0.98-1.10   868
x9          not on the channel taps                   0.239  2.323  0.98-1.09   1,240
x10         750 um macro stages,                      0.248  2.359  1.07-1.19   943
            ``sg13g2_buf_1`` delays, goal 2.37 ns
x11         macro lead 1.04 ns, 0.10 ns stages        0.243  2.358  1.04-1.08   1,265
==========  ========================================  =====  =====  ==========  =====  ====================

Three things came out of these. The placement estimate reads a trunk slower
than the extracted layout, by about 0.04 ns per mm, so the long north trunks
came out early (x4: taps from 2.17 to 2.47 ns), and the clock wire setting of
the estimate did not change this. The macro inputs' hold cells follow the
lead of the pair over its own channel's registers, and the count per pair
rose from under 20 at a unit lead of 1.12 ns to about 60 at 1.07 ns. A
0.12 ns delay stage is too coarse to put every pair between those and the
1.15 ns bound.

Trim on the extracted layout
----------------------------

From x13 the final stage extracts the routed layout, pads each tap that is
early against a goal, and gives each macro branch delay buffers, and if need
be weaker pin buffers (0.04 ns), to bring its lead to 1.10 ns, then routes
the new cells' nets again. x12 stopped because the new cells' bracketed names
(``clock_u_band[0].u_filter_gate_tap0_1``) read as hierarchy in the
parasitics: sign-off found 288 nets without parasitics on x7, so every new
clock cell now takes a plain name (``clock_band_0_filter_tap0_1``).

==========  ========================================  =====  =====  ==========  =====  ====================
trial       change                                    skew   mean   unit leads  hold   other
==========  ========================================  =====  =====  ==========  =====  ====================
x13         trim, goal 2.34 ns, 1,000 um macro        0.241  2.367  1.07-1.14   890    sign-off: setup
            stages, pads shared at the heads                                           +0.717, hold +0.091,
                                                                                       skew 0.240; idle
                                                                                       3.033 mW, over
x14         tree goal 2.25, trim goal 2.30 ns,        0.256  2.327  1.07-1.12   948
            weaker pin buffers as the fine step
x15         free-running registers on 3 taps with     0.237  2.328  1.07-1.12   964
            ``sg13g2_buf_8`` and smaller
==========  ========================================  =====  =====  ==========  =====  ====================

In x13 the idle power missed release 1.1's by 0.32 mW. Of its 2.217 mW of
idle clock power, the ungated registers' trunks and pads took 0.618 mW and
their trees 1.143 mW: 247 registers spread over the die on seven taps, with
73 leaf and middle buffers, 39 of them ``sg13g2_buf_16``. x15 gives them
three taps (event_clk's one) and builds their trees from ``sg13g2_buf_8``
and smaller in wider clusters, which left 78 smaller buffers.
