Runs
====

One row for each run that decided something. Slack figures are at the slow
corner in the func mode, from the stage's own report; placement figures use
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
