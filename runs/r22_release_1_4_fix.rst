r22 Release 1.4: the coincidence register on release 1.3's spare cells
=====================================================================

Release 1.4 adds ``COINCIDENCE`` to release 1.3 on the metal layers alone.
``make fix`` ran ``flow/metal_fix.tcl`` (its stage script and table as in
commit 9911e5d, unchanged since) on release 1.3's
routed database (``build/das_frontend/6_final.odb``, the layout of run r19,
rebuilt byte for byte in the same folder) with ``eco/coincidence_spares.tsv``,
and wrote ``build/das_frontend_1_4``. The layout is the trial's of run r21:
the DEF written by ``make fix`` equals the trial's byte for byte.

The fix
-------

The table maps the patched netlist's changed cone onto 23 spare cells of
three groups (*das_frontend specification*, section Release 1.4 metal fix):
7 cells of grid group ``c1r3`` for the clamp and the decode of 0x08, 5 of
configuration group ``cfg0`` for the two flops, their muxes and a buffer, and
11 of grid group ``c3r4`` on the records branch for the two-of-five test and
the new no-record term. The clamp and decode tap five existing nets of the
other registers' clamps and of the write decode, and the shadow and active
flops take their resets from two nets of the configuration reset tree and
the copy strobe from a net of its buffer tree, each with room for a load.

The stage connected the table, removed the wires of 52 nets and routed them
again in 30 s: 0 router violations, 0 antenna violations, 0 unrouted nets, 0
cells added, removed, moved or resized. The 21 new nets are 1,762 um long in
all:

=============================  ==========  ======================================
net                            length (um) from, to
=============================  ==========  ======================================
``coincidence_active``         624         ``cfg0`` buffer to ``c3r4``, mostly
                                           one run on Metal5
``coincidence_no_record``      305         ``c3r4`` to the write decision's two
                                           gates
``coincidence_not_written``    269         ``c1r3`` to ``cfg0``
``coincidence_value``          267         ``c1r3`` to ``cfg0``
the other 17                   35 or less  inside a group or to its neighbours
=============================  ==========  ======================================

Timing before and after
-----------------------

Sign-off's worst slack by mode and corner, release 1.3 (run r19) against
release 1.4 (this run), in ns:

=====================  =================  =================
figure                 release 1.3        release 1.4
=====================  =================  =================
setup, func, slow      +0.614             +0.614
setup, func, typical   +2.772             +2.772
setup, func, fast      +3.414             +3.414
setup, shift, slow     +3.075             +3.072
setup, shift, fast     +6.019             +6.018
hold, fast             +0.0839            +0.0839
hold, typical          +0.1713            +0.1714
hold, slow             +0.3168            +0.3169
=====================  =================  =================

