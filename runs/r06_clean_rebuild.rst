r06 Rebuild of commit 6b144f3 on a fresh clone
==============================================

We cloned commit 6b144f3 into a new folder, ran ``make ci`` there and then
``make signoff`` in the same clone. The clone started with no build folder, so
the CI run built synthesis and every layout stage from nothing. ``make
signoff`` found each stage's content stamp unchanged and reused the CI run's
database, DEF, GDS and netlists. It did not rebuild them. The record of a
sign-off from an empty build folder is therefore a later run (r08).

=========================  ==================  ========================================
step                       time (UTC, Dec 25)  what ran
=========================  ==================  ========================================
``make ci``, model, bench  22:47 to 22:50      model checks, bench, coverage, mutants
synthesis                  22:50               89,742 cells
floorplan to final         22:50 to 22:56      layout, 2 threads, GDS merged
rest of ``make ci``        22:56 to 23:14      early, layout sign-off, equivalence, own
                                               checks, all 12 steps passed
``make signoff``, stages   23:15               every stamp unchanged, nothing rebuilt
sign-off, whole run        23:15:44 to 23:32   ``-j 14``
own checks                 23:32 to 23:43      floorplan, scan shift, four-state, idle
                                               power, clock report, TopMetal2, SRAM hold
=========================  ==================  ========================================

The DEF and the routed netlist of the clone were byte-identical to those of
the main build folder that r05 signed (``cmp`` on ``6_final.def`` and
``6_final.v``). Sign-off ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=89742 die_area_um2=6.3466e+06 ... setup_slack_ns=0.35588 hold_slack_ns=0.060665 ...
    SIGNOFF PASS das_frontend: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check compared every figure with ``runs/signoff.csv`` and found
them within its bounds, so the figures equal those of r05. The lock check
printed N/A, because the clone's folder has no locked limits beside it to
compare with. Every own check printed PASS with the figures of r05.

Not covered by this run: a ``make signoff`` that builds its own layout from
an empty build folder, the lock comparison, and the kit's extra DRC rules.
