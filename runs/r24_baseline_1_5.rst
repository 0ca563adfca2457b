r24 Release 1.4's function folded into the sources, and its 125 MHz baseline layout
===================================================================================

Release 1.4's change was folded from ``eco/coincidence.patch`` into ``rtl/``,
``model/``, ``tb/`` and ``tests/cases`` (commit da40508), with the bench
reading every case from ``tests/cases``. Main then built that function on a
new layout with release 1.3's floorplan, clock-tree scripts, spare groups,
rules and settings, all unchanged, and signed it off at 125 MHz. This is the
baseline of release 1.5, not a release.

The fold
--------

* The folded ``rtl/`` equals release 1.4's patched copy
  (``build/das_frontend_1_4/src/rtl`` of a clone of e2ab50c) byte for byte.
* ``make synth`` gives release 1.4's reference netlist byte for byte
  (90,093 cells, sha256 ``52625176...``, run r22's).
* The model tests pass, and ``gen_cases.py`` writes every case file
  byte-identical, the four locked ``coincidence`` files among them.
* The twelve bench runs pass with every case read from ``tests/cases``
  (``coincidence`` joins the config run with 73 words, ``coincidence_stall``
  the stall run with 105 words, 70 dropped and one merged summary); the
  internal bench passes.
* The model writes ``sustained_1400``, the sustained load paced at 1,400 core
  cycles (full load at 140 MHz), whose expected words equal ``sustained``'s.
  ``make bench-140`` runs it at 7.142 ns: ``BENCH PASS``, ``FIGURE
  sustained_msps 102.412``. At 8.0 ns it fails at 91.429 MS/s.
* ``signoff lock``: 0 of 50 locked files missing or changed. The main bench
  is not in the lock until its folded form is locked.

The SDC now takes the core period from ``CORE_PERIOD_NS`` (commit b1e3cbc).
At 8.0 ns it sets the same constraints as before, and the flow rebuilt the
same layout byte for byte (``6_final.def`` sha256 ``d77941f5...``).

Mutants
-------

``signoff run --only mutants`` with the default draw and ``--seed`` 2, 3 and
4, each with its own folder, on the folded design. Main bench alone (both
benches in brackets), of 30 over all modules and 20 in control logic:

=======  ======================  ======================
draw     all                     control
=======  ======================  ======================
default  28 (30)                 17 (19)
seed 2   22 (28)                 18 (19)
seed 3   28 (29)                 19 (20)
seed 4   27 (28)                 16 (18)
=======  ======================  ======================

These are release 1.3's and 1.4's figures. The draws hold four mutants in
the new lines (default 98 and seed 4's 92, pair terms of the two-band test;
seed 2's 7, a band stuck at 0 in it; seed 4's 98, the clamp stuck at 1), and
the config run's ``coincidence`` case catches each. Every survivor and main
bench miss is one of release 1.3's, renumbered where the draw moved (seed 2's
8 is now 9, seed 4's 93, 99, 100 and 107 are 94, 101, 102 and 109); one set
of rows in ``signoff/pending`` replaces release 1.3's and 1.4's.

The layout
----------

``make final views`` at two threads took 5.7 minutes from the synthesized
netlist. The flow's own figures at the slow corner: placement +0.827 ns,
global route +0.759 ns, final +0.782 ns (extracted). The clock tree took
tap arrivals from 0.954 to 2.019 ns in its first round to 2.308 to 2.606 ns,
and the final stage trimmed the pairs' leads to 1.064 to 1.146 ns.

Sign-off (``signoff run --record``, commit d8634ab records the figures):
SIGNOFF PASS, 30 passed, with frozen, levels and faults not applicable.

=======================================  ==================  ==================
figure                                   release 1.4 (r22)   baseline
=======================================  ==================  ==================
setup, func, slow                        +0.614              +0.734
setup, func, typical                     +2.772              +2.969
setup, func, fast                        +3.414              +3.548
setup, shift, slow                       +3.072              +2.574
hold, fast                               +0.084              +0.099
hold, slow                               +0.317              +0.344
register skew (sign-off)                 0.233               0.229
mean core_clk insertion, slow            2.263               2.264
standard-cell power, workload (mW)       128.08              129.68
power in all (mW)                        173.57              175.17
clock power (mW)                         34.88               36.22
static IR drop                           0.092% (1.10 mV)    0.100% (1.20 mV)
placed cells                             107,751             107,845
utilization                              62.8%               63.0%
wire length (m)                          6.08                6.18
coverage, lines and branches             100%, 99.6%         100%, 99.6%
drc, lvs                                 3 of 3, 10 of 10    3 of 3, 10 of 10
=======================================  ==================  ==================

Own checks on the same layout:

* floorplan check: 0 failed; spare reach 261 um (core_clk) and 198 um
  (event_clk) at most, against 300 um; 1,960 spares in 70 groups, all
  unused; scan chains 15 of 1,119 or 1,120 and one of 131.
* clock report: registers mean 2.322 ns, skew 0.209 ns; pair leads 1.064 to
  1.146 ns (slow), 0.426 to 0.470 ns (fast); 919 hold cells, 70 spare delay
  cells apart.
* SRAM hold: fast ``A_DIN`` +0.211 ns, ``A_ADDR`` +0.274 ns.
* idle power: typical 107.441 mW full load, 2.173 mW idle (2.02%); slow
  86.463 / 1.797 mW (2.08%); ceilings 111.44 / 2.226 mW.
* scan shift 16 chains, four-state (three reset runs), TopMetal2 empty,
  view read-back 64 figures (largest difference 40.9 ps, the demodulator
  inputs' hold at the slow corner, where the view is the more pessimistic),
  and the two equivalence proofs EQUIVALENT.

Idle power rose by 0.256 mW against release 1.4. The tree builder placed
147 buffers on the free-running branches of this placement against 107 on
release 1.3's, which accounts for all of it; idle stays 53 uW under its
ceiling. Full load rose by 1.73 mW; the free-running branches account for
about 0.25 mW of it, and the rest was not broken down by group. The view read-back's largest difference rose from 7.1 ps
to 40.9 ps on the same item; the check allows 60 ps on the pessimistic side.

The kit's extra DRC rules ran once on this GDS (sha256 ``9842d443...``, the
fresh clone's equal to it apart from dates), in a run of its own with a copy
of the configuration whose ``[decks]`` sets ``extra_rules = true``, ``--only
drc`` at ``-j 4``: 862 rules, no marker, drc 3 of 3, 4,593 s.

Fresh clone
-----------

A fresh clone of 3220618 with an empty build folder, ``make signoff`` (54.2
minutes, beside the extra DRC run below): rc 0, ``SIGNOFF PASS das_frontend:
31 passed`` with the record check 20 of 20 against the figures of d8634ab,
floorplan check 0 failed, and every own check PASS with the figures above
(idle power, clock report, TopMetal2, SRAM hold, view read-back, scan shift,
four-state). Its synthesized netlist, routed DEF and routed netlist are byte
for byte those of the tree above (``52625176...``, ``d77941f5...``,
``e5e83551...``), and its GDS is equal apart from the header dates.
The commits after 3220618 change documents and run records only.

Not run: the release bars (``--release``), since the baseline is not a
release.
