r26 Release 1.5's layout: the block at 140 MHz, signed off at 125 and 140 MHz
==============================================================================

Release 1.5 lays out release 1.4's function (the synthesized netlist is
release 1.4's reference, 90,093 cells, byte for byte) with the flow at the
140 MHz grade's constraints from the floorplan on, on release 1.3's outline,
pins, pin order, macro placement, power grid and spare rules. The same
database is then signed off in both configurations. Commits ad7dc60 to
e7fb0bb; the layout and views are those of 73138ed.

The lock
--------

The shared lock now holds the folded main bench and the ``sustained_1400``
case (53 files). Copied by hand, they were byte for byte main's files at
cad3ad7, so the copy changed nothing in the project. ``signoff lock``: 0 of
53 locked files missing or changed. Sign-off's lock check passed in both
configurations.

Changes to the flow
-------------------

* The layout stages get ``CORE_PERIOD_NS`` 7.142. Synthesis, the sign-off
  configurations and the 125 MHz views keep their own periods.
* Macro branches (finding G3). The tree stage no longer adds
  ``sg13g2_buf_1`` delay buffers, the last trunk stage drives both clock
  pins of its pair (the pin buffers are gone), a trunk stage spans up to
  1,400 um (1,000 before), and the trim slows a branch only above 1.75 ns,
  toward 1.60 ns. Placement assumes a lead of 1.30 ns.
* The first layout of this release (commit ee7827f, stages of 1,000 um)
  came out of setup repair behind the clock tree at -1.070 ns: repair had
  put two inverters of a broadband read (``sg13g2_inv_8``, ``sg13g2_inv_16``
  after ``rebuffer3714``) 230 to 310 um outside the broadband channel. After
  each repair a run of repeaters that leaves a channel and comes back to it
  now joins the channel, and a second round of repair runs while setup still
  misses after legalization. On that database the join alone gave -0.646 ns,
  and a second repair +0.191 ns. A second round on a layout that met timing
  put such a run outside again, hence the condition.
* Repair rebuilt band 0's enable for the gate copy alone
  (``rebuffer31166``), and the final stage then found no unit for the pair.
  The enable nets of the gate copies are now marked so that repair leaves
  them whole.
* ``fill_channels`` skips cells that are not merely placed, since the clock
  trunks are fixed outside the channels.
* Release 1.2.1's ``RELEASE`` switch left ``flow/settings.tcl``.

By stage
--------

Worst core_clk setup at the slow corner, in ns, at 7.142 ns. The stages'
figures are the flow's own (estimated wires, global routes, the final
stage's extraction). The trial is run r25's second layout, with every
script of the baseline.

=====================  =============  ====================  ===================
stage                  trial (r25)    first layout          release 1.5
                                      (1,000 um stages)     (1,400 um stages)
=====================  =============  ====================  ===================
placement              +0.240         +0.170                +0.170
clock tree, repaired   +0.047         +0.033                +0.039
global route           +0.186         +0.196                +0.218
final, extracted       +0.162         +0.142                +0.237
sign-off, 7.142 ns     +0.111         not run               +0.202
sign-off, 8.0 ns       not run        not run               +1.060
=====================  =============  ====================  ===================

Global routing had no overflow and detailed routing no violation in either
new layout. Placement reads lower than the trial's because it now counts a
lead of 1.30 ns where the trial counted 1.10 ns. The worst path at every
stage of the release layout is a read.

Reads by pair
-------------

Worst setup of each pair's reads (``A_DOUT`` to the capture flops) at the
slow corner and 7.142 ns. Global route: the route stage's commands up to its
first timing, on each layout's ``4_cts.odb``; the overall worst equals the
stage's own log line in each case. Sign-off: ``make timing-classes`` on
sign-off's own parasitics of each layout. Leads are over the unit's
registers, at the slow corner, from the final stage's report.

=========  =========  =========  =========  =========  ===========  ===========
pair       GRT,       GRT,       sign-off,  sign-off,  lead, trial  lead,
           trial      release    trial      release    (trimmed)    release
=========  =========  =========  =========  =========  ===========  ===========
band0      +0.186     +0.348     +0.192     +0.202      1.101        1.329
band1      +0.230     +0.590     +0.234     +0.564      1.097        1.600
band2      +0.245     +0.218     +0.289     +0.263      1.125        1.245
band3      +0.242     +0.521     +0.182     +0.417      1.097        1.571
band4      +0.298     +0.389     +0.187     +0.290      1.112        1.437
broadband  +0.359     +0.619     +0.110     +0.409      1.074        1.401
=========  =========  =========  =========  =========  ===========  ===========

