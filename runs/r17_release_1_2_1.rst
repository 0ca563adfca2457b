r17 Release 1.2.1 from a fresh clone
====================================

Release 1.2.1 is commit 4418db9: release 1.2's block with the main bench of
run r16. A fresh clone of it with an empty build folder ran ``make signoff``
and then ``signoff run signoff/das_frontend.toml --release``, one after the
other.

``make signoff`` rebuilt every stage from the committed files in 43.1 min and
ended::

    PASS  bench        16 of 16 items passed, 16 s
    PASS  coverage     3 of 3 items passed, 93 s
    PASS  mutants      2 of 2 items passed, 493 s
    PASS  gatesim      24 of 24 items passed, 504 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS das_frontend: 31 passed; not applicable: frozen, levels, faults

Nothing that builds the block changed since release 1.2, and the build shows
it. The routed DEF, the routed netlist and the synthesized netlist are byte
for byte those of run r14, and the GDS equals r14's record for record apart
from the dates in its header. The record check matched all 20 figures of
``runs/signoff.csv`` (bench cycles 43,859, setup +0.626 ns, hold +0.100 ns,
177.69 mW), and the rebuilt check found the committed views equal to the
built ones. Gate simulation played all twelve runs, with their seven added
cases, on the synthesized and the routed netlists from four starts each.

The own checks passed as in run r15: floorplan, scan chains (15 x 1,110 or
1,111 and 123) and scan shift, four-state, idle power (1.98% typical, 2.04%
slow), clock report (skew 0.218 ns, mean 2.328 ns, 976 hold cells),
TopMetal2, SRAM hold (fast ``A_DIN`` +0.205 ns) and the read-back of the views
(64 figures within 6.0 ps).

The release run ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 440 s
    PASS  gatesim      24 of 24 items passed, 482 s
    PASS  rtl          7 of 7 items passed, 1228 s
    PASS  lvs          10 of 10 items passed, 1251 s
    PASS  drc          3 of 3 items passed, 1284 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS das_frontend: 31 passed; not applicable: frozen, levels, faults

It took 21.8 min. The lock held the limits alone.

At a release only the main bench counts for mutants. It caught 28 of 30 and
17 of 20 of the default draw, as for releases 1.0 to 1.2; run r16 gives the
other draws. Every release 1.2.1 target but one was met: the main bench alone
catches 22 of 30 of the seed 2 draw, below the bar of 26, and each of its
eight misses and every survivor stands with its reason in
``signoff/pending``.
