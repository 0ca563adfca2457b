r10 Release 1.1 ECO: FIRST_POSITION on release 1.0's layout
===========================================================

Release 1.1 adds the ``FIRST_POSITION`` register as an ECO on the routed
database of release 1.0 (``build/das_frontend/6_final.odb`` as ``make``
builds it from commit 0fedb8c's sources). The ECO is ``make eco``: the patch
``eco/blanking.patch`` on a copy of the sources, synthesis of the copy,
``flow/eco_cones.py`` and the scripted stage ``flow/eco.tcl``. The figures
below are from the ECO of commit 24b11fe, unless a line names another.

What the ECO added
------------------

The patched synthesis has 90,002 cells against release 1.0's 89,754, 20 more
registers, and about 250 cells that differ away from the change, so only the
cones of the changed registers were taken from it.

=========================================  ======  ==========================================
cells                                      count   where
=========================================  ======  ==========================================
cone cells from the patched netlist        102     clamp and decode by the write decode,
                                                   compare between band 0's ``det_pos`` and
                                                   the active flops
``shadow_first_position`` flops            10      by ``write_value_q`` (x 1,010 to 1,085 um,
                                                   y 1,005 to 1,050 um)
``first_position`` flops                   10      by the ``band_mask`` registers (x 1,475 to
                                                   1,510 um, y 1,175 to 1,205 um)
clock leaf buffers (``sg13g2_buf_2``)      4       two in each cluster
fanout buffer (``sg13g2_buf_2``)           1       on the one new net with nine loads
hold cells (``sg13g2_dlygate4sd3_1``)      5       on new scan links
cells removed                              5       release 1.0's ``band_mask`` input gates
=========================================  ======  ==========================================

.. image:: ../doc/eco_region_1_1.png
   :width: 600

The picture (``make doc/eco_region_1_1.png``) shows the region from
(948, 715) to (1,639, 1,372) um with release 1.0's cells faded in their
units' colours and the ECO's 132 cells outlined. The shadow flops and the
clamp sit at the west in frame control's patch by the write decode, the
active flops at the north-east against the FIFO and the record builder, and
the compare cells between them, pulled towards band 0's detector, whose
``det_pos`` they read. Every start cell stayed where it was; the legalizer
moved 8 of the new cells over 12 rows to free sites, since the ten flops of
each cluster start at one point.

The first ECO hung the new flops on the existing leaves of the configuration
clock. Sign-off's clock check then found 8 clock pins over the 150 ps slew
limit at the typical corner (159.9 ps), and with one new flop a leaf, 16
(179.5 ps), because the leaves with room lay away from the clusters. Leaf
buffers of their own for the clusters passed (86.6 ps worst clock slew). An
earlier try had also given the new flops unescaped names, so 84 nets had no
parasitics in sign-off's reading, and one new net had nine loads where the
reference drove it through buffers; both were mended in the stage.

Scan
----

Each new flop joined the chain that passes it, ahead of the nearest core flop,
so four core chains grew (by 2, 8, 5 and 5 flops) and no scan wire crosses the
die. The floorplan check of the ECO (``make eco-floorplan-check``) lets the
longest chain grow by the 20 flops added and no more; with 5 allowed it failed
(``the longest core chain has 1117 flops, more than 1110 and the 5 added``).

=========  ===========================================================
release    core chain lengths (chains 0 to 14), event chain
=========  ===========================================================
1.0        1,108 or 1,109 each, 123
1.1        1,108 1,109 1,111 1,117 1,109 1,109 1,114 1,113 1,109 1,109
           1,109 1,109 1,109 1,109 1,109, 123
=========  ===========================================================

``make eco-checks`` flushed every chain of the ECO netlist (scan shift PASS,
1,181 shifts). The worst hold slack on the new scan links is +0.106 ns at the
fast corner on the extracted layout (``shadow_first_position[2]/SCD``), after
five delay cells; the stage mends any below 0.10 ns on the placement estimate.

Timing
------

The stage's own extracted timing (``6_final.rpt`` of each build):

===========  ======  =====================  =====================
clock        corner  setup, 1.0 / 1.1 (ns)  hold, 1.0 / 1.1 (ns)
===========  ======  =====================  =====================
core_clk     slow    +0.261 / +0.261        +0.106 / +0.106
core_clk     fast    +3.520 / +3.523        +0.057 / +0.057
event_clk    slow    +2.857 / +2.857        +0.470 / +0.470
event_clk    fast    +3.934 / +3.934        +0.163 / +0.163
===========  ======  =====================  =====================

The new paths have room: the worst setup slack into a changed input is
+2.90 ns (``first_position[8]/D`` and ``band_mask[3]/D``, slow corner), and
the worst path of the block stays release 1.0's band 2 SRAM read.

Sign-off
--------

``signoff run signoff/das_frontend_eco.toml --record`` on the ECO of commit
24b11fe (its patch as committed in 796fdc4, on the benches of 76de4aa)
gave SIGNOFF PASS, 31 checks, and wrote the ``das_frontend_eco`` rows of
``runs/signoff.csv``. The lines that bear on the change::

    PASS  bench        16 of 16 items passed, 21 s
    PASS  slack        39 of 39 items passed, 322 s
    PASS  clocks       16 of 16 items passed, 526 s
    PASS  gatesim      24 of 24 items passed, 571 s
    PASS  frozen       7 of 7 items passed, 633 s
            note: placement: frozen.except allows 5 changes
            note: clock_tree: frozen.except allows 24 changes
    PASS  equiv        6 of 6 items passed, 938 s
    PASS  rtl          7 of 7 items passed, 1478 s
    PASS  lvs          10 of 10 items passed, 1510 s
    PASS  drc          3 of 3 items passed, 1548 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS das_frontend_eco: 31 passed; not applicable: levels, faults, record

==========================  ===============  ===============
figure                      release 1.0      release 1.1
==========================  ===============  ===============
setup, core_clk, slow       +0.247 ns        +0.246 ns
setup, event_clk, slow      +2.792 ns        +2.792 ns
hold, fast                  +0.062 ns        +0.062 ns
clock slew, typical         (under 150 ps)   86.6 ps
power at full load          183.8 mW         183.8 mW
standard-cell area          1.924 mm2        1.927 mm2
IR drop VDD / VSS           0.29% / 0.24%    0.29% / 0.24%
cells_added                 -                132 (goal 167)
cells_removed               -                5 (goal 5)
cells_moved                 -                0 (goal 0)
nets_rerouted               -                260 (goal 446)
==========================  ===============  ===============

The release 1.0 column is run r07's sign-off. The worst paths are release
1.0's: band 2's SRAM read into ``capture_q[18]`` (core_clk setup) and
``event_tready`` through the skid buffer (event_clk setup).

Mutants on the patched RTL, default draw: 30 of 30 and 19 of 20, with
survivor 95 as in release 1.0 (its check binds to the band filter, which the
mutant build flattens). One mutant fell in the new logic (22, the case item
of address 0x07), and the config run caught it. The main bench alone, which
is what a release counts, caught 28 and 17. With ``--seed 2`` both the patched RTL and
release 1.0's RTL gave 28 of 30 and 19 of 20, with survivors 0, 3 and 102 (the
same three, whose reasons are in ``signoff/pending``); 25 and 106, which
survived this draw in r07, are now caught by the config run. By the main bench
alone, the seed 2 draw gives only 22 of 30 on either RTL, below the bar of 26
that a release would apply to it, because the second bench catches eight of
its mutants. A release draws the default set, where the main bench alone
reaches 28 and 17.

