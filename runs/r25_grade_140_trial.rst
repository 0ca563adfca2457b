r25 What 7.142 ns asks: the baseline timed at 140 MHz, and a trial layout
=========================================================================

The 140 MHz grade runs ``core_clk`` at 7.142 ns on the same outline, pins
and netlist. We timed the 125 MHz baseline's routed layout (run r24, commit
c463d63, ``6_final.def`` sha256 ``d77941f5...``) at 7.142 ns, class by
class, laid the same synthesized netlist out once more with the flow at the
140 MHz SDC (``make final GRADE=140``, build folder
``build/das_frontend_140``), and measured power at 140 MHz with the
1,400-cycle case. Nothing here is a release, and the flow, RTL and clock
scripts are unchanged.

Sign-off at 7.142 ns on the baseline
------------------------------------

``signoff run signoff/das_frontend_140.toml --only timing`` with its own
``--out`` failed only its slack item::

    fail setup/func/slow_1p08V_125C: -0.12384 ns (at least 0), u_band[1].u_filter.u_sram_even.u_macro/A_DOUT[17] to u_band[1].u_filter.capture_q[17]$_DFF_P_/D; 23 of 34596 endpoints miss, by 0.9865 ns in all

Hold was +0.099 ns at the fast corner, the shift mode +2.574 ns, register
skew 0.229 ns and mean insertion 2.264 ns, as at 125 MHz. The sdc check
passed 21 of 21 items (``max_delays_ns`` 15.142, the 7.142 ns bounds and the
FIFO word's 8.0 ns), so the 32 scan ports keep their 2.0 ns func budget
(finding G5). ``make early-140`` passed on the baseline's placement (lock,
exceptions, constrained, sdc).

By path class
-------------

