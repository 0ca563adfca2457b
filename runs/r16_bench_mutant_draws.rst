r16 Release 1.2.1 bench: the mutant draws at the ports
======================================================

Release 1.2's main bench caught 28 of 30 and 17 of 20 of the default mutant
draw on its own, but only 22 of 30 of the seed 2 draw (run r10), and the cases
left the detector's arithmetic almost unseen: with their noise of about
20 LSB every band energy rounds to zero, a full window of zeros censors every
later value to its zero mean, and the spatial test passes on any non-zero
cell. The generator now prints what each case reaches, and its line for the
released ``config`` case reads::

    config: 10858 beats, 5 frames, last pulses of 128 to 128 positions
      loaded cells: both non-empty 0, one complete 0, an empty complete window 2560

Release 1.2.1 adds five cases to the main bench and changes nothing that
builds the block. The figures are from commit 4418db9 (cases and bench of
8c65ab0) against release 1.2's bench at 5775fb4, with ``signoff run
signoff/das_frontend.toml --only mutants -j 3`` and ``--seed 2``, ``3`` and
``4``, each in its own folder.

Cases added
-----------

Every case joins an existing run and is played after the run's own case,
behind a reset of both domains (the bench now takes up to four added cases a
run). The generator refuses a case that stops reaching what it was written
for, and ``model/test_stream_cases.py`` and ``model/test_detector_cases.py``
show each refusal on a weakened copy (writes that change nothing, boundaries
with a gap, no bubbles, errors that do not saturate, the old noise, no tuned
cells).

