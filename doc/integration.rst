==============================
das_frontend integration notes
==============================

``das_frontend`` is delivered as one flat hard macro in IHP SG13G2 with
``BANDS`` = 5 and twelve ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros inside. It
takes the demodulator stream on the west edge at 125 MHz and sends event
records on an AXI4-Stream port on the east edge at 100 MHz. Its function and
port behaviour are in *das_frontend specification* and *das_frontend
interface*. These notes give what the chip needs to place the block, connect
it and time it.

The block delivered is release 1.7, whose landscape macro is signed off at
125 MHz and at 140 MHz on one database and whose portrait macro at 125 MHz
(section `Release 1.7`_). Release 1.5 was release 1.4's function on a new
layout that closes at 140 MHz (section `Release 1.5`_). Release 1.4
adds the ``COINCIDENCE`` register to release 1.3 as a fix on the metal
layers alone (section `Release 1.4`_), and its views stand in
``views/release_1_4`` at its commit, e2ab50c. Release 1.3 is a new layout of
release 1.2.1's function with 70 groups of spare cells for such fixes
(section `Release 1.3`_). The figures in the other sections are release
1.2's, from run r14 (commit 0c236b6), unless they name another run, such as
run r07, release 1.0's layout of commit 05a90bc. Sections `Release 1.3`_,
`Release 1.5`_ and `Release 1.7`_ give the figures that moved. Release 1.2.1 handed nothing new
to the chip (section `Release 1.2.1`_). The landscape macro's outline, pins
and power grid have not changed since release 1.0.

Release 1.6 adds a second layout of the same netlist on a portrait outline,
for a chip slot that is taller than wide, with the demodulator pins on the
north edge and the event pins on the south edge, signed off at 125 MHz. Its
views are in ``views/portrait/`` (section `Release 1.6`_).

Release 1.7 mends two faults of the RTL and replaces both macros with new
layouts of the mended netlist, on the same outlines, pins and pin orders. The
views in ``views/`` and ``views/portrait/`` are release 1.7's (section
`Release 1.7`_).

Views
=====

Every view is written from ``build/das_frontend/6_final.odb``, the database
that ``make signoff`` checks, by ``make views``. It runs the router in one
session for the layout views and the parasitics, one for each mode's SDC and
one for each mode and corner's timing model, with 4 threads each, and writes
into ``build/das_frontend/views/``. ``make signoff`` builds the views first.
A view counts as handed off only when that run passes.

==========================  ====================================  =========  ===========
view                        file                                  committed  size
==========================  ====================================  =========  ===========
GDS                         ``das_frontend.gds``                  no         127 MB
netlist                     ``das_frontend.v``                    no         15.4 MB
netlist with supplies       ``das_frontend_pg.v``                 no         18.5 MB
LEF abstract                ``das_frontend.lef``                  yes        74 kB
Liberty, ``func``, slow     ``das_frontend_func_slow.lib``        yes        289 kB
Liberty, ``func``, fast     ``das_frontend_func_fast.lib``        yes        293 kB
Liberty, ``shift``, slow    ``das_frontend_shift_slow.lib``       yes        293 kB
Liberty, ``shift``, fast    ``das_frontend_shift_fast.lib``       yes        297 kB
SPEF, slow (maximum RC)     ``das_frontend_slow.spef``            no         157 MB
SPEF, fast (minimum RC)     ``das_frontend_fast.spef``            no         146 MB
SDC, ``func``, 125 MHz      ``das_frontend_func.sdc``             yes        230 kB
SDC, ``shift``, 125 MHz     ``das_frontend_shift.sdc``            yes        230 kB
SDC, ``func``, 140 MHz      ``das_frontend_140_func.sdc``         yes        230 kB
SDC, ``shift``, 140 MHz     ``das_frontend_140_shift.sdc``        yes        230 kB
pin order                   ``das_frontend_pins.txt``             yes        15 kB
==========================  ====================================  =========  ===========

The committed files are copies in ``views/`` at the root of the repository.
Each begins with a comment that names the script that wrote it and its
sources, and the script writes that line itself, so the built and committed
copies are identical. After a new layout we copy them again:

