r30 Release 1.7: the mended RTL laid out anew, landscape and portrait
=====================================================================

Release 1.7 mends two faults of release 1.5's RTL and lays both layouts out
again from the mended sources with the flow of release 1.6: the landscape
macro at the 140 MHz grade's constraints, signed off at 125 and 140 MHz, and
the portrait at 125 MHz. Commits e54b2d7 to 6cbee0e; the release run from a
fresh clone is r31. Figures are at the slow corner unless stated.

The faults
----------

* A frame's summary was decided when the detectors finished the frame, 18
  cells after position 1023, while ``frame_control`` latched the frame's
  error count only when the last pulse's ``demod_last`` beat left the input
  register. A last pulse that ran on past position 1023 with dropped beats
  (each an input error) for about 39 core cycles or more got the previous
  frame's count, and its own went into no summary.
* In the event FIFO, ``write_pointer`` and ``write_index`` were cleared
  asynchronously by the core reset, and the storage, which has no reset, is
  written at ``write_index`` whenever ``write`` is high. ``write`` and the
  data come from the record builder's flops, cleared by the same reset but,
  in the layout, at other times. At the edge after an assertion the write
  select could pass over entries that the event side still reads and sends.

The mend (e54b2d7, then 193bddc): the record builder registers
``frame_control``'s frame count with the error count and, when the detectors
finish a frame that the count has not yet passed, waits with the records gate
open (``summary_wait``). The first form compared a bit that flipped at each
latch; the review (row K1 of *das_frontend design review*) showed that a frame
of out-of-range short pulses could alias it and put every later summary one
frame late, so 193bddc compares whole frame numbers. The FIFO's write pointer
and index lost their asynchronous clear; ``blocked`` clears them at the first
records edge of the reset.

Tests
-----

Each new test fails on the RTL that it was written against:

=====================================  ================================================  ==========================================
test                                   before                                            release RTL (193bddc)
=====================================  ================================================  ==========================================
``long_last_pulse`` (bench-cases)      257a720: frame 0 summary reports 0 input          BENCH PASS
                                       errors, expected 40
``short_frame`` (bench-cases)          e54b2d7: assertion ``done_once_per_frame``;       BENCH PASS
                                       without the stop, frame 0 summary reports 40
                                       errors, expected 0; 257a720: frame 2 reports 0,
                                       expected 40 (the first fault)
``fifo-reset-bench``                   257a720's FIFO: 748 of 1,530 trials fail (400     BENCH PASS, 1,530 trials, at most 2 words
                                       read and 348 unread entries changed at the        read after the assertion
                                       write edge, 69 wrong words read)
the twelve runs and the second bench   pass                                              pass
=====================================  ================================================  ==========================================

