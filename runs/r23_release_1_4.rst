r23 Release 1.4 from a fresh clone
==================================

Commit e2ab50c was cloned into a new folder with an empty build folder (a
link to an empty folder under ``/var/cache``), and ``make signoff`` ran
there, then ``signoff run signoff/das_frontend_1_4.toml --release`` with its
own output folder. A local CI run of the same commit (``.ci/run`` with an
empty ``HOME``) and the kit's extra DRC rules on the fix's GDS ran beside it
on the same machine, so the times below are longer than on a quiet machine.

make signoff
------------

``make signoff`` built release 1.3 from its sources (synthesis, the six
layout stages, views), then release 1.4 (the patched copy, its synthesis,
the metal fix and its views), and took 115.8 minutes:

* release 1.3: ``SIGNOFF PASS das_frontend: 31 passed; not applicable:
  frozen, levels, faults``, record 20 of 20, rebuilt 8 of 8. The floorplan
  check passed every item (``spare_table`` not judged, no table), and so did
  scan shift, four-state, idle power (1.81% and 1.87%, 105.711 mW full load
  at typical), the clock report (skew 0.207 ns, leads 1.081 to 1.146 ns,
  mean 2.319 ns, 948 hold cells), TopMetal2, SRAM hold (+0.200 ns, fast
  ``A_DIN``) and the view read-back (64 figures within 7.1 ps).
* release 1.4: ``SIGNOFF PASS das_frontend_1_4: 32 passed; not applicable:
  levels, faults``, with frozen 11 of 11, record 20 of 20 and rebuilt 8 of
  8. Every own check passed: the floorplan check with the spare table (25
  rows, 23 spares, 2 flops on the configuration branch, 2 loads moved, 21
  new nets), scan shift through the 16 chains, four-state on the fixed
  netlist, idle power (1.81% and 1.87%, 105.712 mW), the clock report
  (skew 0.208 ns, leads 1.081 to 1.146 ns, mean 2.319 ns, 948 hold cells,
  no spare delay cell used), TopMetal2, SRAM hold (+0.200 ns), the view
  read-back against ``views/release_1_4`` (64 figures within 7.0 ps), both
  proofs (the patched RTL against its netlist, and that netlist against the
  fixed layout's, register by register) and the GDS layer comparison.

Release 1.3's routed DEF (``9a65c8b1...``), routed netlist (``80430a89...``)
and synthesized netlist (``6cad5cea...``) are byte for byte those of runs r19
and r20, and release 1.4's routed DEF (``9eceda92...``), routed netlist
(``f2d19986...``) and reference netlist (``52625176...``) byte for byte those
of run r22. The fix's GDS equals run r22's record for record apart from the
header dates, so the extra DRC result on run r22's GDS holds for it.

--release
---------

``signoff run signoff/das_frontend_1_4.toml --release`` gave ``SIGNOFF PASS
das_frontend_1_4: 32 passed; not applicable: levels, faults`` in 29.6
minutes. At a release the mutant bars bind on the main bench alone, which
caught 28 of 30 and 17 of 20 of the default draw (bars 26 and 14); its
misses 8, 16, 91, 92 and survivor 95 are those of the pending row. The
release runs the main, back-end and well decks and not the kit's extra
rules, which ran on the fix's GDS in a run of their own (run r22).

CI
--

The local CI run passed 26 steps in 3,132 s (52.2 minutes): release 1.3's
14 and release 1.4's 12.