.. code-block:: sh

   make views
   for view in lef lib sdc; do cp build/das_frontend/views/*.$view views/; done
   cp build/das_frontend/views/*_pins.txt views/

The portrait layout's views are written the same way from
``build/das_frontend_portrait/6_final.odb`` by ``make FLOORPLAN=portrait
views`` into ``build/das_frontend_portrait/views/``, and its committed copies
are in ``views/portrait/``. It has no 140 MHz SDCs.

Layout views
------------

* The GDS is the final stage's merged layout, copied as it is.
* Both netlists leave out the filler cells, which hold no devices, and keep
  the antenna diodes. The plain netlist equals ``6_final.v``. The other
  connects ``VDD`` and ``VSS`` on every cell and ``VDD!``, ``VDDARRAY!`` and
  ``VSS!`` on the macros, for the chip's LVS.
* The LEF abstract has the frozen outline (3,192.00 x 1,988.28 um), every
  signal pin on its edge and layer, and ``VDD`` and ``VSS`` as the 41
  TopMetal1 straps of each net. Metal1 to Metal5 and TopMetal1 are obstructed
  over the whole die except around each pin, which is cleared by its layer's
  minimum spacing so that the chip's router can reach it. Nothing is drawn on
  TopMetal2. The router's abstract writer blocks the pins too, so the script
  draws the obstructions again.
* The pin order lists every signal pin with its direction, edge, layer,
  centre and size, in order along each edge (south to north on the west and
  east edges, west to east on the south edge), and then the supply straps
  from west to east. It is read from the database.

Timing models
-------------

The chip times scan shift as well as the functional mode, and the two modes
have different arcs (in ``shift`` each reset input also reaches the other
clock's registers, because ``test_mode`` bypasses the synchronizers), so there
is one Liberty file for each mode and corner. The chip loads the file
of the mode and corner it times. Each is written by ``write_timing_model`` in a
session that has only its own corner's libraries loaded, because with both
loaded the fast view takes the slow clock to output and hides hold misses at
the chip. The slow corner is the kit's 1.08 V, 125 C set and the fast corner
its 1.32 V, -40 C set, with the SRAM at -55 C, its only fast view.

The sessions read ``constraints/func.sdc`` or ``constraints/shift.sdc`` with
``::timing_view`` set to 1, so no input driver is counted into the arcs, and
the routed parasitics of their own corner. They time each input of a gate on
its own, as sign-off's timer does. Timing inputs that carry one signal
together gave a gate of the demodulator input logic a faster early edge, and
the slow view's ``demod_valid`` hold read 41 ps worse than the flat block
(release 1.5's baseline). The timing models are the same for both speed
grades: the 140 MHz grade's are written too and compared with them, apart
from their names, each time the views are built. The block's 5% derates are in the
input checks of the models but not in their clock to output arcs, so the chip
must apply the same derates to the block's cell as to its own cells. The
models leave out the internal clock crossing exceptions, which touch no port.

Parasitics
----------

The kit's flow has one set of extraction rules, calibrated at nominal, and no
minimum or maximum model to choose with ``define_process_corner``. We extract
the routed layout twice, with copies of those rules in which every coupling
and fringe capacitance is scaled by 1.12 (slow, maximum RC) and by 0.88 (fast,
minimum RC), the same spread as the sign-off corners. Resistance stays at
nominal. The total net capacitance of run r14's layout is 1,041.6 pF at the
slow corner and 818.4 pF at the fast corner. The kit's min and max
rules for the open extractor were not used, because their nominal set differs
from the calibrated rules by up to a factor of three on some coupling terms.

Constraints
-----------

The source constraints find the mean clock arrival with a Tcl file of the
sign-off installation, which the chip team does not have. The written SDC of
each mode is ``write_sdc`` output from a session with both corners and their
parasitics loaded, so it holds the evaluated constraints: clocks,
uncertainty, derates, case analysis, drivers, loads, exceptions and the port
budgets as numbers. It sources nothing. Each budget keeps its
``-reference_pin``, the register clock pin nearest the mean arrival at both
corners, so it still counts from the mean arrival when the flat block is
timed. The driver lines are written without their library, so that the file
reads at either corner.

Checks
------

* ``make views`` was run twice on the same database, and every view was
  byte-identical.
* Sign-off's ``rebuilt`` check compares the committed copies with the ones
  just built.
* ``make view-readback`` reads the LEF and each committed Liberty file at a
  small top, with the block as a cell and every pin on a port, and reports
  the boundary figures below. It reports the same figures on the flat routed
  netlist with the corner's SPEF, timed by OpenROAD's ``sta``. Both sides take
  the clocks, uncertainty, derates, case analysis, loads and budgets of the
  written SDC, with the budgets counted from the clock edge at the pin,
  because the reference register is not visible through a view. It also reads
  each written SDC whole on the flat netlist at each corner. It prints one
  PASS or FAIL line, and the table is in ``build/V_readback/readback.txt``.

==================  ==========================================================
figure              groups
==================  ==========================================================
worst setup and     ``demod_*`` inputs, ``event_tready``, ``scan_in[0]`` to
hold slack          ``[14]``, ``scan_in[15]``
clock to output,    ``demod_ready``, ``event_t*`` outputs, ``scan_out[0]`` to
late and early      ``[14]``, ``scan_out[15]``
==================  ==========================================================

The reset inputs are not compared, because the flat block bounds them with
``set_max_delay`` and the view gives them setup arcs. A view may read worse than
the flat block by up to 60 ps and better by at most 5 ps. The timer that
writes the views prices some conditional cell arcs apart from OpenROAD's
``sta``, which costs the view hold slack on the ``demod_*`` inputs at the
slow corner: 6.0 ps on run r14's layout, and 39.6 ps on release 1.0's
layout (run r07), where the router's own flat timing gave the block exactly
the view's figure. A view that reads better than the flat block would hide a
miss at the chip, so that side is held to 5 ps, against at most 0.8 ps seen.

On run r14's layout (commit 0c236b6) every one of the 64 figures passed:

======  ======  =============  ===============  ==================
mode    corner  setup slack    hold slack       clock to output
======  ======  =============  ===============  ==================
func    slow    -1.0 to +0.3   -6.0 to +0.8     -0.7 to +2.2
func    fast    +0.0 to +0.2   -1.4 to +0.0     -0.7 to +1.6
shift   slow    -1.0 to +0.3   -6.0 to +0.8     -0.6 to +2.2
shift   fast    +0.0 to +0.2   -1.4 to +0.0     -0.7 to +1.6
======  ======  =============  ===============  ==================

The figures are the view minus the flat block, in ps, over the groups above.
With the slow ``func`` model given as the fast one
(``make view-readback READBACK_ARGS="--lib func_fast=views/das_frontend_func_slow.lib"``),
the check printed FAIL with 15 faults on run r07's layout, the first on the
``demod_*`` setup slack (4.245 ns read through the view against 4.475 ns
flat).

Outline and pins
================

The outline is a rectangle at 1.6:1, fixed at RTL freeze from the measured
cell area (*das_frontend specification*, section Outline).

=======================================  ==============================================
item                                     value
=======================================  ==============================================
die                                      3,192.00 x 1,988.28 um (6.347 mm2), origin at
                                         its south-west corner
core                                     3,112.32 x 1,905.12 um from (39.84, 41.58) um
utilization                              62.6% (1.911 mm2 of cells, 1.801 mm2 of macros)
signal layers                            Metal1 to Metal5 (routed on Metal2 to Metal5)
power layers                             Metal5 and TopMetal1
pin layers                               Metal3 on the west and east edges, Metal2 on
                                         the south edge, none on the north edge
pin shape                                0.2 um wide, 0.8 um deep, inside the outline
                                         and touching its edge, 4.2 um apart
TopMetal2                                nothing drawn, free for the chip
=======================================  ==============================================

``views/das_frontend_pins.txt`` lists every pin with its centre, in order along
each edge. In summary:

.. list-table::
   :header-rows: 1
   :widths: 9 8 45 38

   * - edge
     - pins
     - order
     - centres
   * - west
     - 20
     - ``demod_valid``, ``demod_ready``, ``demod_config``, ``demod_last``,
       ``demod_data[0]`` to ``[15]``, south to north
     - x = 0.4 um, y = 954.24 to 1,034.04 um
   * - east
     - 36
     - ``event_clk``, ``event_tvalid``, ``event_tready``, ``event_tlast``,
       ``event_tdata[0]`` to ``[31]``, south to north
     - x = 3,191.6 um, y = 920.64 to 1,067.64 um
   * - south
     - 5
     - ``core_rst_n``, ``scan_en``, ``core_clk``, ``test_mode``,
       ``event_rst_n``, west to east
     - y = 0.4 um, x = 1,587.36 to 1,604.64 um
   * - south
     - 32
     - ``scan_in[i]`` then ``scan_out[i]``, chain 0 at the west end and chain
       15 at the east end
     - y = 0.4 um, x = 134.88 to 3,057.12 um, pairs about 194.6 um apart

The chip's signals reach the block only at these pins. Any chip route over
the block must use TopMetal2. The chip's TopMetal2 shapes over the block
follow the kit's rules among themselves (TM2.b, 2.0 um, and where a line is
wider than 5.0 um with more than 50 um of parallel run, TM2.bR, 5.0 um). The
block has no TopMetal2 shape for them to keep clear of.

Power
=====

The block has one supply domain. The macros' ``VDD!`` and ``VDDARRAY!`` are
tied to ``VDD`` and their ``VSS!`` to ``VSS`` inside the block, so the chip
sees only these pins:

=========  ======================================================================
pin        shape
=========  ======================================================================
``VDD``    41 vertical TopMetal1 straps, 2.2 um wide and 1,905.56 um long, one
           every 75.6 um, the first centred at x = 91.24 um
``VSS``    41 straps of the same size, between the ``VDD`` straps, the first
           centred at x = 53.44 um
=========  ======================================================================

The chip connects to the straps from TopMetal2. The drops of the chip grid
and the block grid add, so the chip's own grid must stay within the chip's
total budget less the block's share, measured at the block's pins.

=======================================  ===================  ===================
figure                                   ``VDD``              ``VSS``
=======================================  ===================  ===================
block static IR drop, limit              3%                   3%
block static IR drop, r14 sign-off       0.10% (1.18 mV)      0.08% (0.97 mV)
chip grid, allowed at the block's pins   chip total less 3%   chip total less 3%
=======================================  ===================  ===================

The sign-off run fed the grid at all 82 TopMetal1 straps with ideal supplies,
from the sustained run's activity at the typical corner.

.. list-table:: Power, run r14
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - typical (1.2 V, 25 C)
     - slow (1.08 V, 125 C)
     - source
   * - whole block, sustained run
     - 177.7 mW
     - not measured
     - sign-off power check
   * - standard cells, full load
     - 110.3 mW
     - 88.8 mW
     - idle-power check
   * - standard cells, idle
     - 2.182 mW (1.98%)
     - 1.807 mW (2.04%)
     - idle-power check
   * - clock network, full load and idle
     - 42.6 mW and 1.367 mW
     - 33.3 mW and 1.081 mW
     - idle-power check
   * - macros, full load and idle
     - 55.9 mW and 0.005 mW
     - 45.1 mW and 0.031 mW
     - idle-power check, not judged
   * - leakage, whole block
     - 0.029 mW
     - not measured
     - sign-off power check

The idle-power check prices the same sustained and idle windows at each
corner from the routed netlist's activity and extracted parasitics. The
specification's limit on idle standard-cell power is 15% of full load at
each corner. The sign-off power figure covers the whole sustained run, the
idle-power check only its loaded window, so the two do not add up.

Clocks and resets
=================

``core_clk`` runs at 8.0 ns and ``event_clk`` at 10.0 ns. They come from
independent sources and have no phase or frequency relation. The only paths
between them are inside the block (*das_frontend specification*, section
Clocks), and no boundary path runs from one clock to the other.

.. list-table:: Clock figures, run r14
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - ``core_clk`` slow
     - ``core_clk`` fast
     - ``event_clk`` slow
     - ``event_clk`` fast
   * - mean insertion delay at the registers (sign-off)
     - 2.268 ns
     - 0.989 ns
     - 1.249 ns
     - 0.556 ns
   * - skew at the registers (clock report)
     - 0.218 ns
     - 0.113 ns
     - 0.108 ns
     - 0.042 ns
   * - mean arrival at the SRAM clock pins (clock report)
     - 1.228 ns
     - 0.557 ns
     - none
     - none
   * - clock pin capacitance (Liberty view)
     - 76.6 fF
     - 83.1 fF
     - 75.2 fF
     - 64.9 fF

The typical corner's mean insertion delays are 1.446 ns (``core_clk``) and
0.810 ns (``event_clk``). Sign-off's registers on port paths lie within
0.117 ns of the mean at every corner. The chip must balance its clock to the
block's mean insertion delay, because the port budgets count from it. The
clock report, which takes the late arrival with the OCV derate at both
corners, reads 2.328 ns and 1.016 ns for ``core_clk``.

``core_rst_n`` and ``event_rst_n`` are asserted low and asynchronously, in
any order, and each is released through a synchronizer in its own domain.
Each must be held low for at least 80 ns, alone or together (*das_frontend
specification*, section Minimum length), and both clocks must run while
either reset is asserted. After ``core_rst_n`` rises the block clears its
SRAMs, and ``demod_ready`` rises at the 515th ``core_clk`` edge (*das_frontend
specification*, section Resets), so the first beat can be accepted at the
516th. No port accepts a transfer while the logic behind it is in reset, and
the outcome at each port is in *das_frontend interface*, section Resets.

Port budgets
============

Each budget is the part of the clock period that the chip uses outside the
block. It counts from the mean clock arrival at the block's registers, so the
chip must add the block's insertion delay when it balances its own clock to
the registers that face these ports.

============  =============  ==========  ===========  ======================================
ports         clock          chip share  block share  assumed at the pin
============  =============  ==========  ===========  ======================================
``demod_*``   ``core_clk``   3.2 ns      4.8 ns       ``sg13g2_buf_4`` driver, 10 fF on
                                                      ``demod_ready``
``event_t*``  ``event_clk``  5.0 ns      5.0 ns       ``sg13g2_buf_4`` driver, 20 fF on
                                                      each output
============  =============  ==========  ===========  ======================================

The minimum input and output delays are 0 ns, so the chip must hold every
input until the block's clock edge has reached its registers. Every port of
these two groups is registered at the boundary (*das_frontend interface*,
section Ports). The worst boundary slacks of run r14 at the slow corner are
+4.78 ns of setup on ``demod_*`` and +3.99 ns on ``event_tready``, read
through the views with the budgets counted from the clock pin.

Modes and scan
==============

Two modes are constrained and signed off:

==========  ==============  ============  ========================
mode        ``test_mode``   ``scan_en``   clocks
==========  ==============  ============  ========================
``func``    0               0             8.0 ns and 10.0 ns
``shift``   1               1             both 40 ns (25 MHz)
==========  ==============  ============  ========================

There are 16 chains, each from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
14 are on ``core_clk`` and hold 1,110 or 1,111 flops each (chains 4, 9 and 14
hold 1,111), and chain 15 is on ``event_clk`` with 123 flops, 16,776 flops in
all. The core chains follow the clock branches (*das_frontend specification*,
section Modes and scan), so a chain's first and last flops need not lie near
its pins. The scan-shift check flushes every chain of the routed netlist. The
scan port budgets are in *das_frontend interface*, section Ports.

In ``shift`` mode ``test_mode`` bypasses the reset synchronizers, so an
asserted reset clears the chains directly. Both resets must be held high
while shifting. With ``test_mode`` high every clock gate passes every edge.

What the chip provides
======================

* ``core_clk`` at 125 MHz and ``event_clk`` at 100 MHz, both running through
  every reset, balanced to the block's insertion delay. The constraints give
  no clock slew at the pins, and every input, the clock pins included, is
  timed with an ``sg13g2_buf_4`` driver. The chip should drive each clock pin
  at least that strongly.
* Resets held low for at least 80 ns, and both asserted together at
  power-up: the event port's words are undefined until ``core_rst_n`` has
  been asserted once.
* ``test_mode`` and ``scan_en`` static at 0 in functional operation. Both
  change only while the clocks are stopped, because the block has no hold
  check on them.
* Inputs timed to the budgets above, and outputs captured within them.
* The supply on the TopMetal1 straps from TopMetal2, within the IR-drop share
  above.

Release 1.4
===========

Release 1.4 adds ``COINCIDENCE`` (address 0x08, reset 0), which asks for
records of coincident bands only: with it set, a position gives a record only
if at least two of the five bands raised an event there (*das_frontend
interface*, section Output stream). The change is made on release 1.3's
routed layout with the spare cells alone, so release 1.3's base layers are
kept and only metal masks change. The fix is run r22 of the run records and
the release run is r23. The files and make targets named below are those of
commit e2ab50c, where release 1.4 is built. For the chip team:

* Nothing moved at the boundary or below Metal1. Sign-off's frozen check,
  started from release 1.3's routed DEF, finds no change in the ports, pins,
  pin order, outline, placement, base layers, clock tree, or on TopVia1,
  TopMetal1, TopVia2 and TopMetal2: no cell added, removed, resized or moved,
  the fill included. The LEF and the pin order file equal release 1.3's
  apart from their first line, which names the build folder. The power
  grid's supply nets in the DEF are release 1.3's.
* The fix uses 23 spare cells in three groups, and moves the two inputs of
  the write decision that read the old no-record term onto the new one:

  ==========  ======================================  =============================================
  group       cells used                              function
  ==========  ======================================  =============================================
  ``c1r3``    ``nor2_0`` to ``nor2_2``,               clamp of the write value (any bit set) and
              ``nand2_0`` to ``nand2_2``, ``inv_0``   decode of a write to 0x08
  ``cfg0``    ``dff_1``, ``dff_0``, ``mux2_0``,       shadow and active ``COINCIDENCE`` with their
              ``mux2_1``, ``buf_0``                   load muxes, and the buffer to the record builder
  ``c3r4``    ``nor2_0`` to ``nor2_3``,               two or more bits of the registered band mask,
              ``nand2_0``, ``nand2_1``, ``inv_0``,    and the new no-record term
              ``inv_1``, ``o21ai_0``, ``o21ai_1``,
              ``a21oi_0``
  ==========  ======================================  =============================================

  The cell names are ``spare_<group>_<cell>``, as in ``spare_cfg0_dff_1``.
  ``eco/coincidence_spares.tsv`` lists every pin and net. The shadow flop is
  ``spare_cfg0_dff_1`` and the active flop ``spare_cfg0_dff_0``; they keep
  their names in the netlists, their configuration clock and their places
  in scan chain 0. The picture is ``doc/eco_1_4.png``.

  .. figure:: eco_1_4.png
     :width: 100%

     Release 1.4's spare cells and new wires over the units, with the region
     of the fix zoomed below.

* Capacity left for a later fix: near the configuration registers ``cfg0``
  keeps 17 gates and no flop, and ``cfg1`` to ``cfg3`` are untouched (6
  configuration flops, 66 gates). Near the record builder ``c3r4`` keeps 9
  gates (2 nand2, 2 mux2, 2 xor2, 1 a21oi, the buffer and the delay cell) and
  its 2 records-branch flops, and ``rec0``, ``rec1``, ``c4r4`` and ``c5r4``
  are untouched (8 records-branch flops, 88 gates). Every other group is as
  in release 1.3.
* Layers whose shapes changed between release 1.3's GDS and release 1.4's
  (``make fix-gds-layers``, run r22), counting wires and vias of the top
  cell: Metal1 (8/0), Via1 (19/0), Metal2 (10/0), Via2 (29/0), Metal3 (30/0),
  Via3 (49/0), Metal4 (50/0), Via4 (66/0) and Metal5 (67/0). Every placement
  of a cell or macro, the pin and text layers and TopMetal1 are unchanged, so
  the masks of Metal1 to Metal5 and Via1 to Via4 are new and every other mask
  is release 1.3's. The new wires are about 1,760 um long, on 21 new nets,
  and 52 nets were routed again (55 by sign-off's count).
* Configuration software: a write of any nonzero value to 0x08 sets
  ``COINCIDENCE`` from the next frame, and 0 clears it. On release 1.3 silicon
  the same write is an unmapped write, which changes nothing and is no
  error, and the registers cannot be read back, so the software must know
  which release it drives. Address 0x06 stays unmapped.
* Scan: the chains keep their length (1,119 on chains 0 to 14, 131 on chain
  15), order and ports, and the scan-shift check flushed every chain of the
  fixed netlist. The two used spare flops now capture functional logic, and
  the logic in front of ``u_records`` and of the two flops changed, so the
  chip's test patterns must be generated again from release 1.4's netlist.
* Views: ``make fix-views`` writes every view of section `Views`_ from the
  fixed database into ``build/das_frontend_1_4/views``, and the committed
  LEF, Liberty, SDC and pin order files are in ``views/release_1_4``. The
  GDS, both netlists and the SPEF of both corners are built, not committed,
  as for release 1.3. The netlists name the two used spare flops
  ``spare_cfg0_dff_1`` and ``spare_cfg0_dff_0``.
* Timing views: the Liberty views and the written SDC are new
  (``views/release_1_4``) and must replace release 1.3's, although the
  boundary barely moved. The worst setup slack at the slow corner stays
  +0.614 ns (func) and the worst hold slack +0.084 ns (fast), and the paths
  through the fix have +2.32 ns of setup slack at the slow corner and
  +0.26 ns of hold slack at the fast corner on the stage's extracted
  timing. The clock figures are release 1.3's to within 1 ps (mean
  insertion 2.263 ns slow, skew 0.208 ns by the clock report), and so are
  power (128.08 mW of standard cells on sign-off's workload, 105.71 mW full
  load and 1.917 mW idle at the typical corner) and the static drop
  (0.09%).

Release 1.3
===========

Release 1.3 is a new layout of release 1.2.1's function with 70 groups of
spare cells in the base layers, so that a fault found after the base layers
are made can be fixed on the metal layers alone (*das_frontend
specification*, section Spare cells). The RTL, the synthesized netlist, the
constraints and the port budgets are release 1.2.1's. The spare cells are
placed after global placement, so the placement, clock tree, repair and
routing are new. The layout is run r19 of the run records and the release
run is r20. The figures below are run r19's against release 1.2's (run r14).
For the chip team:

* Nothing moved at the boundary. The pin order file written from release
  1.3's database is byte-identical to the committed one. In the LEF the
  outline, the 95 ports with their shapes, the 41 TopMetal1 straps of each
  supply and the obstructions are those of release 1.2. In the routed DEF the
  die, rows, tracks, pins, placement blockages and supply nets, that is the
  whole power grid, are identical to release 1.2's, and so are the places
  of the twelve macros.
* The spare groups stand among the registers, where a fix will be needed:

  .. list-table::
     :header-rows: 1
     :widths: 36 8 56

     * - groups
       - count
       - place
     * - ``c0r0`` to ``c5r6`` (grid)
       - 42
       - a 6 x 7 grid over the centre region, about 254 x 272 um apart
     * - ``chband0a`` to ``chbroadbandb`` (channel)
       - 12
       - two in each macro channel
     * - ``gap0`` to ``gap3`` (gap)
       - 4
       - the open half of each column gap
     * - ``cfg0`` to ``cfg3``, ``rec0``, ``rec1``, ``evg0``, ``evg1``,
         ``evf0``, ``evf1``, ``cof0``, ``cof1`` (branch)
       - 12
       - among the registers of the configuration, records and event gate
         branches and of both free-running branches

  Every register has a group of its own clock domain within 300 um (261 um
  at most on ``core_clk`` and 154 um on ``event_clk``). The
  table of the groups, with each one's centre, clock branch and chain
  positions, is in *das_frontend specification*, section Spare cells.

  .. figure:: spares.png
     :width: 100%

     Spare groups of release 1.3, each in the colour of its clock branch's unit.

* Every group holds the same 28 cells (386.5 um2), 1,960 cells and
  27,053 um2 in all, 1.4% of the standard-cell area:

  ========================  =====  =====  ====================================
  cell                      count  name   inputs
  ========================  =====  =====  ====================================
  ``sg13g2_nand2_1``        4      nand2  high on ``nand2_0`` to ``nand2_2``,
                                          low on ``nand2_3``
  ``sg13g2_nor2_1``         4      nor2   low
  ``sg13g2_a21oi_1``        2      a21oi  low
  ``sg13g2_o21ai_1``        2      o21ai  low
  ``sg13g2_xor2_1``         2      xor2   low
  ``sg13g2_inv_2``          2      inv    low
  ``sg13g2_mux2_1``         2      mux2   low
  ``sg13g2_buf_4``          1      buf    low
  ``sg13g2_dlygate4sd3_1``  1      dly    low
  ``sg13g2_sdfrbp_1``       2      dff    ``D`` low, ``RESET_B`` high, ``CLK``,
                                          ``SCE`` and ``SCD`` as any scan flop
  ``sg13g2_tiehi``          1      tiehi  drives 8 pins
  ``sg13g2_tielo``          5      tielo  drive 8, 8, 8, 8 and 6 pins
  ========================  =====  =====  ====================================

  Instances are named ``spare_<group>_<cell>_<n>`` with the name above and
  n counted from 0 (``spare_c3r5_nand2_0``, ``spare_cfg2_dff_1``), and the
  tie nets ``spare_<group>_<tie>_net`` (``spare_c0r0_tielo_0_net``).
  Each input is tied within its own group. No output drives anything except
  each flop's ``Q``, which feeds the next scan input. Every spare cell is
  placed ``FIXED``.
* The two flops of a group take the clock of the branch around it and join
  that branch's chain when the chains are stitched. Every one of the 16
  branches with registers has at least four spare flops, and 8 of the 140
  are on the free-running ``core_clk`` and ``event_clk`` branches. With
  ``D`` tied low and ``RESET_B`` tied high, a spare flop holds 0 in
  functional mode from the first edge of its branch.
* The chains are longer, so the chip's scan patterns must be generated again
  for release 1.3:

  ==========================  ===============================  ===========
  chains                      release 1.2                      release 1.3
  ==========================  ===============================  ===========
  0 to 14 (``core_clk``)      1,110, or 1,111 on chains 4, 9   1,119
                              and 14
  15 (``event_clk``)          123                              131
  all                         16,776                           16,916
  ==========================  ===============================  ===========

  The 16,916 flops are release 1.2's 16,776 and the 140 spare flops, 4 to 12
  on each chain. We traced each chain from ``scan_in[i]`` through the scan
  inputs and repeaters of the routed DEF to ``scan_out[i]``, and the lengths
  equal those of the scan-chain netlist, whose 16 chains the scan-shift
  check flushed in 1,183 shifts. The farthest end of a core chain is
  2,514 um from its pin along the axes (2,493 um in release 1.2).
* The port nets of both clocks, with the root buffers and gate copies on
  them, are connected and routed as in release 1.2 (their DEF statements are
  identical), so the clock pins load the chip's clocks almost as before:

  .. list-table::
     :header-rows: 1
     :widths: 28 18 18 18 18

     * - clock pin capacitance (Liberty views)
       - ``core_clk`` slow
       - ``core_clk`` fast
       - ``event_clk`` slow
       - ``event_clk`` fast
     * - release 1.2
       - 76.6 fF
       - 83.1 fF
       - 75.2 fF
       - 64.9 fF
     * - release 1.3
       - 76.1 fF
       - 82.7 fF
       - 75.2 fF
       - 65.0 fF

* The mean insertion delay of ``core_clk`` is 2 to 6 ps earlier and that of
  ``event_clk`` 32 to 48 ps earlier, so the chip must balance ``event_clk``
  again (section `Clocks and resets`_):

  .. list-table::
     :header-rows: 1
     :widths: 28 18 18 18 18

     * - mean insertion delay (sign-off)
       - ``core_clk`` slow
       - ``core_clk`` fast
       - ``event_clk`` slow
       - ``event_clk`` fast
     * - release 1.2 (run r14)
       - 2.268 ns
       - 0.989 ns
       - 1.249 ns
       - 0.556 ns
     * - release 1.3 (run r19)
       - 2.263 ns
       - 0.987 ns
       - 1.201 ns
       - 0.524 ns

  At the typical corner the means are 1.442 ns (``core_clk``) and 0.772 ns
  (``event_clk``). The clock report gives a skew at the ``core_clk``
  registers of 0.207 ns at the slow corner and 0.109 ns at the fast corner
  (0.218 and 0.113 ns in release 1.2), and at the ``event_clk`` registers of
  0.020 and 0.005 ns. Each macro pair leads its own unit's registers by 1.08
  to 1.13 ns at the slow corner (1.03 to 1.13 ns in release 1.2). Sign-off's
  registers on port paths lie within 0.077 ns of the mean (0.117 ns in
  release 1.2).
* The antenna figures in the LEF follow the new routes, so the LEF is
  committed again. The statements of 73 of the 95 pins changed (440 lines out,
  437 in). Those of ``core_clk`` and ``event_clk`` did not change, and the
  largest area ratio of any pin is 195.8 on ``demod_valid`` (195.7 in release
  1.2, Metal5). Ports, pin shapes, supply straps and obstructions are
  unchanged.
* The timing models and the written SDC are new and must replace release
  1.2's. Apart from its first line, the written SDC of each mode differs only
  in the reference pins of the port budgets,
  ``u_fifo.storage[42][27]$_DFFE_PP_/CLK`` for ``core_clk`` and
  ``u_output.event_tdata[19]$_DFFE_PP0P_/CLK`` for ``event_clk``. The changes
  below are release 1.3 less release 1.2, at zero input slew and with no load
  beyond the block's own net, over each group (the ``func`` views, and the
  ``shift`` views for the scan ports):

  ================================  ================  ================
  arcs                              slow (ns)         fast (ns)
  ================================  ================  ================
  ``demod_*`` setup                 -0.23 to +0.69    -0.07 to +0.25
  ``demod_*`` hold                  -0.56 to +0.20    -0.20 to +0.06
  ``demod_ready`` clock to output   -0.14 to -0.11    -0.05 to -0.03
  ``event_tready`` setup            +0.02 to +0.06    +0.00 to +0.02
  ``event_tready`` hold             +0.15 to +0.16    +0.06 to +0.07
  ``event_t*`` clock to output      -0.19 to +0.39    -0.07 to +0.12
  ``scan_in`` setup                 -1.03 to +0.57    -0.32 to +0.19
  ``scan_in`` hold                  -0.48 to +0.94    -0.16 to +0.29
  ``scan_out`` clock to output      -0.17 to +0.63    -0.07 to +0.19
  ================================  ================  ================

  The minimum period of ``core_clk`` at the slow corner fell from 7.424 to
  7.368 ns, and that of ``event_clk`` rose from 6.853 to 6.941 ns. Read back
  at a small top, the new views give all 64 boundary figures within 7.1 ps of
  the flat block.
* The ``demod_*`` inputs need their budgets checked again. The largest
  setup time of these inputs in the ``func`` views rose from -0.23 to +0.46 ns
  at the slow corner (on ``demod_valid``) and from -0.18 to +0.07 ns at the
  fast corner, and the largest hold time from 1.29 to 1.33 ns and from 0.60
  to 0.61 ns. The chip must therefore time the demodulator interface again
  with release 1.3's views.
* The block has 948 hold cells against 976 in release 1.2 (10,226 um2
  against 10,857 um2), besides the 70 spare delay cells. The clock tree's
  leaves are now fixed at ``sg13g2_buf_4`` on the unit branches and
  ``sg13g2_buf_2`` on the free-running ones (*das_frontend specification*,
  section Clock tree), so the block takes less power than release 1.2 in
  spite of the spare cells:

  ==================================================  ============  ============
  figure                                              release 1.2   release 1.3
  ==================================================  ============  ============
  whole block, sign-off's workload                    177.7 mW      173.6 mW
  standard cells, sign-off's workload                 132.2 mW      128.1 mW
  clock network, sign-off's workload                  39.2 mW       34.9 mW
  standard cells, full load, typical corner           110.3 mW      105.7 mW
  standard cells, idle, typical corner                2.182 mW      1.917 mW
  standard cells, idle, slow corner                   1.807 mW      1.594 mW
  clock network, full load, typical corner            42.6 mW       38.0 mW
  clock network, idle, typical corner                 1.367 mW      1.093 mW
  standard-cell area                                  1.911 mm2     1.925 mm2
  utilization                                         62.6%         62.8%
  worst setup slack, slow corner                      +0.626 ns     +0.614 ns
  worst hold slack, fast corner                       +0.100 ns     +0.084 ns
  ==================================================  ============  ============

  Release 1.2's figures are run r14's and release 1.3's run r19's. Idle
  standard-cell power is 1.81% of full load at the typical corner and 1.87%
  at the slow corner. The worst setup path at the slow corner is now a macro
  read (band 4's even macro ``A_DOUT[6]`` to its capture flop), and the
  worst hold path a scan link from ``scan_in[12]`` at the fast corner. At
  the fast corner the worst setup path runs from ``demod_valid`` to
  ``u_input.input_data_q[6]``, as in release 1.2.

Fixes on the metal layers
-------------------------

A fix to release 1.3 changes the metal layers and nothing below them:

* It may change the signal wires and vias on Metal1 to Metal5, but not the
  power grid. TopMetal1 carries the block's supply straps, and TopMetal2
  belongs to the chip.
* It builds its logic from the spare cells. An input is lifted off its tie net
  and wired to the new net, and every spare output is free. A new register
  uses a spare flop on the branch that its function needs, because a flop
  behind a unit's gate clocks only while that unit is busy and a flop on a
  free-running branch costs idle power. The spare flops stay on their chains,
  so a fix needs no new chain link.
* Every other cell keeps its place, the fill cells included.

The next release is judged with sign-off's frozen check keeping
``base_layers`` (the same cells in the same places, fill too), starting from
release 1.3's routed database. The largest fix that fits near any register
is in *das_frontend specification*, section Spare cells.

Release 1.2.1
=============

Release 1.2.1 adds cases and checks to the testbench and changes nothing that
builds the block. The RTL, constraints, flow scripts, layout and views are
release 1.2's, so the chip team keeps release 1.2's views, netlists, GDS and
every figure in these notes. The release run rebuilt the routed DEF and the
netlists byte for byte from the same sources (run r17 of the run records).

Release 1.2
===========

Release 1.2 is a new layout of release 1.1's function. The clock tree and the
scan order are new (*das_frontend specification*, sections Clock tree and
Modes and scan), and so are the repair, hold cells and routing that follow
them. The outline, pins, pin order, macro placement, power grid, channels and
port budgets are those of release 1.1. For the chip team:

* No pin moved. The pin order file written from release 1.2's database is
  byte-identical to the committed one, and sign-off's rebuilt check compares
  the two.
* The scan chains hold the same 16,776 flops in a new order, so the chip's
  scan patterns must be generated again for release 1.2:

  ==========================  =====================  ===================================
  chains                      release 1.1            release 1.2
  ==========================  =====================  ===================================
  0 to 14 (``core_clk``)      1,108 to 1,117         1,110, or 1,111 on chains 4, 9
                                                     and 14
  15 (``event_clk``)          123                    123
  ==========================  =====================  ===================================

* The clock pins load the chip's clocks differently. On ``core_clk`` the six
  gate copies of the macro branches stay on the port's net, and two root
  buffers beside the pin take the place of the tree builder's one, on a
  shorter net. ``event_clk`` drives one root buffer, as in release 1.1, which
  stands in the gap below band 4's pair about 450 um west and 190 um south of
  the pin, within 40 um of release 1.1's root (*das_frontend
  specification*, section Clock tree).

  .. list-table::
     :header-rows: 1
     :widths: 28 18 18 18 18

     * - clock pin capacitance (Liberty views)
       - ``core_clk`` slow
       - ``core_clk`` fast
       - ``event_clk`` slow
       - ``event_clk`` fast
     * - release 1.1
       - 99.4 fF
       - 95.3 fF
       - 91.8 fF
       - 78.0 fF
     * - release 1.2
       - 76.6 fF
       - 83.1 fF
       - 75.2 fF
       - 64.9 fF

* The mean insertion delay is later, so the chip must balance its clocks
  again (section `Clocks and resets`_):

  .. list-table::
     :header-rows: 1
     :widths: 28 18 18 18 18

     * - mean insertion delay (sign-off)
       - ``core_clk`` slow
       - ``core_clk`` fast
       - ``event_clk`` slow
       - ``event_clk`` fast
     * - release 1.1 (run r11)
       - 2.126 ns
       - 0.908 ns
       - 1.193 ns
       - 0.503 ns
     * - release 1.2 (run r14)
       - 2.268 ns
       - 0.989 ns
       - 1.249 ns
       - 0.556 ns

  The skew at the ``core_clk`` registers fell from 0.578 to 0.218 ns at the
  slow corner (clock report, runs r12 and r14), and each macro pair now leads
  its own unit's registers by 1.03 to 1.13 ns instead of 0.50 to 0.99 ns.

* The antenna figures in the LEF follow the new gates and routes, so the LEF
  is committed again. The statements of 84 of the 95 pins changed (531 lines
  of release 1.1's LEF out, 497 in). On ``core_clk`` the gate area seen from
  the pin rose from 3.838 to 5.288 um2 on Metal5, the partial metal areas fell
  (Metal4 from 72.24 to 10.90 um2, Metal5 from 21.10 to 12.98 um2) and the
  diode area of 2.015 um2 went, and its largest area ratio on Metal5 fell from
  8.63 to 5.36. On ``event_clk`` the gate area stays at 1.451 um2, the
  partial metal area on Metal5 fell from 93.95 to 87.32 um2 and the largest
  area ratio from 65.3 to 60.8. Ports, pin shapes, supply straps and
  obstructions are unchanged.
* The timing models and the written SDC are new and must replace release
  1.1's. The port budgets are unchanged, but the written SDC names other
  reference pins for them, the register clock pins nearest the new mean
  arrival (``u_broadband.compute_tag_q[6]$_DFF_P_/CLK`` for ``core_clk`` and
  ``u_output.skid_data[18]$_DFFE_PP0P_/CLK`` for ``event_clk``). The new tree
  clocks the registers behind the ports at other times, and the chains start
  and end at other flops, so the port arcs moved. The changes below are
  release 1.2 less release 1.1, at zero input slew and with no load beyond
  the block's own net, over each group (the ``func`` views, and the ``shift``
  views for the scan ports):

  ================================  ================  ================
  arcs                              slow (ns)         fast (ns)
  ================================  ================  ================
  ``demod_*`` setup                 -0.52 to +0.28    -0.25 to +0.06
  ``demod_*`` hold                  -0.19 to +0.37    -0.03 to +0.15
  ``demod_ready`` clock to output   +0.08 to +0.09    +0.06
  ``event_tready`` setup            +0.01 to +0.05    -0.01 to +0.01
  ``event_tready`` hold             +0.16 to +0.17    +0.08
  ``event_t*`` clock to output      -0.39 to +0.27    -0.11 to +0.11
  ``scan_in`` setup                 -0.49 to +1.19    -0.21 to +0.33
  ``scan_in`` hold                  -1.05 to +0.47    -0.28 to +0.20
  ``scan_out`` clock to output      -0.31 to +1.96    -0.06 to +0.66
  ================================  ================  ================

  The minimum period of ``core_clk`` at the slow corner fell from 7.753 to
  7.424 ns.
* The ``demod_*`` inputs need more hold at the pins. The largest hold time in
  the ``func`` views rose from 1.18 to 1.29 ns at the slow corner and from
  0.52 to 0.60 ns at the fast corner, while the largest setup time fell from
  +0.30 to -0.23 ns at the slow corner. The chip must therefore time the
  demodulator interface again with release 1.2's views, although its budgets
  have not changed.
* The core chains follow the clock branches, so their ends no longer lie near
  their pins. The first and last flops of chains 0 to 14 are now up to
  2,490 um from ``scan_in`` and ``scan_out`` along the axes, where release
  1.1's lay within 710 um. The scan ports' arcs grew with the wires (the
  largest ``scan_out`` clock to output rose from 4.06 to 4.55 ns and the
  largest ``scan_in`` setup time from +0.01 to +0.90 ns at the slow corner).
  At the 40 ns shift period sign-off still finds 27.0 ns of output setup
  slack on ``scan_out`` at the slow corner. The ends of chain 15 lay over
  2,000 um from its pins in release 1.1 already.
* The block has 976 hold cells against 2,062 in release 1.1 (10,857 um2
  against 21,299 um2), and the clock network takes less power:

  ==================================================  ============  ============
  figure                                              release 1.1   release 1.2
  ==================================================  ============  ============
  whole block, sign-off's workload                    183.8 mW      177.7 mW
  standard cells, sign-off's workload                 138.3 mW      132.2 mW
  clock network, sign-off's workload                  45.2 mW       39.2 mW
  standard cells, full load, typical corner           116.8 mW      110.3 mW
  standard cells, idle, typical corner                2.716 mW      2.182 mW
  standard cells, idle, slow corner                   2.223 mW      1.807 mW
  standard-cell area                                  1.927 mm2     1.911 mm2
  worst setup slack, slow corner                      +0.246 ns     +0.626 ns
  worst hold slack, fast corner                       +0.062 ns     +0.100 ns
  ==================================================  ============  ============

  Release 1.1's figures are runs r10 to r12 and release 1.2's run r14. The
  worst setup path is no longer a macro read. It is now a register path in
  the broadband unit (``dc_shift_q`` to ``write_dc_q``).

Earlier releases
================

Release 1.1
-----------

Release 1.1 is an ECO on release 1.0's routed layout (*das_frontend
specification*, section Release 1.1 ECO, and run r10 of the run records). For
the chip team:

* Nothing changes at the pins or in the outline. The LEF and the pin order in
  ``views/release_1_1/`` at commit 29fe54f equal release 1.0's but for the
  first line, which names the database they were written from. Ports, pin
  shapes, supply straps and obstructions are the same.
* The block has one more configuration register, ``FIRST_POSITION`` at
  address 0x07 (*das_frontend interface*, sections Output stream and Full
  FIFO). Its reset value 0 gives release 1.0's behaviour, so firmware written
  for release 1.0 runs unchanged.
* The timing models are new and must replace release 1.0's. At the ports the
  setup, hold and clock-to-output tables moved by 14 ps at most, and the
  minimum pulse width of ``core_clk`` by up to 0.14 ns, because the ECO added
  four leaf buffers to the configuration clock's tree. The written SDC names
  another register clock pin as the reference of the port budgets, the one
  nearest the new mean arrival; the budgets themselves are unchanged.
* The scan chains are longer, so the chip's scan patterns must be generated
  again for release 1.1. The 20 new flops joined four core chains:

  ======  ======  ======  ======  ======  ======  ======  ======  ======
  chain   0       1       2       3       4       5       6       7       8 to 14
  ======  ======  ======  ======  ======  ======  ======  ======  ======
  1.0     1,108   1,109   1,109   1,109   1,109   1,109   1,109   1,108   1,109
  1.1     1,108   1,109   1,111   1,117   1,109   1,109   1,114   1,113   1,109
  ======  ======  ======  ======  ======  ======  ======  ======  ======

  Chain 15 (``event_clk``) keeps 123 flops, 16,776 flops in all.
* The GDS, the netlists and the SPEF are written from the ECO's database by
  ``make eco-views`` at commit 29fe54f into
  ``build/das_frontend_eco/views/``, in the same forms as release 1.0's. The
  netlist has 132 more cells and 5 fewer.

Status
======

Release 1.0's layout (run r07) passed the whole sign-off run (``SIGNOFF
PASS``, 31 checks) and every own check, and its views were written from it
and read back. Release 1.1's layout (run r10) passed the ECO's own sign-off
configuration (``SIGNOFF PASS``, 31 checks, with its frozen table and goals)
and the same own checks, and its views were read back the same way (64
figures within 39.6 ps). Release 1.2's layout (run r14) passed the whole
sign-off run (``SIGNOFF PASS``, 30 checks, with the rebuilt check comparing
the committed views and pin order) and the own checks: floorplan, clock
report, idle power, scan shift, four-state, TopMetal2, SRAM hold and the
read-back of its views (64 figures within 6.0 ps). What stays open is listed with its figure in ``signoff/pending``, and the
README gives the targets against the measured results.


Release 1.5
===========

Release 1.5 is release 1.4's function on a new layout that closes at
140 MHz, so that the chips of both interrogator models can use one hard
macro. The same database is signed off twice, at 125 MHz and at 140 MHz
(run r26 of the run records; the release run is r27). For the chip team:

* The function, registers, ports, pins and pin order are release 1.4's. The
  pin order file is byte for byte release 1.4's, and the LEF keeps the
  outline, pins and straps; only its pins' antenna figures are new.
* The grades differ only in the functional core period. Each has its own
  SDC for each mode, and the chip must read the pair of its own grade:

  ===============  ==============================  ===============================
  grade            ``func``                        ``shift``
  ===============  ==============================  ===============================
  125 MHz          ``das_frontend_func.sdc``       ``das_frontend_shift.sdc``
  140 MHz          ``das_frontend_140_func.sdc``   ``das_frontend_140_shift.sdc``
  ===============  ==============================  ===============================

  The 140 MHz files set ``core_clk`` to 7.142 ns in ``func``, and in both
  modes bound the pointer and reset crossings and the reset ports by
  7.142 ns where the 125 MHz files have 8.0 ns. Everything else is the
  same: ``event_clk`` at 10 ns, ``shift`` at 40 ns, uncertainty, derates
  and port budgets.
* The Liberty models serve both grades. A model holds arcs and checks, not
  the period, and the 140 MHz grade's models, written from its own SDCs,
  equal the 125 MHz grade's apart from their names each time the views are
  built.
* The layout is new, so the scan chains hold other flops in another order
  (still 16 chains, 15 of 1,119 or 1,120 on ``core_clk`` and one of 131 on
  ``event_clk``), and the chip must generate its scan patterns again. The
  70 spare groups stand where release 1.3's rules put them, all unused,
  since release 1.4's change is in the RTL.
* Clock insertion (sign-off's mean register arrival) is 2.256 ns at the slow
  corner (release 1.4: 2.263 ns) and 0.983 ns at the fast corner, and the
  register skew 0.224 ns (0.233 ns). The chip balances its clock to these
  figures. The clock pin loads in the Liberty models are 77.0 fF on
  ``core_clk`` (release 1.4: 76.1 fF) and 82.1 fF on ``event_clk``
  (75.2 fF).
* Liberty arcs that moved by more than 50 ps against release 1.4, from the
  view read-back at 125 MHz (ns of slack with no outside delay, or clock to
  output):

  ==========================  ============================  ===========  ===========
  group                       figure, corner                release 1.4  release 1.5
  ==========================  ============================  ===========  ===========
  ``demod_*`` inputs          setup slack, slow             4.091        4.874
  ``demod_*`` inputs          hold slack, slow              -1.375       -1.279
  ``demod_*`` inputs          setup slack, fast             4.479        4.748
  ``event_tready``            setup slack, slow             3.929        4.077
  ``event_tready``            hold slack, slow              -0.324       -0.105
  ``event_tready``            hold slack, fast              -0.203       -0.106
  ``scan_in`` of ``event``    setup slack, slow             6.443        6.548
  ``scan_in`` of ``event``    hold slack, slow              0.238        0.146
  event outputs               early clock to output, slow   1.895        1.716
  ``scan_out`` of the core    late clock to output, slow    5.105        4.458
  ``scan_out`` of the core    late clock to output, fast    1.922        1.733
  ``scan_out`` of ``event``   late clock to output, slow    3.124        3.008
  ``scan_out`` of ``event``   early clock to output, slow   2.650        2.588
  ==========================  ============================  ===========  ===========

  The chip's own timing of these ports must be run again with the new
  models. Part of the hold change on ``demod_*`` comes from the models being
  written with each gate input timed on its own (section `Timing models`_).
* Standard-cell power at the typical corner (the project's idle-power
  check, run r26): at 125 MHz 106.857 mW at full load and 2.142 mW idle
  (release 1.4: 105.712 and 1.917 mW); at 140 MHz, with full load paced at
  1,400 core cycles, 107.178 mW and 2.360 mW. Only the free-running
  branches scale with the clock, since a gated unit sees the same edges in
  a pulse at either grade.
* Sign-off's own workload, the locked sustained case at 1,250 cycles a
  pulse, draws 129.15 mW of standard cells at 125 MHz (release 1.4:
  128.08 mW) and 144.61 mW at 140 MHz, where it runs at 112 kHz. The whole
  block draws 174.64 and 195.57 mW of it.

The baseline of release 1.5 (run r24) was a layout of the same function at
125 MHz with release 1.3's clock scripts. It was not a release, and its
views are at commit cad3ad7.


Release 1.6
===========

Release 1.6 is a second layout of release 1.5's synthesized netlist on a
portrait outline, for the slot of a compact interrogator's chip, signed off
at 125 MHz beside the landscape macro, which does not change (*das_frontend
specification*, section Release 1.6 portrait layout). The figures are from
run r28 of the run records, and the release run is r29. A chip with the
portrait slot receives:

* In ``views/portrait/``: the LEF abstract ``das_frontend.lef``, the four
  Liberty files (``func`` and ``shift``, slow and fast, with the same names
  as in ``views/``), the SDC of each mode at 125 MHz
  (``das_frontend_func.sdc`` and ``das_frontend_shift.sdc``) and the pin
  order ``das_frontend_pins.txt``. There is no 140 MHz grade.
* The GDS, both netlists and both SPEF files, written by ``make
  FLOORPLAN=portrait views`` into ``build/das_frontend_portrait/views/`` and
  not committed, in the forms of section `Views`_.

The portrait keeps the cell name ``das_frontend`` in the LEF, the GDS and the
Liberty files. Sign-off reads the one RTL, whose top module is
``das_frontend``, and its decks hold the GDS to the database in the design's
top cell, with no wrapper above it (``signoff help decks``). A chip's library
therefore holds one of the two macros, never both. Their views are told
apart by:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - landscape (release 1.5)
     - portrait (release 1.6)
   * - folder
     - ``views/``
     - ``views/portrait/``
   * - LEF ``SIZE``
     - 3,192.00 x 1,988.28 um
     - 1,992.48 x 3,182.76 um
   * - first line of each view, the database it was written from
     - ``build/das_frontend/6_final.odb``
     - ``build/das_frontend_portrait/6_final.odb``
   * - pin order file
     - ``demod_*`` west, ``event_t*`` east, the rest south
     - ``demod_*`` north, ``event_t*`` south, the rest west

Outline and pins of the portrait
--------------------------------

=======================================  ==============================================
item                                     value
=======================================  ==============================================
die                                      1,992.48 x 3,182.76 um (6.342 mm2), origin at
                                         its south-west corner
core                                     1,912.80 x 3,099.60 um from (39.84, 41.58) um
utilization                              62.9% (1.928 mm2 of cells, 1.801 mm2 of macros)
pin layers                               Metal2 on the north and south edges, Metal3
                                         on the west edge, none on the east edge
pin shape                                as release 1.5's
supply pins                              25 ``VDD`` and 26 ``VSS`` vertical TopMetal1
                                         straps, about 3,100 um long, with release
                                         1.5's width, pitch and first centres
TopMetal2                                nothing drawn, free for the chip
=======================================  ==============================================

``views/portrait/das_frontend_pins.txt`` lists every pin with its centre, in
order along each edge (south to north on the west edge, west to east on the
north and south edges). In summary:

.. list-table::
   :header-rows: 1
   :widths: 9 8 45 38

   * - edge
     - pins
     - order
     - centres
   * - north
     - 20
     - ``demod_valid``, ``demod_ready``, ``demod_config``, ``demod_last``,
       ``demod_data[0]`` to ``[15]``, west to east
     - y = 3,182.36 um, x = 559.2 to 638.88 um
   * - south
     - 36
     - ``event_clk``, ``event_tvalid``, ``event_tready``, ``event_tlast``,
       ``event_tdata[0]`` to ``[31]``, west to east
     - y = 0.4 um, x = 525.6 to 672.48 um
   * - west
     - 4
     - ``core_rst_n``, ``scan_en``, ``core_clk``, ``test_mode``, south to
       north, at mid-height
     - x = 0.4 um, y = 1,585.08 to 1,597.68 um
   * - west
     - 1
     - ``event_rst_n``, at the south end by the event logic, between the
       pairs of chains 15 and 14
     - x = 0.4 um, y = 235.2 um
   * - west
     - 32
     - ``scan_in[i]`` then ``scan_out[i]`` going north, chain 0 at the north
       end and chain 15 (``event_clk``) at the south end
     - x = 0.4 um, y = 136.5 to 3,046.26 um
   * - east
     - 0
     -
     -

The demodulator pins and the event pins are centred on the middle of the
logic region west of the macro column, the scan pair of chain i at (i + 0.5)
sixteenths of the core height from the north edge.

What stays and what changes
---------------------------

These are release 1.5's:

* the function, registers, ports, modes and their settings of ``test_mode``
  and ``scan_en``, and the resets' rules;
* the timing budgets and the SDC content: clocks, uncertainty, derates, case
  analysis, drivers, loads, exceptions and port budgets. Only the first line
  and the ``-reference_pin`` of the port budgets differ, the latter being the
  register clock pin nearest this layout's mean arrival;
* the supply pins on TopMetal1 and nothing on TopMetal2;
* the 125 MHz grade's targets, which the portrait meets.

These are the portrait's own, and the chip must use the portrait's views for
them:

* The scan chains hold other flops in another order, still 16 chains, 15 of
  1,119 or 1,120 flops on ``core_clk`` and one of 131 on ``event_clk``. The
  chip generates the portrait's scan patterns on their own.
* Clock insertion (sign-off's mean register arrival) is 2.268 ns at the slow
  corner and 0.988 ns at the fast corner on ``core_clk`` (landscape 2.256
  and 0.983 ns) and 1.001 ns on ``event_clk`` at the slow corner, with a
  ``core_clk`` register skew of 0.258 ns (landscape 0.224 ns). The chip
  balances its clock to these figures. The clock pins load the chip's clock
  by 79.8 fF (``core_clk``) and 21.6 fF (``event_clk``) in the slow
  ``func`` model, against the landscape's 77.0 and 82.1 fF: the portrait's
  ``event_clk`` pin sits beside the event logic, so its root buffer stands
  by the pin.
* Every Liberty arc is the portrait's own, and the chip's timing of its ports
  must be run with the portrait's models. The view read-back passed with its
  64 figures within 5 ps better or 60 ps worse than the flat block, the
  largest difference 5.3 ps.
* Standard-cell power at the typical corner is 107.762 mW at full load and
  1.944 mW idle (1.80%) against the landscape's 106.857 and 2.142 mW.
  Sign-off's workload draws 129.96 mW of standard cells, 45.49 mW of macros
  and 175.45 mW in all, of which the clock network takes 37.22 mW. The
  static IR drop is 0.1605% (1.926 mV).
* The outline and pins above.
* The clock report judges the SRAM clock leads of both layouts at 8.0 ns
  against one window, derived for both (*das_frontend specification*,
  section Lead window). It is internal to the block and asks nothing of the
  chip.


Release 1.7
===========

Release 1.7 mends two faults of release 1.5's RTL and replaces both macros
with new layouts of the mended netlist, made by release 1.6's flow and
settings (run r30 of the run records; the release run is r31). For the chip
team:

* Two port behaviours change, both to what *das_frontend interface* has
  always asked:

  * A frame whose last pulse runs on past position 1023 with dropped beats
    reports every input error up to its last beat, and its summary leaves
    only after that beat. Before, such a frame could report the previous
    frame's count, and a pulse that stops past position 1023 without its
    last beat now holds its summary until that beat.
  * After a core reset alone, every FIFO word that the event side still
    sends is a word written before the reset, at most three of them. Before,
    the layout could overwrite an entry at the reset's assertion.

  Nothing else changes at the ports. The testbench's twelve runs give the
  same words as on release 1.5.
* The outlines, pins, pin layers, supply straps and power grids are those
  of release 1.5 (landscape) and release 1.6 (portrait), and both pin order
  files are unchanged byte for byte. The LEF files differ only in their
  pins' antenna figures. Nothing is drawn on TopMetal2.
* The SDC files differ from the previous ones only in their first line and
  in the ``-reference_pin`` of the port budgets, which names the register
  clock pin nearest each layout's mean arrival. Budgets, clocks, derates and
  exceptions are the same, and the 140 MHz grade keeps its own pair.
* Both layouts are new, so the scan chains hold other flops in another
  order, every Liberty arc is new, and the chip must generate its scan
  patterns and time its ports again with these views. The view read-back
  passed on both layouts.

The figures that the chip balances and budgets to, from sign-off and the
project's checks of run r30 (slow corner unless stated):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - landscape (release 1.5)
     - portrait (release 1.6)
   * - mean ``core_clk`` register insertion, slow and fast
     - 2.269 and 0.990 ns (2.256 and 0.983)
     - 2.271 and 0.986 ns (2.268 and 0.988)
   * - ``core_clk`` register skew
     - 0.283 ns (0.224)
     - 0.237 ns (0.258)
   * - mean ``event_clk`` register insertion
     - 1.256 ns
     - 1.278 ns
   * - clock pin load, ``core_clk`` and ``event_clk``, slow ``func`` model
     - 75.3 and 87.9 fF (77.0 and 82.1)
     - 80.5 and 21.9 fF (79.8 and 21.6)
   * - scan chains
     - 15 of 1,120 flops on ``core_clk``, one of 131 on ``event_clk``
     - 13 of 1,120 and 2 of 1,121 flops on ``core_clk``, one of 133 on ``event_clk``
   * - standard cells, sign-off's workload
     - 129.35 mW at 125 MHz (129.15), 144.83 mW at 140 MHz (144.61)
     - 128.53 mW (129.96)
   * - static IR drop
     - 0.122% (1.47 mV) at 125 MHz, 0.137% at 140 MHz
     - 0.160% (1.92 mV)
