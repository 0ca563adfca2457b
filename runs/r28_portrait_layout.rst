r28 Release 1.6's portrait layout: the same netlist on a second outline at 125 MHz
===================================================================================

Release 1.6 lays out release 1.5's synthesized netlist (release 1.4's
reference, 90,093 cells, byte for byte) a second time, on the portrait
outline of *das_frontend specification*, section Release 1.6 portrait
layout, at 125 MHz. The flow reads the portrait's settings from
``flow/layouts/portrait.tcl`` with ``FLOORPLAN=portrait`` and builds into
``build/das_frontend_portrait``. The landscape macro's synthesized netlist,
routed DEF and netlist stay run r26's byte for byte, and its views do not
change. Commits bf550ec to c13476d; the release layout and views are those
of 0be4a74, whose sign-off was recorded in c13476d. The release run from a
fresh clone is r29. All figures are at 8.0 ns and the slow corner unless
stated.

Three portrait layouts came one after the other:

* the first layout, with bf550ec's flow before the tie cells of the macro
  pins were placed, which did not close;
* the layout of bf550ec, with those tie cells under their pins and 1,450 um
  branch stages, which failed the wells deck and the idle-power check;
* the release layout of 0be4a74, with the sandwiches on the row grid,
  ``event_rst_n`` at the south end of the west edge and ``sg13g2_buf_8``
  trunks on the free-running branches.

Tie cells at the channel openings
---------------------------------

The first layout placed at +1.047 ns but came out of global routing at
-4.220 ns before repair and -1.277 ns after, and the final stage ended at
-0.201 ns. The timing classes on its extraction read::

    PASS timing-classes: every section written at 8.000 ns; setup at slow -0.201 ns worst (unit:u_broadband), 1 endpoints fail in 1 classes; hold at fast +0.060 ns worst (scan), none fail

The path runs from ``u_broadband.dc_shift_q[3]`` to
``u_broadband.write_dc_q[18]``, and its last stage is an ``sg13g2_xor2_1``
that drives 0.270 pF through 1,688 um of wire for a distance of 504 um. At
placement 4.0% of the die was above 100% of its routing capacity, with the
tightest area (135%) at (1,929.6, 187.2) um in the east margin, and the wire
estimate was 8.72 m (the landscape's placement, run r26: 7.94 m, 0.8% above
100%, tightest 117%).

Repair makes a tie cell for every macro pin that is tied to a constant, about
400 a pair (``A_BM``, ``A_BIST_DIN``, ``A_BIST_BM`` and control pins, spread
along the macro's 784 um edge), and left most of them at the channel
openings: 326 ``tielo`` and 94 ``tiehi`` cells within 40 um of the broadband
channel's opening, where a landscape channel has about 90 and 40. Their nets
filled the channels' horizontal tracks. In 40 um bins at the broadband
opening Metal3 reached 104% and Metal5 91%, against 56 to 65% and 59 to 71%
at the landscape's band 2 opening. 726 nets went round the macros, over them
on Metal5 and down the 40 um east margin (the landscape has 116 in its
margin). The channel nets of broadband, band 0, band 3 and band 4 made 317,
157, 191 and 215 detours of over 300 um, bands 1 and 2 made 3 and 0, and a
landscape channel makes 76 to 104.

After each repair a tie cell that drives the macro pins of one pair alone now
moves under the first of its pins, into the channel (``channel_tie_cells``,
set for the portrait only). In a trial with the first layout's 1,400 um
branch stages the placement then read +1.038 ns with 0.2% of the die above
100% and 117% at the tightest, global routing +0.849 ns and the final stage
+0.863 ns; with 1,450 um stages as well (the layout of bf550ec) the final
stage read +1.092 ns.

Three trials were made on the first layout before the cause was found, and
none of them routed:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - trial
     - result
   * - channels 110 um tall
     - -2.822 ns at global route, overflow 1
   * - channels 80 um tall
     - 5.2% of the die above 100%, overflow on 78 gcell edges
   * - a 40 um cell keep-out west of the column
     - overflow 2

With the tie cells placed under their pins (and the stack on the row grid
and ``event_rst_n`` moved, as below), a trial with 80 um channels routed and
closed at +0.984 ns in the final stage, but its placement's tightest area was
131% (119% at 100 um) and 0.9% of the die was above 100% (0.2%), at the
channels' openings. The gaps that shorter channels widen are blocked for
placement, so the channels stay at 100 um.

Branch stages
-------------

With 1,400 um stages band 4's macro branch took three stages (four cells) and
every other branch two. The broadband and band 4 branches both run about
2,800 um from the gate copies by the clock pin, and with stages of up to
1,450 um every branch takes two, three cells in all (finding H4 of release
1.5). The release layout's tree stage prints::

    cts: 13 core clock gates placed at the root (191.84, 1593.48) um
    cts: band4 clock branch of 3 cells from the clock pin
    cts: broadband clock branch of 3 cells from the clock pin

Wells at the macro edges
------------------------

The first sign-off, on bf550ec's layout, passed 29 checks and failed drc::

    FAIL  drc          3 of 4 items passed, 1094 s
            fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1559.96, 2327.39) in das_frontend, (1559.96, 855.38) in das_frontend

