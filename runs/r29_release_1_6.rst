r29 Release 1.6 from a fresh clone
==================================

A fresh clone of commit 7ff278a with an empty build folder (a link to an
empty folder outside the clone), then::

    make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

which synthesizes, lays out the landscape layout, writes its views, runs
sign-off of the 125 MHz and then the 140 MHz configuration with the release
bars, the floorplan check and every own check of both grades, and then does
the same for the portrait layout (``make FLOORPLAN=portrait signoff``): its
layout, views, sign-off at the release bars, floorplan check and own checks.
The three sign-off runs go one after the other.

The run
-------

``make signoff`` exited 0 after 96.6 minutes (17:38 to 19:15), with nothing
else running on the machine.

* Synthesis gave release 1.4's reference netlist byte for byte (sha256
  ``52625176...``). The landscape layout's ``6_final.def`` and ``6_final.v``
  are byte for byte run r26's (``54224e64...``, ``f4df4ddf...``), and its GDS
  equals run r26's apart from its dates. The committed landscape views equal
  the built ones (``rebuilt`` 10 of 10 in both landscape configurations).
* The portrait layout's ``6_final.def`` and ``6_final.v`` are byte for byte
  those of run r28 (``e2e51a1c...``, ``c7694121...``), and its GDS equals,
  apart from its dates, the GDS on which the kit's extra rules ran in run
  r28. The committed portrait views equal the built ones (``rebuilt`` 8 of
  8).
* ``SIGNOFF PASS das_frontend: 31 passed``, ``SIGNOFF PASS
  das_frontend_140: 31 passed`` and ``SIGNOFF PASS das_frontend_portrait:
  31 passed``, all at the release bars, with ``record`` passing 20 of 20
  figures in each against ``runs/signoff.csv`` (runs r26 and r28). Not
  applicable: frozen, levels, faults. The mutant check passes in each; the
  main bench's misses of the default draw are those that
  ``signoff/pending`` lists (8, 16, 91, 92 and 95).
* Floorplan check: 0 failed on both layouts (landscape reach 263 um
  ``core_clk``; portrait reach 268 um ``core_clk`` and 157 um ``event_clk``,
  72 groups, die 6.3416 mm2, aspect 0.626 against 0.625).
* Own checks, all PASS. Landscape: scan shift, four-state, idle power at
  125 MHz (106.857 / 2.142 mW typical, 2.00% / 2.06%), clock report at
  8.0 ns (leads 1.357 to 1.694 ns slow, 0.544 to 0.703 ns fast, slowest read
  8.055 ns, ``A_CLK`` slew 0.048 ns, skew 0.243 ns, 547 hold cells),
  TopMetal2, SRAM input hold (fast ``A_DIN`` +0.279 ns), view read-back at
  125 MHz (2.1 ps), idle power at 140 MHz (107.178 / 2.360 mW, ceiling
  111.693 mW, 2.20% / 2.25%), clock report at 7.142 ns (window 1.32 to
  2.90 ns) and view read-back at 140 MHz (2.1 ps). Portrait: scan shift,
  four-state, idle power (107.762 / 1.944 mW typical, 1.80% / 1.87%), clock
  report at 8.0 ns (leads 1.387 to 1.520 ns slow, 0.561 to 0.645 ns fast,
  slowest read 8.239 ns, ``A_CLK`` slew 0.047 ns, skew 0.246 ns, 577 hold
  cells), TopMetal2, SRAM input hold (fast ``A_DIN`` +0.277 ns) and view
  read-back (5.3 ps).

The kit's extra DRC rules were not part of this run (a release of over
10,000 cells leaves them out); they ran once on each layout's GDS in runs of
their own, run r26 for the landscape and run r28 for the portrait.
