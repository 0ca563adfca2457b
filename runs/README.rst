Runs
====

One row for each run that decided something. Slack figures are at the slow
corner in the func mode, hold at the fast corner, from sign-off for the routed
runs from r05 on and from the stage's own report before; placement figures use
estimated parasitics and the planned 1.0 ns early SRAM clock as pin latency.
Cell area excludes the macros. A dash means that the stage did not measure the
figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS core / event (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (mm2)
   * - `r01 <r01_trial_synthesis.rst>`_
     - 8317cd8
     - synthesis, BANDS = 4
     - -1.28 / -
     - -269.9
     - -
     - -
     - -
     - 1.220
   * - `r02 <r02_first_placement.rst>`_
     - 7687bbf (RTL 0ae2b2a)
     - placement, BANDS = 5
     - -0.451 / +1.853
     - -1.032
     - -
     - 3.2% of the die over 100%
     - -
     - 1.790
   * - `r03 <r03_band_bus_register.rst>`_
     - 7687bbf (RTL ebb24c2)
     - placement, BANDS = 5
     - +0.600 / +1.719
     - 0.000
     - -
     - 26,446 tracks, 2.8% of the die over 100%
     - -
     - 1.790
   * - `r04 <r04_first_route.rst>`_
     - 9512422 (RTL b2eebe1)
     - routed, GDS, whole sign-off
     - +0.286 / sign-off slack PASS
     - 0.000
     - +0.036
     - 0
     - 0
     - 1.875
   * - `r05 <r05_closure.rst>`_
     - e2cb219 (RTL ebb24c2, frozen)
     - routed, GDS, whole sign-off: SIGNOFF PASS
     - +0.356 / +2.448
     - 0.000
     - +0.061
     - 0
     - 0
     - 1.930
   * - `r06 <r06_clean_rebuild.rst>`_
     - 6b144f3 (fresh clone)
     - ``make ci``, then ``make signoff`` on its build folder: SIGNOFF PASS
     - +0.356 / +2.448
     - 0.000
     - +0.061
     - 0
     - 0
     - 1.930
   * - `r07 <r07_pins_and_closure.rst>`_
     - 05a90bc, benches b45b147
     - pins inside the outline, renewed limits, views: SIGNOFF PASS
     - +0.247 / +2.792
     - 0.000
     - +0.062
     - 0
     - 0
     - 1.924
   * - `r08 <r08_signoff_from_empty.rst>`_
     - ad85b45 (fresh clone, empty build folder)
     - ``make signoff`` from nothing: SIGNOFF PASS, own checks PASS
     - +0.247 / +2.792
     - 0.000
     - +0.062
     - 0
     - 0
     - 1.924
   * - `r09 <r09_release_1_0.rst>`_
     - 0fedb8c (fresh clone, empty build folder)
     - release 1.0: ``make signoff`` and ``--release``, both SIGNOFF PASS
     - +0.247 / +2.792
     - 0.000
     - +0.062
     - 0
     - 0
     - 1.924
   * - `r10 <r10_eco_release_1_1.rst>`_
     - 24b11fe (release 1.1 ECO on release 1.0's layout)
     - ECO routed: SIGNOFF PASS of the ECO configuration, own checks PASS
     - +0.246 / +2.792
     - 0.000
     - +0.062
     - 0
     - 0
     - 1.927
   * - `r11 <r11_release_1_1.rst>`_
     - 29fe54f (fresh clone, empty build folder)
     - release 1.1: ``make signoff`` (both releases) and ``--release`` of the ECO, all SIGNOFF PASS
     - +0.246 / +2.792
     - 0.000
     - +0.062
     - 0
     - 0
     - 1.927
   * - `r12 <r12_baseline_1_1.rst>`_
     - a45cfa7 (release 1.1's layout)
     - baseline of release 1.1's clock tree, hold cells and power by group
     - +0.246 / +2.792
     - 0.000
     - +0.062
     - 0
     - 0
     - 1.927
   * - `r13 <r13_clock_tree_trials.rst>`_
     - trials x1 to x15 before 75c423b
     - clock tree trials: trunks, taps, pads and the trim on the extracted layout
     - x7 +0.330 / -, x13 +0.717 / -
     - 0.000
     - x7 +0.039, x13 +0.091
     - 0
     - 0
     - -
   * - `r14 <r14_release_1_2_layout.rst>`_
     - 0c236b6 (flow b9e2ff2)
     - release 1.2's layout: SIGNOFF PASS with ``--record``, own checks PASS, the extra DRC rules
     - +0.626 / +2.763
     - 0.000
     - +0.100
     - 0
     - 0
     - 1.911
   * - `r15 <r15_release_1_2.rst>`_
     - cc48acb (fresh clone, empty build folder)
     - release 1.2: ``make signoff`` and ``--release``, both SIGNOFF PASS
     - +0.626 / +2.763
     - 0.000
     - +0.100
     - 0
     - 0
     - 1.911
   * - `r16 <r16_bench_mutant_draws.rst>`_
     - 4418db9 (bench and cases 8c65ab0)
     - release 1.2.1's bench, no layout: the main bench alone catches 28 and 17, 22 and 18, 28 and 19, 27 and 16 mutants of 30 and 20 in the default and seed 2, 3 and 4 draws
     - -
     - -
     - -
     - -
     - -
     - -
   * - `r17 <r17_release_1_2_1.rst>`_
     - 4418db9 (fresh clone, empty build folder)
     - release 1.2.1: ``make signoff`` and ``--release``, both SIGNOFF PASS; DEF and netlists byte for byte r14's
     - +0.626 / +2.763
     - 0.000
     - +0.100
     - 0
     - 0
     - 1.911
   * - `r18 <r18_spare_trial.rst>`_
     - d7784f3 before its two fixes (scratch build)
     - release 1.3 trial: structure, equiv, rtl, crossings, constrained, electrical, clocks, placement and ``--early`` on a layout with spare cells, all PASS with no new entry
     - -
     - -
     - -
     - 0
     - -
     - 1.941
   * - `r19 <r19_release_1_3_layout.rst>`_
     - ca6b888
     - release 1.3's layout: SIGNOFF PASS with ``--record``, own checks PASS, the extra DRC rules
     - +0.614 / +2.768 (event: final stage)
     - 0.000
     - +0.084
     - 0
     - 0
     - 1.925
   * - `r20 <r20_release_1_3.rst>`_
     - 7653ff1, and e79aba6 before it (fresh clones, empty build folders)
     - release 1.3: ``make signoff`` and ``--release``, both SIGNOFF PASS on both commits; DEF and netlists byte for byte r19's; release 1.2.1 rebuilt byte for byte; CI of e79aba6 failed the paired proof, mended in 7653ff1
     - +0.614 / +2.768
     - 0.000
     - +0.084
     - 0
     - 0
     - 1.925
   * - `r21 <r21_metal_fix_trial.rst>`_
     - 9911e5d (scratch build)
     - release 1.4 trial: the spare table connected on a copy of release 1.3's routed database; frozen, structure, equiv and rtl PASS with no new entry; ``layers`` learnt on Metal5; the paired proof with the table, and seen undecided on a swapped table
     - +0.701 / +2.768 (stage's own report)
     - -
     - +0.078 (stage's own report)
     - 0
     - 0
     - 1.925
   * - `r22 <r22_release_1_4_fix.rst>`_
     - 5005cff (layout of 9911e5d's stage and table)
     - release 1.4's metal fix: SIGNOFF PASS with ``--record``, frozen 11 of 11 with 0 cells added, removed, resized or moved and 55 nets rerouted, own checks PASS, mutant draws of seeds 2 to 4
     - +0.614 / +2.768 (event: stage's report)
     - 0.000
     - +0.084
     - 0
     - 0
     - 1.925
   * - `r23 <r23_release_1_4.rst>`_
     - e2ab50c (fresh clone, empty build folder)
     - release 1.4: ``make signoff`` SIGNOFF PASS of both configurations with every own check, and ``--release`` of the fix's; release 1.3's DEF and netlists byte for byte r19's, release 1.4's r22's; local CI 26 steps
     - +0.614 / +2.768
     - 0.000
     - +0.084
     - 0
     - 0
     - 1.925
   * - `r24 <r24_baseline_1_5.rst>`_
     - 3220618 (fresh clone, empty build folder); figures recorded at d8634ab
     - release 1.4's function folded into the sources; the 125 MHz baseline layout: ``make signoff`` SIGNOFF PASS with every own check; mutant draws of the folded design
     - +0.734 / +2.755 (event: stage's report)
     - 0.000
     - +0.099
     - 0
     - 0
     - 1.932
   * - `r25 <r25_grade_140_trial.rst>`_
     - 3220618 (baseline of r24, and a trial build folder)
     - the baseline timed at 7.142 ns by path class, a trial layout of the same netlist at the 140 MHz SDC, power at 140 MHz
     - -0.124 on the baseline, +0.111 on the trial / +2.811 (trial, stage's report)
     - -0.987 on the baseline, 0.000 on the trial
     - +0.099 / +0.072
     - 0
     - 0
     - 1.932 / 1.938
   * - `r26 <r26_release_1_5_layout.rst>`_
     - e7fb0bb (layout of 73138ed)
     - release 1.5's layout at the 140 MHz grade's period: SIGNOFF PASS of both configurations with ``--record``, own checks of both grades PASS, timing classes against sign-off, the extra DRC rules
     - +1.060 at 8.0 ns, +0.202 at 7.142 ns / +2.789 (event: stage's report, 7.142 ns)
     - 0.000
     - +0.075
     - 0
     - 0
     - 1.933
   * - `r27 <r27_release_1_5.rst>`_
     - 27d9a4d (fresh clone, empty build folder)
     - release 1.5: ``make signoff SIGNOFF_FLAGS=--release``, SIGNOFF PASS of both configurations at the release bars (31 checks each) with every own check of both grades; DEF and netlists byte for byte r26's
     - +1.060 at 8.0 ns, +0.202 at 7.142 ns / +2.789 (event: stage's report, 7.142 ns)
     - 0.000
     - +0.075
     - 0
     - 0
     - 1.933
   * - `r28 <r28_portrait_layout.rst>`_
     - c13476d (layout of 0be4a74)
     - release 1.6's portrait layout of the same netlist at 125 MHz, after a first layout that did not close and one that failed the wells deck and idle power: SIGNOFF PASS with ``--record`` (30 checks), own checks PASS, timing classes against sign-off
     - +0.640 / +2.991 (event: placement estimate)
     - 0.000
     - +0.069
     - 0
     - 0
     - 1.928
   * - `r29 <r29_release_1_6.rst>`_
     - 7ff278a (fresh clone, empty build folder)
     - release 1.6: ``make signoff SIGNOFF_FLAGS=--release``, SIGNOFF PASS of all three configurations at the release bars (31 checks each) with every own check of both layouts and grades; the landscape's DEF and netlists byte for byte r26's, the portrait's r28's
     - landscape +1.060 at 8.0 ns, +0.202 at 7.142 ns, portrait +0.640 / landscape +2.789, portrait +2.991 (event: the stages' reports)
     - 0.000
     - landscape +0.075, portrait +0.069
     - 0
     - 0
     - landscape 1.933, portrait 1.928
   * - `r30 <r30_release_1_7_layouts.rst>`_
     - e54b2d7 to e7ebe83 (layouts of d95b6f7)
     - release 1.7: both layouts of the mended RTL, an ECO step in the final stage, SIGNOFF PASS of all three configurations with ``--record`` (30 checks each), every own check, the extra DRC rules on both GDS
     - landscape +1.122 at 8.0 ns, +0.264 at 7.142 ns, portrait +1.099 / landscape +2.866, portrait +2.966 (event: the final stages' reports)
     - 0.000
     - landscape +0.061, portrait +0.045
     - 0
     - 0
     - landscape 1.934, portrait 1.928
   * - `r31 <r31_release_1_7.rst>`_
     - e7ebe83 (two fresh clones, empty build folders)
     - release 1.7: ``make signoff SIGNOFF_FLAGS=--release`` for the landscape and ``make FLOORPLAN=portrait signoff SIGNOFF_FLAGS=--release``, SIGNOFF PASS of all three configurations at the release bars with every own check; both layouts byte for byte r30's
     - landscape +1.122 at 8.0 ns, +0.264 at 7.142 ns, portrait +1.099 / as r30
     - 0.000
     - landscape +0.061, portrait +0.045
     - 0
     - 0
     - landscape 1.934, portrait 1.928
