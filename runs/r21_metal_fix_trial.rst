r21 Release 1.4 trial: sign-off's checks on a first metal fix
=============================================================

Before the fix's flow and checks were written in full, we mapped the patched
netlist's changed cone onto release 1.3's spare cells by hand, connected the
table on a copy of release 1.3's routed database and routed the changed nets,
and ran the checks that judge a metal-only change on the result, to read how
each takes it. The layout was written by ``flow/metal_fix.tcl`` as first
written, from ``build/das_frontend/6_final.odb`` (release 1.3, run r19) into
a scratch folder, with the table of commit 9911e5d. The reference was the
patched RTL (the RTL part of ``eco/coincidence.patch``) synthesized with
release 1.3's script. Sign-off ran as ``signoff run
signoff/das_frontend_1_4.toml -D build=TRIAL --only
frozen,structure,equiv,rtl --out ...``, with the configuration's
``[frozen]`` table as committed in 28f0c4c but without ``layers``.

The stage took 31 s: 23 spare cells connected, 2 loads moved, 21 new nets,
52 nets routed again, 0 router violations, 0 antenna violations, 0 unrouted
nets, 0 cells added, removed, moved or resized. Its own extracted timing
equalled release 1.3's final report to within 4 ps.

What each check said
--------------------

===========  ==================  ============================================================
check        result              how it took the fix
===========  ==================  ============================================================
frozen       PASS, 7 of 7, 259 s ports, pins, pin order, outline, placement, base layers and
                                 clock tree 0 changes; cells added, removed, resized and moved
                                 0; nets rerouted 55, against the 52 whose pins change (the
                                 router moved 3 neighbours)
structure    PASS, 6 of 6, 60 s  0 unlisted constant outputs, unread inputs or undriven nets;
                                 the fix leaves no gate without a load, so nothing was flagged
equiv        PASS, 6 of 6, 290 s 16,790 of 16,790 registers proved against the patched netlist
                                 (release 1.3's 16,788 and the two new ones), 35 of 35
                                 outputs, with ``scan_en`` = 0. It matched the spare flops
                                 ``spare_cfg0_dff_1`` and ``spare_cfg0_dff_0`` to
                                 ``shadow_coincidence`` and ``coincidence`` with no setting,
                                 by function rather than by name
rtl          PASS, 7 of 7, 818 s 15,182 of 16,790 registers proved against the patched RTL;
                                 1,608 of 53,801 compare points rest on the 64 random runs
                                 (0 differences), as in earlier releases
===========  ==================  ============================================================

``layers`` freezes every shape on the layers that it names, signal wires
included. With ``layers = ["Metal5", "TopMetal1"]`` the frozen check failed
on layer Metal5 with 11 changes, new ``Via4`` cuts of the fix's nets
(``coincidence_active`` at 1146.72 1216.32 and 10 more), although the power
grid's Metal5 stripes had not moved. With the four layers above Metal5
(TopVia1, TopMetal1, TopVia2, TopMetal2) it passed 11 of 11 in 185 s, so the
configuration keeps those. The Metal5 stripes are compared in the DEF
instead (run r22).

What was configured
-------------------

Nothing beyond release 1.3's entries. No check flagged a used or unused spare,
so no ``[[allow]]``, ``except`` or ``[[inserted]]`` entry was written, and no
item needed a pending row.

The paired proof
----------------

The project's own proof of the routed netlist against the reference pairs
registers by name. With the table, ``tools/remove_spares.py`` keeps the 23
used spares, renames the two flops to their reference names and leaves the
1,937 unused spares out: the proof passed (EQUIVALENT, strict, register by
register). A copy of the table that maps the shadow flop onto the active
register and back left it undecided (exit 2, ``u_records.fifo_data[1]``
data differs), which the make target counts as a failure.

The bench
---------

The two new cases were written from *das_frontend interface* apart from the
RTL change and run against scratch copies of the RTL. Every released case
passed on each copy; the new ones failed where shown:

===================================  =============  ===================
RTL copy                             coincidence    coincidence_stall
===================================  =============  ===================
release 1.3 (0x08 unmapped)          fails          fails
three bands needed                   fails          fails
active copy loaded at the write      fails          passes
single-band position counted         fails          fails
as dropped
the same, only with the FIFO full    passes         fails
===================================  =============  ===================

Not run here
------------

The trial did not run the bench of the sign-off configuration, gate
simulation, timing, power, drop, DRC or LVS. The whole sign-off ran on the
fix's layout in run r22.
