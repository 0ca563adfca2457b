r27 Release 1.5 from a fresh clone
==================================

A fresh clone of commit 27d9a4d with an empty build folder (a link to an
empty folder outside the clone), then::

    make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

which synthesizes, lays the block out, writes the views, runs sign-off of
the 125 MHz configuration and then of the 140 MHz configuration, each with
the release bars, and then the floorplan check and every own check, those
that differ by grade at both grades.

A first attempt at e7fb0bb, with the two grades' sign-off runs side by side
at ``-j 6`` each and a DRC run and a gate-level simulation beside them, was
killed for memory 26 minutes in (the machine has 47 GB). Since 27d9a4d the
two runs go one after the other; nothing else changed between the two
commits.

The run
-------

``make signoff`` exited 0 after 84.9 minutes, beside the end of a DRC run
and a CI run on the same machine.

* Synthesis gave release 1.4's reference netlist byte for byte (sha256
  ``52625176...``), and the layout's ``6_final.def`` and ``6_final.v`` are
  byte for byte those of run r26 (``54224e64...``, ``f4df4ddf...``). The GDS
  equals run r26's apart from its dates.
* ``SIGNOFF PASS das_frontend: 31 passed`` and ``SIGNOFF PASS
  das_frontend_140: 31 passed``, both at the release bars, with ``record``
  passing 20 of 20 figures against ``runs/signoff.csv`` (run r26's). Not
  applicable: frozen, levels, faults. The mutant draw at the release bars,
  where only the main bench counts: 28 of 30 (at least 85%) and 17 of 20 in
  control logic (at least 70%) in each configuration. The main bench misses
  8, 16, 91, 92 and 95 of the default draw, which ``signoff/pending``
  lists with their reasons (95 survives both benches, the others the second
  bench catches).
* Figures equal run r26's: setup +1.060 and +0.202 ns, hold +0.075 ns, skew
  0.224 ns, insertion 2.256 ns, standard cells 129.15 and 144.61 mW, IR drop
  0.126% and 0.141%, sustained 102.4 and 114.7 MS/s.
* Floorplan check: 0 failed (reach 263 um core_clk, 207 um event_clk).
* Own checks, all PASS: scan shift (16 chains), four-state, idle power at
  125 MHz (106.857 / 2.142 mW typical, 2.00% / 2.06%), clock report (skew
  0.243 ns, mean 2.314 ns, leads inside the window at both corners, 547
  hold cells), TopMetal2, SRAM input hold (fast ``A_DIN`` +0.279 ns), view
  read-back at 125 MHz (2.1 ps), idle power at 140 MHz (107.178 / 2.360 mW,
  ceiling 111.693 mW from this layout's 2.109 mW of free-running power,
  2.20% / 2.25%) and view read-back at 140 MHz (2.1 ps).

The kit's extra DRC rules were not part of this run; they ran once on the
same GDS in run r26. The committed views equal the built ones (sign-off's
``rebuilt``, 10 of 10 in each configuration).