The worst paths are release 1.3's. Through the fix's own nets the stage's
extracted timing gives at least +2.32 ns of setup slack at the slow corner
(the band mask through the two-of-five test to the write decision) and
+0.26 ns of hold slack at the fast corner (the shadow flop's load mux). The
clock figures moved by less than 1 ps: mean ``core_clk`` insertion 2.263 ns
at the slow corner, sign-off's skew 0.233 ns, the clock report's skew
0.208 ns, the pair leads 1.081 to 1.146 ns and 948 hold cells (70 spare
delay cells apart, none used by the fix). No timing repair was needed, so
no spare buffer or delay cell went to timing.

Sign-off
--------

``signoff run signoff/das_frontend_1_4.toml`` passed 30 checks and failed
two that were not the layout's: ``rebuilt``, whose built side named the
wrong folder (mended in e26677a), and ``record``, with no row of
``das_frontend_1_4`` in ``runs/signoff.csv`` yet. The next whole run, with
``--record``, gave SIGNOFF PASS (31 passed, ``rebuilt`` 8 of 8, record not
compared while writing) and wrote the 18 figures that commit 5005cff holds. The frozen check kept all
eleven items (0 changes each) with cells added, removed, resized and moved
at 0 and 55 nets rerouted (goal 104). Other figures:

* bench 16 of 16, the 12 runs with the two new cases at 102.4 MS/s
  sustained; gate simulation 24 of 24 on both netlists; coverage 100% of
  lines and 99.6% of branches (the one branch left is release 1.3's dropped
  count saturating at 2,047).
* mutants, default draw: 30 of 30 and 19 of 20 with both benches, 28 of 30
  and 17 of 20 by the main bench alone. One mutant of the draw lies in the
  new lines (98, a pair term of the two-of-five test stuck at 1), and the
  ``coincidence`` case of the config run catches it. Survivor 95 and the
  second bench's catches 8, 16, 91 and 92 are release 1.3's (pending row).
  The draws of seeds 2, 3 and 4 (``--only mutants --seed N``, each with its
  own folder) gave the main bench alone 22 and 18, 28 and 19, 27 and 16 of
  30 and 20, release 1.3's figures, and both benches passed every bar. They
  hold three more mutants in the new lines (seed 2's 7, a band stuck at 0 in
  the test; seed 4's 92, a pair term inverted, and 98, the clamp stuck at
  1), all caught by the ``coincidence`` case; their survivors are release
  1.3's, renumbered where the draw moved.
* equiv 6 of 6 (16,790 registers), rtl 7 of 7, structure, crossings,
  electrical, exceptions and constrained as release 1.3.
* power 173.57 mW on sign-off's workload, 128.08 mW of standard cells
  (release 1.3: 128.07 mW), clock 34.88 mW; static drop 0.092% (1.10 mV).
* drc 3 of 3 (590 rules, no marker), lvs 10 of 10 (281,723 instances,
  108,702 nets, 95 ports).

Own checks
----------

All on the fixed layout, with the patched bench where a bench runs:

* floorplan check: every item PASS, ``spare_table`` with 25 rows, 23 spares
  used, 2 flops on the configuration branch, 2 loads moved, 21 new nets.
  The check was seen to fail on edited copies of this layout and table
  (commit 83a3a72): ``spare_table`` on a row whose pin names another net, a
  row for an unconnected spare, a load left on its old net and a used
  flop's reset moved back onto a tie net, and on release 1.3's layout with
  the table; ``spare_inputs`` on an unused flop's ``RESET_B`` tied low, a
  spare flop's ``CLK`` reaching no clock port and its ``SCE`` off the
  ``scan_en`` tree; ``spare_outputs`` on a loaded ``Q_N``. Without a table
  it prints the same lines as before on release 1.3's layout, with
  ``spare_table`` passing as not judged.
* scan shift through the 16 chains (1,119 and 131), 1,183 shifts; four-state
  runs on the fixed netlist; idle power 1.81% at typical (1.917 of
  105.712 mW) and 1.87% at slow; clock report as above; TopMetal2 empty;
  SRAM input hold +0.200 ns (fast, ``A_DIN``).
* ``make fix-equivalence-final``: the patched RTL proved against its netlist,
  and that netlist against the fixed layout's, register by register, with
  the two spare flops renamed from the table.
* ``make fix-gds-layers``: every placement of a cell or macro unchanged;
  shapes or vias changed on Metal1 (12 removed, 33 added), Via1 (12, 33),
  Metal2 (259, 403), Via2 (80, 160), Metal3 (203, 379), Via3 (26, 62),
  Metal4 (59, 162), Via4 (4, 36) and Metal5 (10, 67), counted in the top
  cell; the pin and text layers and TopMetal1 unchanged. The same check
  between release 1.2.1's GDS and release 1.3's fails (213,151 placements
  differ). The supply nets' section of the DEF and its components section
  equal release 1.3's (sha256).
* the view read-back against ``views/release_1_4``: 64 figures within
  7.0 ps of the flat block. The LEF and pin order file equal release 1.3's
  apart from their first line.

The kit's extra DRC rules
-------------------------

The extra rules ran on this layout's GDS (sha256 ``3d5fa652...``) in a run
of their own, with ``extra_rules = true`` in an uncommitted copy of the
configuration, at four jobs beside the release run: ``PASS  drc  3 of 3
items passed, 5112 s``, 862 rules and no marker in any of the nine reports.
A first try at two jobs ran the kit's whole deck as one process and was
stopped after two and a half hours; at four jobs the deck runs in six parts.
The release clone's GDS (run r23) equals this one record for record apart
from its header dates.