The markers lie at the pin edges of band 0's odd macro and band 3's even
macro. The sandwiches stood on equal shares of the core height, and there the
first channel row began 2.03 um from the macro's edge (a row at 2,328.48 um
over a macro top at 2,326.45 um), with its N-well turned toward the macro's,
1.41 um apart. Record failed too, since the run wrote no row. Each sandwich's
foot is now snapped down to the 3.78 um row grid, as the landscape's south
sandwiches are, with band 4 flush with the core's south edge, and the gaps
lie within one row of their 40.70 um share. The floorplan check allows the
portrait's stack to be a row off its shares. The release layout's floorplan
stage prints::

    floorplan: one column of 6 sandwiches of 482.68 um, 203.52 um of the core's height left, gaps of 40.70 um
    floorplan: band0 at east 1168.1599999999999 2131.9199999999996
    floorplan: band4 at east 1168.1599999999999 41.58

Idle power
----------

The idle-power check failed on bf550ec's layout::

    FAIL idle-power: typical 2.26% (idle 2.434 of 107.826 mW), slow 2.31% (idle 2.003 of 86.737 mW), limit 15% at each corner, sustained at 8.0 ns, 6_final.odb, extracted parasitics

The ceiling is 2.226 mW at the typical corner. The free-running buffers drew
1.566 mW: 121 on ``core_clk`` (1.260 mW) and 44 on ``event_clk``
(0.307 mW), against the landscape's 115 (1.099 mW) and 18 (0.177 mW),
1.277 mW in all (run r26). Two causes:

* ``event_rst_n`` in the middle of the west edge drew the event reset
  synchronizer to (270, 900) um, 500 um from the event gate at (460, 393)
  um, and the free-running ``event_clk`` leaves followed it (0.246 mW of
  leaves against 0.104 mW).
* Of the 251 ungated core registers, ``u_input``'s 125 lie by the
  demodulator pins at the north edge and ``u_control``'s 118 are spread.
  From the root at mid-height they took four taps with 5, 2, 4 and 2 trunk
  stages of ``sg13g2_buf_16``, where the landscape has three taps with 4, 3
  and 1.