In ``long_last_pulse`` each part was also run alone on 257a720: 38 beats past
position 1023 are counted and 39 are not, and a gap of 29 cycles before 10
beats is counted and one of 30 is not (in the case's timing). A build with the
records gate not held open during the wait fails it too (frame 13 loses a
record, and the idle end leaves the stream incomplete). The FIFO bench fails
on a FIFO whose blocked branch no longer clears the index, but it passes with
``write_code``'s asynchronous clear removed as well, since its write clock
never stops; that clear rests on the reset length derivation, not on this
bench.

First layouts and the ECO step
------------------------------

The first layouts were of e54b2d7's RTL (89,944 cells from synthesis). The
portrait closed at +1.049 ns in the final stage. The landscape read -0.030 ns
at global route, which the route stage leaves unrepaired (up to 0.1 ns, since
extraction mostly reads better), and -0.051 ns extracted at 7.142 ns, on one
endpoint::

    u_band[0].u_filter.u_sram_odd.u_macro/A_DOUT[6] (RM_IHPSG13_1P_512x64_c2_bm_bist)  7.726
    rebuffer4022/X (sg13g2_buf_1)   0.075 pF  slew 0.476  0.432  8.158
    ... five gates of the read select ...                        8.825
    u_band[0].u_filter.capture_q[6]$_DFF_P_/D            slack  -0.051

The even macro's bit 6 took the same route through another size-1 rebuffer.
The final stage now has an ECO step on the extracted layout (503c2e9): each
size-1 buffer or inverter with a stage over 0.20 ns on a path within 0.10 ns
of a miss goes to size 4, and only its nets are routed again. With a margin
of 0 it took the odd macro's buffer alone (+0.009 ns); with 0.10 ns both, and
the layout closed at +0.125 ns. The portrait's final DEF did not change.

The release RTL (193bddc) synthesizes to 89,967 cells. Its landscape layout
then read +0.318 ns in the final stage with no setup ECO, but sign-off's
electrical check failed::

    FAIL  electrical   17 of 19 items passed
      fail slew/func/slow_1p08V_125C: 9 pins over; worst
      u_broadband.capture_odd_q[5]$_DFF_P_/RESET_B 2.636 ns (at most 2.507)

The broadband capture flops have no reset, so their reset pins are tied high.
Repair had buffered that tie net, from one ``sg13g2_tiehi``, into a chain of
15 buffers and inverters, and the last, ``rebuffer510`` (``sg13g2_buf_1``),
drove 0.376 pF, over the library's 0.30 pF for it. The router's timer carries
no slew on a constant net, so no repair saw it. The ECO step now also takes a
weak cell whose net exceeds 0.30 pF to size 4 (d95b6f7): on the landscape it
took ``rebuffer510``, and the electrical check passed (19 of 19). The largest
such load on the portrait is 0.278 pF, on a cell of the same kind, and the
portrait's layout did not change.

Release layouts
---------------

Worst ``core_clk`` setup and hold with the stages' own figures. The landscape
is built and judged at 7.142 ns, the portrait at 8.0 ns.

========================  ==================  ==================  ==================  ==================
stage                     landscape r26       landscape r30       portrait r28        portrait r30
========================  ==================  ==================  ==================  ==================
placement                 +0.170              +0.305              +1.029              +1.074
clock tree, repaired      not recorded        +0.109              +0.719              +0.954
global route              +0.218              +0.227              +0.812              +1.043
final, extracted          +0.237              +0.318              +0.873              +1.140
final, hold fast / slow   not recorded        +0.082 / +0.277     +0.072 / +0.295     +0.067 / +0.265
global route, over 100%   0.8%                1.0%                0.3%                0.2%
========================  ==================  ==================  ==================  ==================

The clock trim added 10 and then 1 pad buffers on the landscape's taps and 4
on the portrait's, and no delay buffer on a macro branch. No router or
antenna violation remained on either layout.

Sign-off
--------

``signoff run --record`` of each configuration in the working tree on the
release layouts (landscape: the 125 MHz configuration at ``-j 10`` inside
``make signoff``, then the 140 MHz one; portrait at ``-j 12`` on its own),
with the committed views equal to the built ones (``rebuilt``). Each gave
SIGNOFF PASS, 30 checks, with frozen, levels, faults and record not
applicable (record writes the figures to ``runs/signoff.csv``). A first
portrait run was stopped by the machine's memory limit while a local CI run
went on beside it, and was run again alone.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (slow unless stated)
     - landscape, 125 MHz
     - landscape, 140 MHz
     - portrait, 125 MHz
   * - setup, func and shift
     - +1.122 and +3.201
     - +0.264 and +3.201
     - +1.099 and +3.330
   * - hold, fast and slow
     - +0.061 and +0.284
     - +0.061 and +0.284
     - +0.045 and +0.292
   * - register skew
     - 0.283
     - 0.283
     - 0.237
   * - mean ``core_clk`` insertion, slow and fast
     - 2.269 and 0.990
     - 2.269 and 0.990
     - 2.271 and 0.986
   * - mean ``event_clk`` insertion
     - 1.256
     - 1.256
     - 1.278
   * - clock slew (worst) and port skew
     - 83.0 ps and 0.188
     - 83.0 ps and 0.188
     - 81.7 ps and 0.108
   * - standard cells, sign-off's workload
     - 129.35 mW
     - 144.83 mW
     - 128.53 mW
   * - whole block, of which macros and clock
     - 174.84, 45.49 and 35.73 mW
     - 195.79, 50.95 and 40.00 mW
     - 174.02, 45.49 and 35.85 mW
   * - IR drop
     - 0.122% (1.47 mV)
     - 0.137% (1.65 mV)
     - 0.160% (1.92 mV)
   * - placed cells, cell area
     - 108,347, 1.934 mm2
     - the same
     - 107,379, 1.928 mm2
   * - drc, lvs, equiv, gatesim
     - 3/3, 10/10, 6/6, 24/24
     - the same checks, all pass
     - 3/3, 10/10, 6/6, 24/24
   * - mutants, both benches and main bench alone
     - 30 of 30 and 19 of 20; 28 of 30 and 17 of 20
     - the same
     - the same

Against release 1.5 (run r26) the landscape's 125 MHz setup rose from
+1.060 to +1.122 ns and its 140 MHz setup from +0.202 to +0.264 ns, hold
fell from +0.075 to +0.061 ns, and the register skew rose from 0.224 to
0.283 ns, 17 ps under the target, with the same tree scripts. Standard-cell
power of the workload rose by 0.20 mW at 125 MHz.

Own checks
----------

Landscape (``make checks sram-hold view-readback bench-cases
fifo-reset-bench checks-140`` and the floorplan check, on the release
layout):

============================  ===========================================================================
check                         result
============================  ===========================================================================
floorplan check               0 failed; 70 groups (42 grid, 12 channel, 4 gap, 12 branch), reach 262 um
                              ``core_clk``, 209 um ``event_clk``
scan shift                    PASS, 16 chains, 15 of 1,120 flops on ``core_clk`` and one of 131 on
                              ``event_clk``, 1,184 shifts
four-state                    PASS
idle power, 125 MHz           PASS, typical 2.029 of 107.063 mW (1.89%), slow 1.683 of 86.155 mW (1.95%)
idle power, 140 MHz           PASS, typical 2.231 of 107.367 mW (2.08%, ceiling 111.680 mW), slow 1.842 of
                              86.398 mW (2.13%), with the 1,400-cycle case at 7.142 ns
clock report, 8.0 ns          PASS, slow leads 1.354 to 1.656 ns (window 0.78 to 2.84), slowest read
                              8.043 ns, ``A_CLK`` slew 0.048 ns, registers mean 2.327 ns skew 0.254 ns;
                              fast leads 0.559 to 0.686 ns; 483 hold cells, 70 spare delay cells apart
clock report, 7.142 ns        PASS, the same leads against the window of 1.32 to 2.90 ns, slowest read
                              8.043 ns against 8.15 ns
TopMetal2                     PASS, nothing in the DEF or the GDS
SRAM input hold               PASS, fast ``A_DIN`` +0.2935 ns, slow ``A_DIN`` +0.7274 ns
view read-back                PASS at 125 and at 140 MHz, largest difference 3.4 ps in each
bench-cases                   ``long_last_pulse`` and ``short_frame``: BENCH PASS
FIFO reset bench              BENCH PASS, 1,530 trials, at most 2 words read after the assertion
============================  ===========================================================================

Portrait (``make FLOORPLAN=portrait checks sram-hold view-readback`` and the
floorplan check, on the release layout):

============================  ===========================================================================
check                         result
============================  ===========================================================================
floorplan check               0 failed of the portrait's targets; 72 groups (48 grid, 12 channel, 12
                              branch), reach 268 um ``core_clk``, 114 um ``event_clk``
