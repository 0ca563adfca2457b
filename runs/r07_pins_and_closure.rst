r07 Pins inside the outline, and closure on the renewed limits
==============================================================

The views written from the r05 layout showed every signal pin straddling the
die edge: ``place_pin`` takes the pin's centre, which the floorplan put on the
edge, so 0.4 um of each 0.8 um deep shape lay outside the outline, in the
DEF, the GDS and the abstract. A chip team would see pins outside the macro
boundary. The floorplan now puts the centre half a depth inside, and the
floorplan check fails any pin that reaches outside the die. On r05 it failed
every signal pin.

The rerun (layout of babe115) passed the flow but not the floorplan check:
three cells sat in the broadband channel and served no cell of it, because
repair had rewired them and new repair cells join a channel by location. We
added a prune of the channels after each repair round of the clock tree and
routing stages. It counted narrow signal nets only, as at placement, and took
939 cells out of the channels, among them the leaf buffers of channel flops
(clock nets) and the buffers of the flops' tie nets (wide nets). The whole
sign-off then failed 231 clock pins over the 150 ps slew limit and nine
reset-pin slews in the broadband channel. After the clock tree the prune now
keeps a cell while any signal or clock net ties it to the pair, as the
floorplan check counts, and it moved three cells (commit 05a90bc).

===============================  ========  =========  ========  ========
figure                           r05       babe115    r07       limit
===============================  ========  =========  ========  ========
setup, slow                      +0.356    +0.153     +0.247    > 0
hold, fast                       +0.061    +0.062     +0.062    > 0
event_clk setup, slow            +2.448    -          +2.792    > 0
pins outside the die             93        0          0         0
strangers in channels            0         0          0         0
clock pins over 150 ps (typ)     0         231        0         0
pins over the library slew       0         9          0         0
cell area (mm2)                  1.930     1.923      1.924     -
===============================  ========  =========  ========  ========

Slacks are sign-off's, in ns, except for babe115, whose slacks are the flow's
own extracted figures, since its sign-off run was stopped once it had failed.
The first rerun, before any prune, had the three strangers and +0.238 ns of
setup in the flow.

Sign-off
--------

The whole run on the r07 layout with the renewed limits ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  electrical   19 of 19 items passed, 271 s
    PASS  slack        39 of 39 items passed, 283 s
    PASS  clocks       16 of 16 items passed, 468 s
    PASS  ir           2 of 2 items passed, 851 s
    PASS  lvs          10 of 10 items passed, 1172 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... cell_area_um2=1.9244e+06 ... power_mw=183.79 period_ns=8 setup_slack_ns=0.24672 hold_slack_ns=0.061793 ...
    SIGNOFF PASS das_frontend: 31 passed; not applicable: frozen, levels, faults

That run read the benches while their second round of tests was being
written, so its function checks were repeated on commit b45b147 with the
figures recorded (``--record``), as given in the README.

Worst paths
-----------

Sign-off's worst paths, from its timing reports (func mode, slack in ns):

=====================  ======  ===========================================================
group, corner          slack   path and what limits it
=====================  ======  ===========================================================
core_clk setup, slow   +0.247  band 2's even macro ``A_DOUT[18]`` to ``capture_q[18]``:
                               the macro's 6.755 ns clock to output, three cells, and a
                               capture clock only 0.24 ns later than the macro's, since
                               the north pairs' early branch leads by 0.60 ns
event_clk setup, slow  +2.792  ``event_tready`` through the skid buffer's select to
                               ``skid_data[32]``: the 5.0 ns port budget
path delay, slow       +3.071  FIFO ``storage[38][1]`` to ``skid_data[1]``: the 8.0 ns
                               bound on the read multiplexer across the crossing
core_clk hold, fast    +0.062  ``u_band[2].u_filter.end_q[6]`` to the scan input of
                               ``u_band[2].u_detector.line_energy_q[0][6]``: a scan
                               neighbour on a later detector branch, hold repair's margin
event_clk hold, fast   +0.160  ``u_core_reset_event_sync.q`` to
                               ``u_fifo.write_code_seen[6]``: one flop to the next on the
                               same leaf
=====================  ======  ===========================================================

At the slow corner the core_clk hold slack is +0.176 ns and at the fast
corner the setup slack is +3.553 ns. The shift mode's worst setup is the
core reset's bound into band 2 (+1.835 ns), and its hold figures equal those
of func.

Own checks
----------

==================  =========================================================
check               result on r07
==================  =========================================================
floorplan check     every item passes, utilization 62.8%, every pin inside
scan shift          16 chains, 1,108 or 1,109 flops and 123 on the event chain
four-state          no control output unknown after reset
idle power          2.32% typical (2.712 of 116.817 mW), 2.37% slow (2.220 of
                    93.512 mW), limit 15% at each corner
clock report        core_clk skew 0.584 ns slow, SRAM lead 0.810 ns slow and
                    0.350 ns fast, 2,057 hold cells (0.021 mm2)
TopMetal2           nothing drawn, in the DEF and the GDS
SRAM hold           worst A_DIN +0.085 ns (fast), A_ADDR +0.169 ns (fast)
view read-back      64 figures within 39.6 ps, the view never better by
                    more than 0.6 ps
==================  =========================================================

Mutants
-------

The mutant check ran with its default draw and with ``--seed 2`` on the
benches of commit b45b147:

=========  ===========  ===============  =========================================
draw       all (of 30)  control (of 20)  survivors
=========  ===========  ===============  =========================================
default    30           19               95
seed 2     27           18               0, 3, 25, 102, 106
=========  ===========  ===============  =========================================

* 95 and 102: band 2's background and band 3's energy output load without a
  valid cell. No port shows it. The second bench's check of the detector
  inputs binds to the band filter, which the mutant build flattens, so it
  runs only on the RTL (``make internal-bench``, in CI), where a scratch copy
  with the fault failed it.
* 0: a stuck bit that is already 0, equivalent, but the proof stayed
  undecided.
* 3: ``issue_sample`` loading on idle cycles, which nothing reads.
* 25: one LSB of a band 0 product, which turns no decision of the cases.
* 106: a more cautious ``demod_ready``, which stays within the one stall a
  pulse that the bench checks.

Before the new tests the default draw had seven survivors (r05) and the
second draw caught 23 and 17.

The kit's extra DRC rules
-------------------------

They ran on this layout's GDS in a run of their own (``--only drc`` with its
own output folder), with a copy of the configuration in the build folder that
sets ``[decks] extra_rules`` to true. The run took 62 minutes and ended::

    PASS  drc          3 of 3 items passed, 3720 s

Its deck item ran 862 KLayout rules and every part's report held no marker,
against 590 rules in the every-run deck. A first extra run on the r05 layout was
stopped when the pins moved, and one on the babe115 layout when the channel
prune changed, since neither layout is handed off.
