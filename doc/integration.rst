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

The block is not signed off yet (see `Status`_). Figures that depend on the
routed layout are marked as not yet measured.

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
GDS                         ``das_frontend.gds``                  no         129 MB
netlist                     ``das_frontend.v``                    no         14.8 MB
netlist with supplies       ``das_frontend_pg.v``                 no         18.1 MB
LEF abstract                ``das_frontend.lef``                  yes        76 kB
Liberty, ``func``, slow     ``das_frontend_func_slow.lib``        yes        291 kB
Liberty, ``func``, fast     ``das_frontend_func_fast.lib``        yes        306 kB
Liberty, ``shift``, slow    ``das_frontend_shift_slow.lib``       yes        295 kB
Liberty, ``shift``, fast    ``das_frontend_shift_fast.lib``       yes        309 kB
SPEF, slow (maximum RC)     ``das_frontend_slow.spef``            no         163 MB
SPEF, fast (minimum RC)     ``das_frontend_fast.spef``            no         152 MB
SDC, ``func``               ``das_frontend_func.sdc``             yes        230 kB
SDC, ``shift``              ``das_frontend_shift.sdc``            yes        230 kB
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
the routed parasitics of their own corner. The block's 5% derates are in the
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
nominal. The total net capacitance is 1,108.6 pF at the slow corner and
871.0 pF at the fast corner, against 989.8 pF at nominal. The kit's min and max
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
the flat block by up to 40 ps and better by at most 5 ps. The two timers
price some conditional cell arcs apart, which costs the view 31 ps of hold
slack on the ``event_tready`` path at the slow corner. The router's own timer
gives the flat block exactly the view's figure there. A view that reads
better than the flat block would hide a miss at the chip, so that side is held
to 5 ps, against at most 0.6 ps seen.

======  ======  =============  ===============  ==================
mode    corner  setup slack    hold slack       clock to output
======  ======  =============  ===============  ==================
func    slow    -0.4 to +0.3   -30.8 to -0.2    -1.0 to +1.9
func    fast    -0.2 to +0.1   -13.8 to +0.2    -0.8 to +1.6
shift   slow    -0.5 to +0.3   -30.8 to -0.2    -1.0 to +1.9
shift   fast    -0.2 to +0.1   -13.8 to +0.2    -0.8 to +1.7
======  ======  =============  ===============  ==================

The figures are the view minus the flat block, in ps, over the groups above.
With the slow ``func`` model given as the fast one
(``make view-readback READBACK_ARGS="--lib func_fast=views/das_frontend_func_slow.lib"``),
15 of the 16 fast ``func`` figures fail, by 0.13 ns to 2.3 ns.

Outline and pins
================

The outline is a rectangle at 1.6:1 with 62% utilization. The floorplan script
derives it from the cell area, and it is fixed at RTL freeze from the
measured area (*das_frontend specification*, section Outline).

=======================================  ==============================================
item                                     value
=======================================  ==============================================
outline at the last placement (r03)      3,158.88 x 1,973.16 um, estimated cell area
frozen outline                           not yet measured
signal layers                            Metal1 to Metal5 (routed on Metal2 to Metal5,
                                         clocks on Metal3 to Metal5)
power layers                             Metal5 and TopMetal1
pin layers                               Metal3 on the west and east edges, Metal2 on
                                         the south edge
pin size and pitch                       0.2 um wide, 0.8 um deep, 4.2 um apart, on
                                         the routing tracks
=======================================  ==============================================

Every signal port has a pin on one edge, and none goes on the north edge. A
group is placed in the order below, with bus bits ascending, and centred on
the point given.

.. list-table::
   :header-rows: 1
   :widths: 10 48 42

   * - edge
     - order
     - centre
   * - west
     - ``demod_valid``, ``demod_ready``, ``demod_config``, ``demod_last``,
       ``demod_data[0]`` to ``[15]``, south to north
     - middle of the broadband macro pair's channel
   * - east
     - ``event_clk``, ``event_tvalid``, ``event_tready``, ``event_tlast``,
       ``event_tdata[0]`` to ``[31]``, south to north
     - middle of the FIFO write side and event slice region
   * - south
     - ``core_rst_n``, ``scan_en``, ``core_clk``, ``test_mode``,
       ``event_rst_n``, west to east
     - middle of the die
   * - south
     - ``scan_in[i]`` then ``scan_out[i]``, one pair for each chain, chain 0
       at the west end and chain 15 at the east end
     - pair i at ``(i + 0.5) / 16`` of the core width from the core's west
       side