scan shift                    PASS, 16 chains, 13 of 1,120 and 2 of 1,121 flops on ``core_clk`` and one of
                              133 on ``event_clk``, 1,185 shifts
four-state                    PASS
idle power                    PASS, typical 2.173 of 106.166 mW (2.05%), slow 1.797 of 85.428 mW (2.10%);
                              the idle ceiling of 2.226 mW keeps 53 uW
clock report, 8.0 ns          PASS, slow leads 1.360 to 1.540 ns, slowest read 8.114 ns, ``A_CLK`` slew
                              0.048 ns, registers mean 2.328 ns skew 0.235 ns; fast leads 0.544 to
                              0.656 ns; 585 hold cells, 72 spare delay cells apart
TopMetal2                     PASS, nothing in the DEF or the GDS
SRAM input hold               PASS, fast ``A_DIN`` +0.2775 ns, slow ``A_DIN`` +0.7466 ns
view read-back                PASS, largest difference 2.3 ps
============================  ===========================================================================

The portrait's ``event_clk`` chain holds 133 flops where release 1.6's held
131: the placement of this netlist put one more spare group on the event
branch (three against two). The floorplan check's spare rules pass.

Extra DRC rules
---------------

The kit's extra rules ran on each release GDS in a run of its own, with a
copy of the configuration whose ``extra_rules`` is true, ``signoff run
--only drc -j 4``. Landscape (GDS sha256 ``a9a58313...``, the layout of
d95b6f7): 862 KLayout rules, no marker, 6,065 s, beside the other runs of
this record::

    PASS  drc          3 of 3 items passed, 6065 s

Portrait (GDS sha256 ``99613d7b...``), in the same way, beside the release
run r31: 862 KLayout rules, no marker, 4,196 s::

    PASS  drc          3 of 3 items passed, 4196 s

Checks seen to fail
-------------------

* ``long_last_pulse``, ``short_frame`` and the FIFO's reset bench, on the
  RTL before each mend (section Tests).
* The final stage's ECO step was seen to act: two read buffers on e54b2d7's
  layout, one buffer on a tied reset net on the release landscape; on a
  layout with no such cell it changes nothing (the portrait's DEF of
  e54b2d7's RTL was byte for byte the same with and without the step).
* Sign-off's electrical check failed on the release landscape before the
  load rule of the ECO step (above).

What failed or was not checked
------------------------------

* The first landscape layout of the mend missed setup at 140 MHz by
  0.051 ns before the ECO step; the release landscape failed sign-off's
  electrical check once, before the load rule.
* A first portrait sign-off run was stopped by the machine's memory limit
  and was run again alone; the first ``make signoff`` was stopped after the
  landscape's sign-off, and its own checks were run again by hand, so the
  three configurations were not signed off in one ``make signoff``. The
  fresh clone's run r31 does that.
* The FIFO bench models no metastability and no stopped write clock, so it
  would not catch a lost asynchronous clear of ``write_code``; the bound of
  three words after a core reset's assertion is derived, and the bench saw
  two.
* Row K2 (a last pulse that stops past position 1023 without its last beat
  keeps the records gate open) is stated and has no test.
* The landscape's register skew rose to 0.283 ns, 17 ps under the target, and
  its hold to +0.061 ns; the portrait's fast hold is +0.045 ns. No change
  was made for them.
