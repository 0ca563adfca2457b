r11 Release 1.1
===============

We cloned commit 29fe54f beside the project with an empty build folder, ran
``make signoff`` and then ``signoff run signoff/das_frontend_eco.toml
--release`` in the same clone. ``make signoff`` builds release 1.0 from
nothing, then the ECO on it, and runs both sign-off configurations and the
own checks on both layouts.

=========================================  ==================  ==========================================
step                                       time (UTC, Dec 26)  result
=========================================  ==================  ==========================================
``make signoff``: builds of both releases  07:11:57 to 07:18   synthesis, layout, ECO and the views of
                                                               both releases, from nothing
release 1.0 sign-off                       to 07:39:36         SIGNOFF PASS, 31 checks, record 19 of 19
release 1.0 own checks                     to about 07:57      every check PASS
release 1.1 sign-off (ECO configuration)   to 08:20            SIGNOFF PASS, 32 checks, record 19 of 19
release 1.1 own checks                     to 08:37:36         every check PASS
``signoff run ... --release`` (ECO)        08:37:36 to 08:59   SIGNOFF PASS, 32 checks, release bars
=========================================  ==================  ==========================================

``make signoff`` took 85.6 minutes in all and the release run 21.9 minutes.

The rebuilt databases were byte-identical to those of the working tree: the
DEF and netlist of release 1.0 (the DEF also to release 1.0's own clone of
run r09), the patched synthesis, and the ECO's DEF and netlist. Release 1.0's
sign-off printed run r07's figures and its record check matched them, and
the ECO configuration's record check matched run r10's.

Both releases' own checks printed the figures of runs r07 and r10 (idle
power 2.32% and 2.38% for release 1.1, view read-back within 39.6 ps, chains
1,108 to 1,117 on release 1.1). The release run ended::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 363 s
    PASS  frozen       7 of 7 items passed, 513 s
    PASS  equiv        6 of 6 items passed, 768 s
    PASS  lvs          10 of 10 items passed, 1248 s
    PASS  rtl          7 of 7 items passed, 1267 s
    PASS  drc          3 of 3 items passed, 1294 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS das_frontend_eco: 32 passed; not applicable: levels, faults

The rtl check, as for release 1.0, rests 1,596 of its 53,795 compare points
on 20,000 random cycles (restructured detector sums), and says so in a
note.

The kit's extra DRC rules
-------------------------

They ran on the ECO's GDS of run r10 (commit 24b11fe, the same DEF as this
clone's) with a copy of the ECO configuration that sets
``[decks] extra_rules = true``, ``--only drc`` with its own ``--out`` and 3
jobs: PASS, 862 KLayout rules, no marker, 79.6 minutes.

::

    PASS  drc          3 of 3 items passed, 4770 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

What a release leaves out
-------------------------

* The second bench does not count for mutants. On the patched RTL the main
  bench alone caught 28 of 30 and 17 of 20 of the default draw, above both
  bars, with survivors 8, 16, 91, 92 and 95, as at release 1.0 (r09).
* The kit's extra DRC rules are left out for a design of over 10,000 cells;
  they passed in the run of their own above.

``signoff/pending`` held one row at this commit, the mutant survivors with
their reasons, which sign-off does not judge at a release.
