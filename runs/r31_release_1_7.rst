r31 Release 1.7 from fresh clones
=================================

Two fresh clones of commit e7ebe83, each with an empty build folder (a link
to an empty folder outside the clone). In the first::

    make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release

which synthesizes, lays out the landscape layout, writes its views, runs
sign-off of the 125 MHz and then the 140 MHz configuration at the release
bars, the floorplan check and every own check of both grades, and would then
do the same for the portrait. To finish within the working day the portrait
part ran in the second clone, started while the first was in its own checks::

    make FLOORPLAN=portrait signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release

and the first run was stopped when it reached the portrait. So the three
configurations were signed off at the release bars from committed files,
but not in one ``make signoff``.

Landscape
---------

The first clone's ``make signoff`` ran from 04:39 to 06:17, 98 minutes,
through the landscape's two sign-offs and its own checks, beside the
portrait's extra DRC run of run r30 for part of the time, and was stopped
when it began the portrait's layout.

* Synthesis, the landscape's ``6_final.def`` and ``6_final.v`` are byte for
  byte run r30's (sha256 ``c265afcc...``, ``e9e8fdfd...``, ``fff46d1f...``),
  and the committed views equal the built ones (``rebuilt`` 10 of 10 in both
  configurations).
* ``SIGNOFF PASS das_frontend: 30 passed`` and ``SIGNOFF PASS
  das_frontend_140: 30 passed`` at the release bars, with ``record``
  passing 20 of 20 figures in each against ``runs/signoff.csv``. Not
  applicable: frozen, levels, faults, and lock, since the clone's folder had
  no locked files beside it to compare with; the lock check passed in run
  r30 and ``signoff lock`` passes on the working tree (0 of 54 files missing
  or changed).
* Own checks: all PASS, with the figures of run r30: floorplan check 0
  failed; scan shift (16 chains, 1,184 shifts); four-state; idle power at
  125 MHz (2.029 of 107.063 mW, 1.89% / 1.95%) and at 140 MHz (2.231 of
  107.367 mW against the ceiling of 111.680 mW, 2.08% / 2.13%); clock report
  at 8.0 ns and at 7.142 ns (slow leads 1.354 to 1.656 ns, slowest read
  8.043 ns, 483 hold cells); TopMetal2; SRAM input hold (fast ``A_DIN``
  +0.2935 ns); view read-back at both grades (3.4 ps); ``long_last_pulse``
  and ``short_frame`` BENCH PASS; the FIFO reset bench PASS (1,530 trials).

Portrait
--------

The second clone's ``make FLOORPLAN=portrait signoff`` exited 0 after 63
minutes (05:39 to 06:42).

* Synthesis, the portrait's ``6_final.def`` and ``6_final.v`` are byte for
  byte run r30's (``c265afcc...``, ``f98e0ac4...``, ``ab02a3df...``), and the
  committed portrait views equal the built ones (``rebuilt`` 8 of 8).
* ``SIGNOFF PASS das_frontend_portrait: 31 passed`` at the release bars,
  lock (3 of 3) and record (20 of 20) among them; not applicable: frozen,
  levels, faults.
* Own checks, all PASS with the figures of run r30: floorplan check 0
  failed; scan shift (1,185 shifts); four-state; idle power (2.173 of
  106.166 mW, 2.05% / 2.10%); clock report at 8.0 ns (slow leads 1.360 to
  1.540 ns, slowest read 8.114 ns); TopMetal2; SRAM input hold (fast
  ``A_DIN`` +0.2775 ns); view read-back (2.3 ps); ``long_last_pulse`` and
  ``short_frame`` BENCH PASS; the FIFO reset bench PASS.

The kit's extra DRC rules on the portrait's GDS (run r30's copy of the
configuration, ``--only drc -j 4``) ran beside these runs: 862 rules, no
marker, 4,196 s. A first attempt was stopped by hand when the machine neared
its memory limit during the landscape's sign-off.

Not run: a local CI run on the final commit (the last local run, on
6cbee0e, is in ``tools/README.rst``).

