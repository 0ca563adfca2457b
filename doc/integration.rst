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
that ``make signoff`` checks. A view counts as handed off only when that run
passes. Until then the views come from the best routed database and carry the
same status as the block.

=============================  ===============================================  ===============  ==============
view                           file                                             target           state
=============================  ===============================================  ===============  ==============
GDS                            ``build/das_frontend/6_final.gds``               ``make final``   not yet built
netlist                        ``build/das_frontend/6_final.v``                 ``make final``   not yet built
LEF                            ``build/das_frontend/views/das_frontend.lef``    ``make views``   not yet built
Liberty, slow (1.08 V, 125 C)  ``build/das_frontend/views/``                    ``make views``   not yet built
Liberty, fast (1.32 V, -40 C)  ``build/das_frontend/views/``                    ``make views``   not yet built
SPEF                           ``build/das_frontend/views/``                    ``make views``   not yet built
SDC, ``func`` and ``shift``    ``build/das_frontend/views/``                    ``make views``   not yet built
=============================  ===============================================  ===============  ==============

The final stage merges the kit's standard-cell and SRAM layouts into the GDS
and puts every port shape on the pin datatype, so that the chip's router and
LVS see it. The netlist leaves out the filler cells. The fast Liberty rests
on the kit's SRAM model at -55 C. The views stage has no script yet, and
``make views`` stops with "not yet". Its file names other than the LEF are
not fixed.

The source constraints (``constraints/func.sdc`` and ``constraints/shift.sdc``)
source a Tcl file of the sign-off installation to find the mean clock arrival.
The chip should therefore read the written SDC and not the sources. The
timing views are written without the input driver, because the chip adds its
own.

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
