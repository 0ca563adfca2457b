r12 Baseline: release 1.1's clock tree
======================================

Before the new tree was designed we measured release 1.1's routed layout as
it stands (the ECO's ``6_final.odb``, built by ``make eco`` at commit
a45cfa7, whose layout equals release 1.1's of commit 29fe54f). The clock
report and the hold-cell count are the project's ``clock-report``; the power
by group is the idle-power check's session with the sustained and idle
windows of run r10, at the typical corner. Both read the layout with
extracted parasitics.

Clock tree by branch
--------------------

Late rising arrival at the slow corner, in ns:

=============================  =====  =====  =====  =====  =====
branch                         sinks  min    mean   max    skew
=============================  =====  =====  =====  =====  =====
core_clk registers, all        16653  1.940  2.150  2.518  0.578
band 0 filter                  1653   1.991  2.068  2.200  0.209
band 1 filter                  1543   1.941  2.145  2.306  0.365
band 2 filter                  1543   1.940  2.051  2.219  0.279
band 3 filter                  1543   2.009  2.146  2.273  0.264
band 4 filter                  1543   2.093  2.189  2.307  0.214
detectors (five)               5,443  2.099  2.194  2.252  0.03 to 0.11
broadband                      477    2.059  2.180  2.434  0.375
config                         896    2.044  2.113  2.157  0.112
records                        1765   2.116  2.152  2.185  0.069
ungated                        247    2.115  2.184  2.518  0.403
macro clock pins, all          12     1.158  1.339  1.549  0.391
event_clk registers            123    1.162  1.192  1.214  0.053
=============================  =====  =====  =====  =====  =====

======================  ============  ===========  ============  ===========
pair                    lead over     lead over    lead, fast    lead, fast
                        all, slow     unit, slow   over all      over unit
======================  ============  ===========  ============  ===========
band 0                  0.605         0.523        0.256         0.235
band 1                  0.991         0.986        0.435         0.439
band 2                  0.601         0.502        0.253         0.226
band 3                  0.980         0.977        0.431         0.432
band 4                  0.853         0.893        0.369         0.378
broadband               0.833         0.864        0.360         0.394
======================  ============  ===========  ============  ===========

The spread of the registers comes from inside the branches more than from
between them. The filters' and the broadband unit's registers in the macro
channels hang on leaves that the tree stage moved into the channels after
the tree was built, so those leaves drive long wires (up to 0.386 ns for one
leaf stage) and the filters' branches spread by 0.21 to 0.37 ns. The tree
was built from the unit gates at the south root, seven buffer levels deep
for the north units.

Hold cells and power
--------------------

===================================================  =====  ==========
hold cells                                           count  area (um2)
===================================================  =====  ==========
hold repair (``hold<n>``)                            1,500  14,110.6
under the macro inputs (``sram_hold*``)              545    6,925.6
port buffers swapped for delay cells                 17     263.1
total                                                2,062  21,299
===================================================  =====  ==========

==============================  ==================  ==============
group, typical corner (mW)      sustained window    idle window
==============================  ==================  ==============
clock network                   48.913              1.905
registers                       50.786              0.797
combinational                   17.132              0.014
standard cells, total           116.831             2.716
macros                          55.909              0.005
==============================  ==================  ==============

At the slow corner the standard cells take 93.522 mW sustained, of which the
clock network 38.009 mW, and 2.223 mW idle. The clock network is 42% of the
standard cells' power at full load and 70% when idle. The tree has 4,096
buffers from the tree builder (992 of them ``sg13g2_buf_16``) and 56 cells
on the macro branches.

Worst paths
-----------

The worst setup paths at the slow corner are band 2's and band 0's reads
(+0.246 and +0.256 ns), where the macro branch arrives at 1.620 ns after its
gate copy, a ``sg13g2_buf_4`` and eight ``sg13g2_buf_16`` over about
2,700 um, while the capture flop in the channel is clocked at 1.864 ns
through the root buffer, the unit gate and seven levels. The capture flop's
lead is 0.24 ns, less than the pair's mean lead, because the channel's leaf
is one of the early ones. Every other core_clk path has over 1 ns of slack.

.. image:: ../doc/clock_tree_1_1.png
   :width: 600

The picture (``flow/picture_units.py --clock`` on release 1.1's
``6_final.def``) shows the tree builder's upper levels spreading from the
root over the whole core, and fans of leaf wires crossing the macros into
all six channels.

What followed
-------------

The new tree (run r13) takes each unit gate's branch to its region on a
placed trunk, builds the channels' leaves by script, and balances the taps
on the extracted layout.
