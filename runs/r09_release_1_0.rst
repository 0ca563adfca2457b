r09 Release 1.0
===============

We cloned commit 0fedb8c beside the project with an empty build folder, ran
``make signoff`` and then ``signoff run signoff/das_frontend.toml --release``
in the same clone.

====================================  ==================  ==========================================
step                                  time (UTC, Dec 26)  result
====================================  ==================  ==========================================
``make signoff``: synthesis to views  02:35 to 02:38:35   layout and views rebuilt from nothing
``make signoff``: whole sign-off      to 02:56:20         SIGNOFF PASS, 31 checks
``make signoff``: own checks          to 03:08:48         every check PASS
``signoff run ... --release``         03:08:48 to 03:28   SIGNOFF PASS, 31 checks, release bars
====================================  ==================  ==========================================

``make signoff`` took 33.8 minutes and the release run 19.9 minutes. Both
printed the figures of ``runs/signoff.csv`` (r07): setup +0.247 ns, hold
+0.062 ns, 183.8 mW, 1.924 mm2 of cells, and the record check matched them.
The release run ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 392 s
    PASS  lvs          10 of 10 items passed, 1148 s
    PASS  drc          3 of 3 items passed, 1181 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS das_frontend: 31 passed; not applicable: frozen, levels, faults

Two things differ at a release, as the command's notes say:

* The second bench does not count for mutants. The main bench alone caught
  28 of 30 and 17 of 20, both above the bars; the survivors were 8, 16, 91,
  92 and 95, which the second bench catches in every other run (r07) except
  95.
* The kit's extra DRC rules are left out for a design of over 10,000 cells.
  They passed on this same layout in r07 (862 rules, no marker).

``signoff/pending`` held one row at this commit, the mutant survivors with
their reasons, which sign-off does not judge at a release.