================  ==========  ======  ===============================================================
case              run         beats   what it reaches (generator's summary)
================  ==========  ======  ===============================================================
records_drain     config      26,706  6 writes of the scales and ``CENSOR_SHIFT`` behind a last beat,
                                      5 of which change the frame's last 16 positions if they acted
                                      early, 3 through the spatial test alone; no empty window
stall_patterns    stall       26,454  645 to 981 records a frame; held low over four frames (49 kept,
                                      merged dropped count 2,047, errors 511), held low on a partly
                                      full FIFO, 1 cycle in 9, 24 in 400, 15% at random
boundaries        lengths     21,632  a 1,100-beat pulse discarded after the reset, 3 frames that
                                      follow with no gap, an idle cycle 18 cells behind an event of
                                      every band, band 1's accumulator past 32,767
windows           background  51,028  censor edges at c = 1 to 4, at and above, lead and lag; 0 empty
                                      windows; 4,277 / 187 / 399 cells pass temporal only / spatial
                                      only / both; BG_SHIFT 2 and 8 rounding edges
thresholds        saturation  41,034  516 temporal edges (264 on, 252 one above) in every band; no
                                      empty window; band 0's ``a1`` rounding steps in 3 frames
================  ==========  ======  ===============================================================

``windows`` and ``thresholds`` solve, for each edge cell, the last pulse's
sample that gives the wanted final energy from the position's own DC, filter
and accumulator state, and compare the planned energies with the model's
after the pulse. Their generator replays 15 fault variants of the model, 18
replays in all (compares made with ``>=``, the wrong window formula at cut-short ends,
background updates rounding to zero or to nearest, one LSB of energy, the
``a1`` and ``b1`` partial products, the accumulator's bit 15), and each turns
between 3 and 263 records. Band 0's ``a1`` fault turns 19 records at 19
positions over three frames.

Before and after
----------------

==========  =========================  =========================  ==========================
draw        main bench, before         main bench, after          both benches, after
==========  =========================  =========================  ==========================
default     28 of 30, 17 of 20         28 of 30, 17 of 20         30 of 30, 19 of 20
seed 2      22 of 30, 18 of 20         22 of 30, 18 of 20         28 of 30, 19 of 20
seed 3      27 of 30, 18 of 20         28 of 30, 19 of 20         29 of 30, 20 of 20
seed 4      25 of 30, 14 of 20         27 of 30, 16 of 20         28 of 30, 18 of 20
==========  =========================  =========================  ==========================

Survivors of both benches before and after:

==========  =====================  ===============
draw        before                 after
==========  =====================  ===============
default     95                     95
seed 2      0, 3, 102              0, 3, 102
seed 3      5, 16, 100             5
seed 4      4, 5, 14, 29, 96, 99,  4, 5, 99, 100
            100, 102
==========  =====================  ===============

The new cases caught seed 3's 16 (bit 0 of band 4's ``a2`` lost in the shadow
register: ``records_drain``, ``stall_patterns``, ``windows``, ``thresholds``)
and 100 (direct issues keep an old frame tag: ``boundaries``), and seed 4's 14
(bit 0 of band 2's high ``b1`` partial product: ``thresholds``), 29 (band 1's
accumulator bit 15: ``boundaries``, ``thresholds``), 96 (``CENSOR_SHIFT``
writes ignored: ``records_drain``, ``windows``) and 102 (band 4 tests a cell
twice at a bubble: ``boundaries``). Seed 2's mutant 25, which the ``config``
run caught on six values of one sample, is also caught by ``thresholds``.

The seed 2 draw stays at 22 of 30 for the main bench. Its eight misses hold a
clock gate open (5, 13, 15, 94), act only with scan (8), or enable a macro
while idle (20, 31), and each ran through the twelve runs with their seven
added cases without a change at a port. Every survivor and miss stands with
its reason in ``signoff/pending``, a row for each draw.

Copies of the RTL
-----------------

Scratch copies of ``rtl/`` (not committed) were built with the bench and
played:

=========================================  ===========================================  =========================
copy                                       outcome                                      with the ready rule off
=========================================  ===========================================  =========================
the copy waits for the detector counter    ``config``, ``records_drain`` fail on        ``records_drain`` passes,
                                           ``demod_ready``                              ``config_blanking`` fails
the copy waits for the filter counter      ``config``, ``records_drain`` fail on        ``records_drain`` fails
                                           ``demod_ready``                              (11 records lost)
the records gate follows the detector      every run passes                             -
counter
=========================================  ===========================================  =========================

The record builder reads no register but ``FIRST_POSITION``, so a copy that
lands after the detectors have finished shows without blanking only in the
time of ``demod_ready``, which the bench predicts in every cycle. The last
FIFO write of a frame comes 41 edges after the last issue (a probe in a
scratch copy), so a records gate that closes after 42 edges instead of 46
changes no port; its last four edges are margin.

What was tried and failed
-------------------------

* ``records_drain`` with a noise of 60 LSB: a write behind a last beat turned
  the tail at 1 boundary of 6, since the windows were full of zeros. With
  1,500 LSB and dense tones in the last 32 positions, 5 of 6.
* ``boundaries`` with gaps of 2, 3 and 2 before the frames' last pulses: a
  probe showed only one of the three frames starting without the alignment
  register. With 2, 2 and 2 every frame start of the case issues directly.
* The accumulator rollover with the released band 1 filter: its state
  saturates and the energy stops near 24,000. The case gives band 1 a gain of
  2.5.
* The threshold cells with resonator filters (radius 0.6 and above): a tuned
  sample rang into the next frame and raised about 130 more records a frame.
  The two detector cases use broad bands (radius 0.3) with all five
  coefficients non-zero.
* Seed 4's mutant 99 (an input error for positions past 1,023 during pulse
  synchronization) with the 1,100-beat discarded pulse: no change, because the
  position counter is held at 0 while the block synchronizes.

Time
----

The twelve runs take 4.7 s together in Verilator (sign-off's bench logs);
the generator 36 s, its tests 49 s and 4 s. Sign-off's bench and coverage
checks: 16 of 16 and 3 of 3, lines 100%, branches 99.62% (99.2% by the main
bench alone, 98.5% before), with no exclusion. Gate simulation of all twelve
runs with their added cases on the synthesized and the routed netlists, four
starts each (``--only gatesim -j 6`` on release 1.2's netlists): 24 of 24 in
252 s.