``make timing-classes`` (``checks/timing_classes.tcl``, one corner a
session, propagated clocks, sign-off's own SPEF of that run) puts each
endpoint in the class of its worst path. Its totals equal sign-off's: 23
failing endpoints, -0.124 ns, TNS -0.987 ns. At 8.0 ns the same report gives
+0.734 ns (+0.782 ns on the flow's SPEF, the final stage's own figure), with
the reads the worst class.

=============================  ========  ====================  ======  ================
class (slow setup, fast hold)  failing   worst                 TNS     worst hold, fast
=============================  ========  ====================  ======  ================
SRAM read band0                9 of 64   -0.112                -0.528
SRAM read band1                2 of 64   -0.124                -0.201
SRAM read band2                0         +0.040                0
SRAM read band3                10 of 64  -0.063                -0.231
SRAM read band4                2 of 64   -0.017                -0.026
SRAM read broadband            0         +0.037                0       +1.763
SRAM inputs (880)              0         +1.499                0       +0.204
band filters, registers        0         +0.021 (band 2)       0       +0.113 (band 2)
band detectors                 0         +0.242                0       +0.139
broadband unit                 0         +0.215                0       +0.118
control, input, FIFO, records  0         +0.825                0       +0.151
clock gating (20)              0         +3.299                0       +0.496
ports                          0         +1.065 (demod_valid)  0       +0.292
crossings (max delay)          0         +4.109                0       no hold check
reset recovery                 0         +1.359                0       +0.372
scan                           0         +2.228                0       +0.099
=============================  ========  ====================  ======  ================

No class fails hold at either corner, and at the fast corner no class fails
setup. The ten worst setup paths are all reads, of bands 1, 0 and 3, with one
shape: the macro's clock to output takes 6.75 to 6.77 ns at the slow corner
with the late derate, 95% of the period, and three cells follow it in
0.68 to 0.83 ns (a ``sg13g2_buf_1`` rebuffer on ``A_DOUT``, then the
two-level even/odd select, ``nor2b_1`` and ``a21o_2`` or ``a22oi_1`` and
``inv_1``), with 0.01 ns of wire. The worst::

    u_band[1].u_filter.u_sram_even.u_macro/A_DOUT[17]  macro         6.764  8.041
    rebuffer3835/X                                     sg13g2_buf_1  0.251  8.292
    _106214_/Y                                         sg13g2_nand2_2 0.170 8.467
    _123998_/Y                                         sg13g2_o21ai_1 0.262 8.731
    u_band[1].u_filter.capture_q[17]/D   setup 0.460, clock 1.277 at the macro, 2.178 at the flop

Each pair's macro clock (mean late arrival at its two macros) and its lead
over its own unit's registers, at the slow corner. Untrimmed is the routed
layout before the final stage's trim (``5_route.odb``, flow extraction);
trimmed is the signed-off layout on sign-off's SPEF:

=========  ===============  ==============  ===========  ==============  ===========
pair       macro, trimmed   lead, trimmed   macro,       lead,           read slack,
                                            untrimmed    untrimmed       7.142 ns
=========  ===============  ==============  ===========  ==============  ===========
band0      1.325            1.070           1.149        1.167           -0.112
band1      1.279            1.112           1.220        1.100           -0.124
band2      1.239            1.146           1.151        1.129           +0.040
band3      1.264            1.097           1.129        1.157           -0.063
band4      1.258            1.131           1.180        1.144           -0.017
broadband  1.299            1.100           1.210        1.133           +0.037
=========  ===============  ==============  ===========  ==============  ===========

At the fast corner the leads are 0.45 to 0.48 ns trimmed and 0.46 to
0.49 ns untrimmed. The trim slowed band 0 and band 3 by one ``sg13g2_buf_1``
each toward the 1.10 ns goal, and the clock tree stage had already put
``sg13g2_buf_1`` delay buffers at the start of four branches.

The trial layout at the 140 MHz SDC
-----------------------------------

``make final GRADE=140`` laid out the same netlist (byte for byte the
baseline's) with ``CORE_PERIOD_NS=7.142``, from the floorplan on, with every
script and setting unchanged, in 9.3 minutes at two threads. The stages'
own worst core_clk setup at the slow corner:

============================  =====================  =====================
stage                         baseline at 8.0 ns     trial at 7.142 ns
============================  =====================  =====================
placement (estimate)          +0.827                 +0.240
global route                  +0.759                 +0.186
final, extracted              +0.782                 +0.162
sign-off, 7.142 ns            -0.124 (23 endpoints)  +0.111
============================  =====================  =====================

At global route the trial stands 0.31 ns above the baseline's own margin
moved to 7.142 ns (0.759 - 0.858 = -0.099 ns), so placement and repair aimed
at the shorter period recover about 0.3 ns. Global routing had no overflow.
The trial went on to detailed routing and the final stage (0 router
violations), and ``signoff run signoff/das_frontend_140.toml -D
build=build/das_frontend_140 --only timing`` passed every item: setup
+0.111 ns, hold +0.072 ns at the fast corner, register skew 0.246 ns and
mean insertion 2.266 ns. On sign-off's SPEF the trial's reads are +0.110 to
+0.289 ns and its band filters +0.440 to +0.643 ns, against +0.021 to
+0.263 ns on the baseline. The repair sized the read select and the filters'
adder paths for the shorter period, with the leads of 1.08 to 1.12 ns that
the trim keeps (untrimmed 1.08 to 1.20 ns). The design area is 3,739,186
um2 against 3,733,278 um2 (63%), and the DEF holds 1,233 hold cells' names
against 1,208. The trial's clock report, power, decks and own checks were
not run; it is a measurement, not a layout to keep.

Power at 140 MHz
----------------

``make idle-power-140`` (full load from ``sustained_1400`` and idle from
``idle``, both at 7.142 ns, gate-level activity over each run's window, one
corner a session) and ``make idle-power`` at 8.0 ns on the baseline's
routed layout, in mW of standard cells. Free-running is the power of the
ungated ``core_clk`` and ``event_clk`` branches (their buffers whole, and
the clock pins of the gates and registers that they reach: 113 buffers, 19
gates and 251 registers on ``core_clk``, 34 buffers, 1 gate and 59
registers on ``event_clk``):

==================  ========  ========  ========  =====  =============  =============
run                 period    corner    full      idle   idle share     free-running,
                                                                        full load
==================  ========  ========  ========  =====  =============  =============
sustained           8.0       typical   107.441   2.173  2.02%          2.141
sustained           8.0       slow      86.463    1.797  2.08%          1.685
sustained_1400      7.142     typical   107.758   2.387  2.22%          2.354
sustained_1400      7.142     slow      86.717    1.966  2.27%          1.853
==================  ========  ========  ========  =====  =============  =============

Both grades pass the check at both corners. The 140 MHz bound is 111.44 mW
plus 12% of the layout's own free-running power at 125 MHz (2.141 mW),
111.697 mW, and full load is 107.758 mW, 3.94 mW under it (finding G4). Of
the 0.317 mW rise, 0.213 mW is the 12% on ``core_clk``'s free-running
branches; the rest comes with the case's longer gaps. The locked sustained
case at 7.142 ns (1,250 cycles, 112 kHz) gives 120.30 mW on this check at
the typical corner. Sign-off's own workload figure at 125 MHz is 129.68 mW
of standard cells (run r24), so the 140 MHz configuration's goal of
149.6 mW leaves about 4.3 mW at 8/7.142 scaling (145.25 mW); that configuration's power
check was not run here. The power tool takes the free-running clocks'
activity from the SDC's period, so the power sessions read the grade's
period as well.

On this layout the 125 MHz figures are 107.441 / 2.173 mW against release
1.4's 105.712 / 1.917 mW (run r22), within the ceilings of 111.44 /
2.226 mW with 53 uW left for idle. The tree builder used 147 free-running
buffers against 107, which accounts for the idle rise.

Causes and proposed fixes
-------------------------

Every fix keeps the stage counts, drain counts and the cycles that the
interface fixes (finding G2), and no RTL change is proposed.

* SRAM reads (the only failing class on the baseline). Cause: the macro's
  clock to output and a slow three-cell select behind a ``sg13g2_buf_1``
  rebuffer, with the trim pulling the lead back to 1.10 ns. The trial shows
  that placement and repair at 7.142 ns already close them with the present
  lead (+0.11 ns). Proposed for release 1.5: lay out at the 140 MHz SDC
  (the 125 MHz grade then has about 0.97 ns), and raise the lead toward the
  plan's 1.45 ns mostly from the macro branches: stop the early branches'
  ``sg13g2_buf_1`` delay buffers and the trim slowing them (removing every
  delay and trim buffer in a scratch session, on estimated clock wires, gave
  read slack of -0.030 to +0.212 ns on the baseline's placement, with the
  SRAM input setup at +1.37 ns or more), aim the trim at the new lead, and
  let band 0's channel tap be up to 0.05 ns later (registers span 2.297 to
  2.537 ns, within 0.30 ns). One lead window for both grades, derived for
  7.142 ns at both corners, replaces 0.80 to 1.15 ns (finding G3).
* Band filter registers (band 2 +0.021 ns on the baseline). Cause: 35 to 40
  cells of multiply-accumulate in one stage. Not failing; the trial's repair
  took them to +0.44 ns and more. Proposed: placement and sizing at the
  140 MHz SDC alone; retiming within the stage only if a release 1.5 report
  shows logic depth as the cause.
* Detectors, broadband unit, control, input, FIFO, records, clock gating,
  ports, crossings, reset recovery, scan and every hold class: no failure,
  at least +0.21 ns of setup on the baseline. No fix needed beyond the
  layout at the 140 MHz SDC; the 7.142 ns crossing bounds leave more than
  4.1 ns.

What was not run
----------------

The scratch edits on the clock branches were made in a session on estimated
clock wires and never placed or routed. The trial's hold cells under the
macro inputs were not recounted against the 1,000 limit, and the clock
report's lead window was not applied to it. The timing reports time one
corner a session; the fast-corner leads use the late arrival, as the clock
report does. The tables above come from ``make timing-classes`` on the
baseline (sign-off's SPEF of the 140 MHz timing run) and on the trial
(sign-off's SPEF of the trial's timing run).