Against the trial, every pair but band 2 gains: 0.09 to 0.36 ns at global
route and 0.01 to 0.33 ns at sign-off. Band 2's branch keeps three stages
(about 2,800 um from the root) and leads by 1.245 ns, only 0.12 ns more than
in the trial, and its reads come out 0.03 ns below the trial's at both
stages. The aim of about +0.3 ns on every read is met on four pairs; band 0
(+0.202 ns) and band 2 (+0.263 ns) fall short of it. Band 0's three-cell
read select takes 0.70 ns, the slowest of the pairs, at a lead of 1.33 ns.
At 8.0 ns the reads have +1.060 ns or more.

The register classes keep at least +0.248 ns at 7.142 ns (the broadband
unit; the band filters +0.343 ns and more), and no class fails setup or hold
at either corner or period.

Sign-off
--------

``signoff run --record`` of both configurations side by side at ``-j 7``
(``build/signoff/das_frontend`` and ``build/signoff/das_frontend_140``),
then the floorplan check and every own check (``make checks sram-hold
view-readback checks-140``), on commit e7fb0bb's layout (``6_final.def``
as built at 73138ed). Both gave ``SIGNOFF PASS``, 30 checks each, in
about 25 minutes; ``record`` wrote the figures to ``runs/signoff.csv``.

===================================  =================  =================  =================  =================
figure (slow unless stated)          release 1.4        baseline           release 1.5,       release 1.5,
                                     (r22)              (r24)              125 MHz            140 MHz
===================================  =================  =================  =================  =================
setup, func                          +0.614             +0.734             +1.060             +0.202
setup, shift                         +3.072             +2.574             +3.104             +3.104
setup, func, fast                    not recorded       not recorded       +3.777             +2.919
hold, fast / slow                    +0.084 / +0.317    +0.099 / +0.344    +0.075 / +0.277    +0.075 / +0.277
register skew                        0.233              0.229              0.224              0.224
mean insertion                       2.263              2.264              2.256              2.256
clock slew (worst, ps)               not recorded       not recorded       81.2               81.2
standard cells, sign-off's workload  128.08 mW          129.68 mW          129.15 mW          144.61 mW
whole block, sign-off's workload     173.57 mW          175.17 mW          174.64 mW          195.57 mW
IR drop                              0.092%             0.100%             0.126%             0.141%
sustained throughput                 102.4 MS/s         102.4 MS/s         102.4 MS/s         114.7 MS/s
mutants (both benches), control      as r22             as r24             100% / 95%         100% / 95%
placed cells                         not recorded       107,845            108,359            108,359
wire length                          6.08 m             6.18 m             6.16 m             6.16 m
===================================  =================  =================  =================  =================

The 140 MHz configuration runs the locked bench at 7.142 ns, so its
sustained case delivers 102.4 MS/s times 8/7.142 and its power figure is
that of a 112 kHz pulse rate (finding G4). Its goal of 149.6 mW leaves
4.99 mW; the 125 MHz goal of 133.52 mW leaves 4.37 mW.

Clock tree
----------

The clock report (``make clock-report``, extracted on the final layout, one
corner a session), with the new lead window of 1.20 to 3.00 ns at the slow
corner and 0 to 2.00 ns at the fast corner (*das_frontend specification*,
section Lead window):

=========  ============  ============  ============  ============
pair       lead, slow    lead, fast    lead, slow,   lead, slow,
                                       trial (r25)   baseline (r24)
=========  ============  ============  ============  ============
band0      1.329         0.528         1.101         1.070
band1      1.600         0.663         1.097         1.112
band2      1.245         0.513         1.125         1.146
band3      1.571         0.643         1.097         1.097
band4      1.437         0.591         1.112         1.131
broadband  1.401         0.577         1.074         1.100
=========  ============  ============  ============  ============

Registers: mean 2.314 ns, skew 0.243 ns at the slow corner (sign-off:
2.256 and 0.224 ns); mean 1.010 ns, skew 0.107 ns at the fast corner. Hold
cells 547, 439 from repair and 108 delay cells and pin buffers under the
macro inputs (baseline 919, release 1.4 948), with the 70 spare delay cells
apart. The larger lead leaves the macro inputs' hold with +0.279 ns at the
fast corner (``A_DIN``, ``make sram-hold``) with 108 cells, where the
baseline needed about 500. The clock report, given a fast window of 0 to
0.55 ns, failed as it should: four pairs lead by 0.561 to 0.647 ns there
(on the first layout).