The own checks on the ECO's layout (``make eco-floorplan-check eco-checks
eco-view-readback``) all passed::

    PASS scan_chains    lengths 1108 1109 1111 1117 1109 1109 1114 1113 1109 ... 123
    PASS scan-shift: 16 chains, longest 1117, 1181 shifts
    PASS four-state: no control output unknown after reset in runs core_reset,
         event_reset, both_resets (the patched synthesized netlist, and again
         on the netlist written from the ECO's layout, 29 s)
    PASS idle-power: typical 2.32% (idle 2.716 of 116.831 mW), slow 2.38%
         (idle 2.223 of 93.522 mW), limit 15% at each corner
    PASS clock-report: slow core_clk registers mean 2.150 skew 0.578, SRAM lead
         0.811; fast mean 0.940 skew 0.248, SRAM lead 0.351 ns; 2062 hold cells
    PASS top-metal2: nothing on TopMetal2
    PASS sram-hold: fast A_DIN 0.0851, fast A_ADDR 0.1688 (worst groups)
    view-readback: PASS, 64 figures within 5 ps better or 60 ps worse than the
         flat block, largest difference 39.6 ps

The release 1.1 views in ``views/release_1_1/`` were written from this
layout; the LEF and the pin order equal release 1.0's but for their first
line.

The kit's extra DRC rules were run on this GDS in a run of their own, with a
copy of the configuration that turns them on (``--only drc``, 3 jobs); run r11
gives the result.

Weaknesses noticed
------------------

* The case for mutant 25 rests on a window of six values of one sample in
  the config run. A change earlier in that run or in the model moves it, and
  the generator then refuses the case rather than passing it silently.
* The bench now predicts ``demod_ready`` exactly, so any change of its timing
  fails the bench, also one that the interface would allow after a new
  revision of the document.
* A copy of the active set that does not wait for the records drain counter
  passes all twelve released cases; only the added ``config_blanking`` and
  ``stall_blanking`` cases catch it, in a scratch RTL copy.
* With the released cases' noise of about 20 LSB every band energy rounds to
  zero, so the detector windows stay empty and the spatial test almost always
  passes in them. ``config_blanking`` sets a band 4 floor tone to test the
  windows with blanked cells in them.
* The ECO's legalizer moved 8 of the new cells over 12 rows (up to 103.5 um),
  because each cluster of ten flops starts at one point; the paths through
  them keep over 2.9 ns of setup slack.