At five bands both pin groups on the west and east edges fall near the middle
of the die height. The chip's signals reach the block only at these pins,
and any chip route over the block must use TopMetal2.

Power
=====

The block has one supply domain. The macros' ``VDD!`` and ``VDDARRAY!`` are
tied to ``VDD`` and their ``VSS!`` to ``VSS`` inside the block, so the chip
sees only these pins:

=========  ======================================================================
pin        shape
=========  ======================================================================
``VDD``    vertical TopMetal1 straps, 2.2 um wide, one every 75.6 um
``VSS``    vertical TopMetal1 straps, 2.2 um wide, one every 75.6 um, between the
           ``VDD`` straps
=========  ======================================================================

The straps run the height of the core, with the first at an offset of 13.6 um
from its west side. The chip connects to them from TopMetal2, which belongs to
the chip. Nothing of the block is drawn on TopMetal2, and the chip's TopMetal2
straps over the block must keep the kit's spacing rule TM2.bR.

Static IR drop inside the block, from its TopMetal1 pins to the cells, must be
at most 3% on each rail. The drops of the chip grid and the block grid add,
so the chip's own grid must stay within the chip's total budget less 3%,
measured at the block's pins. A chip that holds itself to 3% in total would
leave nothing for its own grid.

=======================================  ===================  ===================
figure                                   ``VDD``              ``VSS``
=======================================  ===================  ===================
block static IR drop, limit              3%                   3%
block static IR drop, measured           not yet measured     not yet measured
chip grid, allowed at the block's pins   chip total less 3%   chip total less 3%
=======================================  ===================  ===================

Clocks and resets
=================

``core_clk`` runs at 8.0 ns and ``event_clk`` at 10.0 ns. They come from
independent sources and have no phase or frequency relation. The only paths
between them are inside the block (*das_frontend specification*, section
Clocks), and no boundary path runs from one clock to the other.

=================================  ==================  ==================
figure                             ``core_clk``        ``event_clk``
=================================  ==================  ==================
mean insertion delay, slow corner  not yet measured    not yet measured
mean insertion delay, fast corner  not yet measured    not yet measured
skew at the registers, slow        not yet measured    not yet measured
skew at the registers, fast        not yet measured    not yet measured
clock pin capacitance              not yet measured    not yet measured
=================================  ==================  ==================

``core_rst_n`` and ``event_rst_n`` are asserted low and asynchronously, and
each is released through a synchronizer in its own domain. Each must be held
low for at least 80 ns, alone or together (*das_frontend specification*,
section Minimum length). That length counts edges of both clocks, so both
clocks must run while either reset is asserted. No port accepts a transfer
while the logic behind it is in reset, and the outcome at each port is in
*das_frontend interface*, section Resets.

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
section Ports).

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
14 are on ``core_clk`` and chain 15 on ``event_clk``. The scan port budgets
are in *das_frontend interface*, section Ports. At the last placement the
core chains held 1,108 or 1,109 flops and the event chain 123. The lengths
handed off are those of the signed-off database.

In ``shift`` mode ``test_mode`` bypasses the reset synchronizers, so an
asserted reset clears the chains directly. Both resets must be held high
while shifting.

What the chip provides
======================

* ``core_clk`` at 125 MHz and ``event_clk`` at 100 MHz, both running through
  every reset. The constraints give no clock slew at the pins, and every
  input, the clock pins included, is timed with an ``sg13g2_buf_4`` driver.
  The chip should drive each clock pin at least that strongly.
* Resets held low for at least 80 ns.
* ``test_mode`` and ``scan_en`` static at 0 in functional operation. Both
  change only while the clocks are stopped, because the block has no hold
  check on them.
* Inputs timed to the budgets above, and outputs captured within them.
* The supply on the TopMetal1 straps from TopMetal2, within the IR-drop share
  above.

Status
======

The block is not signed off. The flow has run through placement (run r03 of
the run records), and the clock tree, routing, final stage, views and the
sign-off run have not run yet. Every open item stands with its figure in
``signoff/pending``, and the targets against measured results are in the
README. The views above will be rebuilt from the signed-off database before
they are handed off.