The trial and baseline leads are the trimmed ones of their final stage and
of run r25 respectively.

Own checks
----------

=========================  ==========================================================================
check                      result
=========================  ==========================================================================
floorplan check            0 failed; spare reach 263 um (core_clk), 207 um (event_clk), limit 300 um
scan shift                 PASS, 16 chains, 15 of 1,119 or 1,120 flops and one of 131
four-state                 PASS, no control output unknown after reset in the three runs
idle power, 125 MHz        PASS, typical 106.857 mW full load, 2.142 mW idle (2.00%); slow 85.989 /
                           1.771 mW (2.06%); ceilings 111.44 and 2.226 mW
idle power, 140 MHz        PASS, ``sustained_1400`` and ``idle`` at 7.142 ns: typical 107.178 mW full
                           load, 2.360 mW idle (2.20%); slow 86.246 / 1.942 mW (2.25%); ceiling
                           111.693 mW
clock report               PASS, as above
TopMetal2                  PASS, nothing in the DEF or the GDS
SRAM input hold            PASS, fast ``A_DIN`` +0.279 ns, ``A_ADDR`` +0.360 ns
view read-back, 125 MHz    PASS, 64 figures, largest difference 2.1 ps
view read-back, 140 MHz    PASS, 64 figures with the 140 MHz SDCs, largest difference 2.1 ps
=========================  ==========================================================================

The free-running branches (ungated registers of both clocks) have 133
buffers, against 147 on the baseline and 107 on release 1.3, and draw
2.109 mW at full load and 125 MHz (typical), the figure that sets the
140 MHz ceiling: 111.44 + 0.12 x 2.109 = 111.693 mW. Idle at 125 MHz keeps
84 uW under release 1.3's ceiling of 2.226 mW, so the branches were not
rebuilt.

Own checks against sign-off
---------------------------

* Timing by class. The report read the SDC before the parasitics, so its
  reference register for the port budgets came from a mean arrival taken
  without wires, 0.15 ns early at the fast corner, and ``scan_in[7]``'s hold
  read 27 ps easier than sign-off's (the trial's +0.098 against +0.072 ns).
  With the parasitics read first (commit ad7dc60) the report gave the trial
  +0.0714 ns against sign-off's +0.0717 ns, and its other totals within
  1 ps. On this layout, with sign-off's own parasitics of this run, the
  report's totals equal sign-off's within 1 ps in both grades: at 7.142 ns
  setup +0.2015 ns slow (sign-off +0.2017) and +2.9195 ns fast (+2.9190),
  hold +0.0750 ns fast (+0.0749) and +0.2765 ns slow (+0.2766); at 8.0 ns
  setup +1.0595 ns slow (+1.0597) and +3.7775 ns fast (+3.7770), hold as at
  7.142 ns. No endpoint fails in either, so both TNS are 0; the report
  times 36,871 setup and 36,847 hold endpoints.
* View read-back. The router that writes the timing models timed two inputs
  of one ``sg13g2_a22oi_1`` of the ``demod_valid`` logic (a load enable and
  its inverted copy) as switching together, which took 33 ps off the gate's
  early delay, and 41 ps in all off the data arrival of ``demod_valid``'s
  hold check at ``u_input.input_data_q[7]`` (slow corner). Sign-off's timer
  and the read-back's flat session time each input on its own. The models
  are now written that way (commit 31c9796), and on the baseline's layout
  the difference fell from 40.9 ps to 0.1 ps with no other row moving. On
  this layout the largest difference is 2.1 ps at 125 MHz and 2.1 ps at
  140 MHz.

Extra DRC rules
---------------

The kit's extra rules ran once on this layout's GDS (sha256
``c3e386c5...``), in a run of their own: a copy of the configuration with
``[decks] extra_rules = true``, ``signoff run --only drc -j 4`` with its own
``--out``. drc passed 3 of 3 items: 862 KLayout rules, no marker, 0 shapes
of the database missing from the GDS, 7,998 s (beside the sign-off and
release runs, which slowed it; run r24's took 4,593 s alone). The macros
are black boxes to it, and density was not checked, as in every earlier
run.

What was not run
----------------

The plain sign-off runs were made in the working tree, not on a fresh
clone; the fresh clone's run is r27. The first layout of this release was
timed by the flow and by ``make timing-classes`` on the flow's extraction
only. The trial's leads at the fast corner were not compared.