``event_rst_n`` now stands at the south end of the west edge, and the trunks
of the free-running branches use ``sg13g2_buf_8``. Each new placement moves
the ungated registers, and the number of taps follows their spread:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - layout (typical corner)
     - idle
     - free-running buffers
   * - bf550ec
     - 2.434 of 107.826 mW (2.26%), FAIL
     - 1.566 mW, 121 + 44
   * - ``event_rst_n`` south, stack unsnapped, ``sg13g2_buf_16`` trunks
     - 2.948 mW
     - 1.815 mW on ``core_clk`` (205, seven taps), 0.261 mW on
       ``event_clk`` (35)
   * - the same, ``sg13g2_buf_8`` trunks
     - 2.735 mW
     -
   * - ``event_rst_n`` south, stack snapped, ``sg13g2_buf_16`` trunks
     - 2.096 of 107.893 mW (1.94%), PASS
     - 1.232 mW, 87 + 21
   * - the same, ``sg13g2_buf_8`` trunks (release, 0be4a74)
     - 1.944 of 107.762 mW (1.80%), PASS
     - 1.080 mW

By stage
--------

Worst ``core_clk`` setup at the slow corner and 8.0 ns, with the stages' own
figures (placement with the 1.30 ns lead as the macro pins' latency, global
routes, the final stage's extraction). The landscape is run r26's layout,
built at 7.142 ns; its global route figure is the route stage's commands up
to their first timing at 8.0 ns on its ``4_cts.odb``, and its stages were
not timed at 8.0 ns otherwise.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - stage
     - first layout
     - tie trial (1,400 um stages)
     - release (0be4a74)
     - landscape (r26)
   * - placement, setup
     - +1.047
     - +1.038
     - +1.029
     - not at 8.0 ns
   * - placement, die above 100% and tightest
     - 4.0%, 135%
     - 0.2%, 117%
     - 0.2%, 119%
     - 0.8%, 117%
   * - placement, wire estimate
     - 8.72 m
     -
     - 7.05 m
     - 7.94 m
   * - clock tree, repaired
     - +0.918
     -
     - +0.719
     - not at 8.0 ns
   * - global route, setup
     - -4.220, -1.277 after repair
     - +0.849
     - +0.812
     - +0.897
   * - global route, die above 100%
     -
     -
     - 0.3%, no overflow
     - 0.8%
   * - global route, wire
     -
     -
     - 7.32 m
     - 8.16 m
   * - final, extracted
     - -0.201
     - +0.863
     - +0.873
     - not at 8.0 ns
   * - sign-off
     - not run
     - drc failed
     - +0.640
     - +1.060

The release layout's clock tree stage reads hold +0.143 ns at the fast
corner, with 51 hold cells under the macro inputs and a register insertion of
2.407 ns on average (2.329 to 2.595 ns, skew 0.266 ns) on the estimate.
The macro clock pins arrive at 1.050 ns on average. The final stage reads
hold +0.295 ns slow and +0.072 ns fast, with no router or antenna violation::

    final: band4 leads band_4_filter by 1.308 ns extracted, 0 delay buffers
    final: 0 router violations
    final: 0 antenna violations
    final: core_clk slow corner, worst setup 0.873 ns, worst hold 0.295 ns (extracted)

No branch reaches 1.75 ns, so the trim adds no delay buffer, and its first
round adds 4 pads on the taps.

Reads by pair
-------------

Worst setup of each pair's reads (``A_DOUT`` to the capture flops) at 8.0 ns.
Global route: the route stage's commands up to its first timing, on each
layout's ``4_cts.odb`` (the landscape's is run r26's). Sign-off: ``make
FLOORPLAN=portrait timing-classes`` on sign-off's parasitics of this run.

=========  ===============  ===============  ===============
pair       GRT, landscape   GRT, portrait    sign-off,
           (r26)                             portrait
=========  ===============  ===============  ===============
band0      +1.024           +0.905           +0.989
band1      +1.297           +1.088           +1.161
band2      +0.897           +1.165           +1.020
band3      +1.115           +1.112           +1.169
band4      +0.909           +1.064           +0.975
broadband  +1.248           +1.168           +1.222
all paths  +0.897           +0.812           +0.641
=========  ===============  ===============  ===============

At global route band 2 and band 4 gain on the portrait, by 0.27 and 0.16 ns,
and band 1 loses most, 0.21 ns. Run r26 recorded the landscape's reads at
sign-off at 7.142 ns, and at 8.0 ns only that every read has +1.060 ns or
more. On the portrait every read keeps +0.975 ns or more at sign-off, and the
worst path is no read but a register path of band 0's filter (+0.641 ns in
the timing classes). The other register classes follow at +0.791 ns (band 3's
detector), +0.881 ns (band 4's filter), +0.899 ns (band 2's detector),
+0.902 ns (band 3's filter) and +0.920 ns (broadband), and every other class
is above +0.92 ns. The SRAM inputs keep +1.715 ns of setup and +0.284 ns of
hold at the fast corner. On the landscape at 8.0 ns (run r26, timing classes
on sign-off's parasitics) every register class kept +1.106 ns or more (the
broadband unit) and band 0's filter +1.279 ns. The portrait's worst path,
``u_band[0].u_filter.pos_q[1][0]`` to ``capture_q[63]``, carries the read
select into the channel through repair's ``sg13g2_buf_1`` and
``sg13g2_inv_1`` rebuffers of about 0.9 to 1.1 ns each (9 cells, 6.147 ns),
to a capture flop whose channel tap arrives 0.22 ns before the launch. It
keeps 0.24 ns over the target, so no ECO stage was run for it.

Sign-off
--------

``signoff run --record`` on the portrait configuration at ``-j 8``, on commit
0be4a74's layout, gave ``SIGNOFF PASS das_frontend_portrait``, 30 checks
(frozen, levels and faults not applicable), in 18.9 minutes. Record wrote the
figures to ``runs/signoff.csv`` (commit c13476d).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (slow unless stated)
     - portrait (r28)
     - landscape, 125 MHz (r26)
   * - setup, func, slow, typical and fast
     - +0.640, +2.969 and +3.514
     - +1.060, not recorded and +3.777
   * - setup, shift
     - +2.872
     - +3.104
   * - hold, fast, slow and typical
     - +0.069, +0.338 and +0.173
     - +0.075, +0.277, not recorded
   * - register skew
     - 0.258
     - 0.224
   * - mean ``core_clk`` insertion, slow and fast
     - 2.268 and 0.988
     - 2.256 and 0.983
   * - mean ``event_clk`` insertion
     - 1.001
     - not recorded
   * - clock slew (worst)
     - 85.4 ps
     - 81.2 ps
   * - port skew
     - 0.089
     - not recorded
   * - standard cells, sign-off's workload
     - 129.96 mW (goal 133.52 mW)
     - 129.15 mW
   * - macros and clock network
     - 45.49 and 37.22 mW
     - not recorded
   * - whole block, sign-off's workload
     - 175.45 mW
     - 174.64 mW
   * - IR drop
     - 0.1605% (1.926 mV)
     - 0.126% (1.51 mV)
   * - die
     - 1,992.48 x 3,182.76 um, 6.3416 mm2
     - 3,192.00 x 1,988.28 um, 6.347 mm2
   * - core
     - 1,912.80 x 3,099.60 um
     - 3,112.32 x 1,905.12 um
   * - utilization and cell area
     - 62.9%, 1.928 mm2
     - 1.933 mm2
   * - placed and synthesized cells
     - 107,621 and 90,093
     - 108,359 and 90,093
   * - registers
     - 16,778
     - not recorded
   * - wire length
     - 5.39 m
     - 6.16 m
   * - wire on Metal2, Metal3, Metal4 and Metal5
     - 1.28, 1.94, 1.16 and 1.00 m
     - not recorded
   * - vias
     - 789,968
     - not recorded
   * - drc, lvs and equiv
     - 3 of 3, 10 of 10, 6 of 6
     - 3 of 3, 10 of 10, passed
   * - mutants (both benches), control
     - 100% / 95%
     - 100% / 95%
   * - coverage, lines and branches
     - 100% and 99.6%
     - not recorded
   * - sustained throughput
     - 102.4 MS/s
     - 102.4 MS/s

The die meets its locked goals (6.34 to 6.35 mm2, width 1,980 to 2,000 um,
height 3,170 to 3,210 um). The setup slack is 0.42 ns below the landscape's
and 0.24 ns above the target of +0.40 ns. The routed wire is 0.77 m shorter,
the IR drop higher, and the clock slew 4.2 ps worse.

Own checks
----------

``make FLOORPLAN=portrait`` with each check, on the release layout:

==========================  ==========================================================================
check                       result
==========================  ==========================================================================
floorplan check             0 failed of 31 items (portrait targets); against the landscape's targets 5
                            failed: aspect (0.626 against 1.60), ``pin_sides`` (93 of 93 ports),
                            ``macro_stack``, ``channel_openings``, ``spare_grid`` (4 x 12 against 6 x 7)
spare groups                72 groups, 2,016 cells: 48 grid (4 x 12), 12 channel, 0 gap, 12 branch,
                            0 added for the reach
clock report                PASS at 8.0 ns, slow leads 1.387 to 1.520 ns (window 0.78 to 2.84), slowest
                            read 8.239 ns (limit 8.46), ``A_CLK`` slew 0.047 / 0.024 ns, registers mean
                            2.326 ns, skew 0.246 ns; fast leads 0.561 to 0.645 ns (window 0.34 to 2.00);
                            577 hold cells, 72 spare delay cells apart
SRAM input hold             PASS, slow ``A_DIN`` +0.7396, ``A_ADDR`` +1.0078 ns; fast ``A_DIN``
                            +0.2772, ``A_ADDR`` +0.3713, ``A_MEN`` +0.5740, ``A_WEN`` +0.6063,
                            ``A_REN`` +0.5637 ns
TopMetal2                   PASS, nothing in the DEF or the GDS
scan shift                  PASS, 16 chains, 15 of 1,119 or 1,120 flops on ``core_clk`` and one of
                            131 on ``event_clk``, 1,184 shifts
idle power                  PASS, typical 1.944 of 107.762 mW (1.80%), slow 1.617 of 86.686 mW
                            (1.87%); ceilings 111.44 and 2.226 mW at the typical corner
view read-back              PASS, 64 figures within 5 ps better or 60 ps worse than the flat block,
                            largest difference 5.3 ps
paired proof                the routed netlist against the synthesized one: equivalent
timing classes              PASS, setup +0.641 ns (band 0's filter), hold +0.058 ns at the fast
                            corner (``demod_ready``), no class fails
==========================  ==========================================================================

The clock report's line::

    PASS clock-report at 8.0 ns: over the earliest capture flops slow leads 1.387 to 1.520 (window 0.78 to 2.84), slowest read 8.239, A_CLK slew 0.047, registers mean 2.326 skew 0.246; fast leads 0.561 to 0.645 (window 0.34 to 2.00), A_CLK slew 0.024, registers mean 1.016 skew 0.120 ns; 577 hold cells, 5681 um2 (72 spare delay cells apart); 6_final.odb, extracted parasitics

The window at 8.0 ns is the one that serves both layouts (*das_frontend
specification*, section Lead window). Its portrait terms were first taken on
sign-off's parasitics of bf550ec's layout (whose clock report, with the
portrait's first window of 1.02 to 3.21 ns, passed with slow leads of 1.354
to 1.517 ns and 693 hold cells) and then measured again on the release
layout's sign-off parasitics: inputs' hold at the slow corner 0.767 ns and at
the fast corner 0.337 ns (band 2 ``A_DIN[32]``), inputs' setup less 0.20 ns
2.928 ns (broadband ``A_ADDR[1]``), slowest read 8.291 ns on sign-off (band
2, 8.239 ns in the report). Every bound of the common window (0.78 to
2.84 ns slow, 0.34 to 2.00 ns fast, read at most 8.46 ns) holds for it, so
the window did not change. On the release layout the farthest
``core_clk`` register is 268 um and the farthest ``event_clk`` register
157 um from a spare group of its domain (floorplan check, 0 failed; 267 and
133 um on the first placement).

Own checks against sign-off: the timing classes give setup +0.641 ns against
sign-off's +0.640 ns, but hold +0.058 ns on the ``demod_ready`` output port
against sign-off's worst hold of +0.069 ns. The classes read that port 11 ps
worse than sign-off does, where on the landscape they agreed within 1 ps.

Extra DRC rules
---------------

The kit's extra rules run on this layout's GDS in a run of their own, a copy
of the configuration with ``[decks] extra_rules = true`` and ``signoff run
--only drc -j 4`` with its own ``--out``, on copies of the release layout's
``6_final.def`` and ``6_final.gds`` (GDS sha256 b61e1fe2...): 862 KLayout
rules, no marker, 2,431 s::

    PASS  drc          3 of 3 items passed, 2431 s
    deck: ran 862 KLayout rules

Checks seen to fail
-------------------

Each changed or new check of this release was run once on a bad input:

* Floorplan check, on edited copies of the portrait's placement DEF: a die of
  1,996.00 x 3,182.76 um fails ``die_area``; 2,001.50 x 3,172.00 um fails
  ``die_size``; ``demod_data[3]`` moved to the east edge fails ``pin_sides``
  (1 of 93) and ``pin_order``; two bits swapped on a north bus and on
  ``scan_in`` fail ``pin_order``; band 0's and band 1's pairs swapped fail
  ``macro_stack`` (order); band 2's pair 10 um lower fails ``macro_stack``
  (gaps 50.70 and 30.70 um, before the snap tolerance); band 4's pair moved
  to the west edge fails ``macro_stack``, ``channel_openings`` and
  ``spare_channels``; a channel's spare group moved out of its channel fails
  ``spare_channels`` and ``spare_reach``; a grid group renamed fails
  ``spare_grid``. The portrait judged against the landscape's targets fails
  five items (above), and the landscape against the portrait's six.
* Clock report: a slow lower bound of 1.36 ns fails band 2 (1.357 ns); a read
  limit of 8.03 ns fails bands 0 and 3; a slow upper bound of 1.60 ns fails
  band 1; a fast lower bound of 0.60 ns fails bands 0, 2 and 4; a fast upper
  bound of 0.60 ns fails bands 1 and 3 and the broadband pair; a slew limit of
  0.04 ns fails all six pairs; a period without a window fails; the portrait
  asked for a 140 MHz grade fails; a measurement with band 2's capture flops
  emptied fails for want of capture flops, one with a slew line removed
  fails for want of the slew, and one with band 2's macro clock moved
  1.65 ns earlier fails the upper bound of 2.84 ns (3.167 ns). On the
  portrait, a read limit of 8.17 ns failed band 1 (8.176 ns on bf550ec's
  layout) and an upper bound of 1.50 ns failed band 2.
* ``make layout-description`` fails on a copy of the portrait's design
  description with one edited value.
* CI: a step with no rule fails ("Nothing to be done for 'ci-nothing'"),
  where the first portrait lane had passed eight steps that never ran.

What failed or was not checked
------------------------------

* The first layout closed at -0.201 ns, and none of its three trials
  routed. The first sign-off failed drc on NW.b1, and record wrote no row.
  The idle-power check failed on bf550ec's layout.
* The window's setup bound (2.84 ns) was set on bf550ec's layout and left
  there, 0.088 ns below the release layout's figure; the fast lower bound
  (0.34 ns) has 0.003 ns of room on the release layout.
* The 11 ps between the timing classes and sign-off on ``demod_ready``'s
  hold is not explained.
* The landscape's stages were not timed at 8.0 ns apart from the global
  route reads, and the tie cells were not moved under their pins on the
  landscape, whose layout stays run r26's.
* The sign-off run was made in the working tree, not on a fresh clone; the
  fresh clone's run is r29.
