# das_frontend

The front end of a distributed acoustic sensing event classifier, as one flat
hard macro in IHP SG13G2. It takes the phase demodulator's strain-rate stream,
one fiber position per 125 MHz core cycle, removes the DC level, counts zero
crossings, filters five bands, sums their energy over a frame of pulses and
tests every position against its own background and its neighbours. Each alarm
leaves as a 32-bit record on an AXI4-Stream port in the event processor's
100 MHz clock domain. Per-position state lives in twelve 512x64 single-port
SRAMs, read and written back once per pulse. One synthesized netlist has two
layouts: the landscape macro, signed off at 125 and 140 MHz, and a portrait
derivative for a chip slot that is taller than wide, signed off at 125 MHz.
Release 1.7 mends two faults of the RTL and lays both out anew.

![Standard cells by unit](doc/units.png)

The picture shows release 1.7's routed landscape layout (run r30), laid out
at the 140 MHz grade's constraints, with its standard cells coloured by
unit and each SRAM labelled by its pair (`make doc/units.png`). Registers carry their unit in their names, and every other
gate takes the unit of the nearest register, macro or output port that it
feeds. The west macro column holds bands 0 and 1 with the broadband pair
between them, the east column bands 2, 4 and 3. Each band filter sits against
its own pair, the filters of bands 0 and 1 in the north-west and south-west
and those of bands 2 and 3 in the north-east and south-east, with band 4's
filter in the east middle. The detectors fill the middle between the
filters, bands 0 and 2 in the north, 1 and 3 in the south and band 4's in the
centre. The records, FIFO and output logic lie north-east of the centre under
band 2's filter, and the broadband logic with the demodulator input beside
the broadband pair, next to the stream's pins on the west edge. Frame control sits in small patches
between the units. The routed layout with its grid is `doc/layout.png`, and
release 1.0's unit picture `doc/units_1_0.png`.

![Spare groups](doc/spares.png)

The 70 groups of spare cells of release 1.7's landscape layout, placed by release 1.3's rules, over the same units (`make
doc/spares.png`): a grid over the centre, two groups in each macro channel,
one in each column gap and groups among the registers of the configuration,
records and event branches. Each marker takes the colour of its flops' clock
branch, and a round one is on a free-running branch. Every register has a
group of its own clock domain within 300 um (*das_frontend specification*,
section Spare cells).

![Clock tree](doc/clock_tree.png)

The core clock's tree of release 1.7's landscape layout, built as release 1.5's (`make doc/clock_tree.png`). Two root
buffers and the six macro branches' gate copies stand by the `core_clk` pin
on the south edge, with the 13 unit clock gates just above. Each gate's head
buffer sends a trunk of strong buffers to each tap of its branch (red rings),
where the tree builder's leaves begin (dots). The pads (orange) that balance
the taps stand at the heads and at the trunks' starts. The macro branches
(purple) run to the pairs' channels in stages of up to 1,400 um, with no
delay buffer, and their last stage drives both clock pins of its pair, so
that each pair leads its earliest capture flops by 1.35 to 1.66 ns at the slow corner (clock report, run r30). Release 1.1's tree, built by
the tree builder from the root alone, is `doc/clock_tree_1_1.png` (run r12).

![Portrait layout by unit](doc/portrait_units.png)

Release 1.7's portrait layout of the same netlist (run r30, `make
FLOORPLAN=portrait pictures`), drawn as the picture above. The six macro
pairs stand in one column on the east edge, broadband at the north by the
demodulator's ports, then bands 0 to 4. Each band's filter and detector sit
west of their pair, the records, FIFO and output logic in the south-west by
the event ports, and the clock root with the unit gates by the clock, reset
and scan pins at the middle of the west edge. The routed layout with its grid,
the clock tree and the 72 spare groups are `doc/portrait_layout.png`,
`doc/portrait_clock_tree.png` and `doc/portrait_spares.png`.

## Releases

| release | commit | what | sign-off |
|---|---|---|---|
| 1.0 | 0fedb8c | the block at RTL freeze (ebb24c2), layout of run r07 | SIGNOFF PASS, 31 checks, and `--release` (run r09) |
| 1.1 | 29fe54f | `FIRST_POSITION` (address 0x07), an ECO on release 1.0's routed layout (run r10) | SIGNOFF PASS of both configurations, and `--release` of the ECO's, 32 checks (run r11) |
| 1.2 | cc48acb | release 1.1's function on a new layout whose clock tree meets the plan (runs r12 to r14) | SIGNOFF PASS, 31 checks, and `--release` (run r15) |
| 1.2.1 | 4418db9 | release 1.2's block with a main bench that catches the mutant draws at the ports (run r16) | SIGNOFF PASS, 31 checks, and `--release` (run r17) |
| 1.3 | 7653ff1 | release 1.2.1's function on a new layout with 70 groups of spare cells in the base layers (runs r18, r19) | SIGNOFF PASS, 31 checks, and `--release` (run r20) |
| 1.4 | e2ab50c | `COINCIDENCE` (address 0x08), a metal-only fix on release 1.3's routed layout with 23 of its spare cells (runs r21, r22) | SIGNOFF PASS of both configurations, 31 and 32 checks, and `--release` of the fix's, 32 checks (run r23) |
| 1.5 | 27d9a4d | release 1.4's function on a new layout that closes at 140 MHz, signed off at 125 and 140 MHz (runs r24 to r26) | SIGNOFF PASS of both grades' configurations at the release bars (run r27), 30 checks each (run r26) |
| 1.6 | 7ff278a | a portrait layout of release 1.5's netlist at 125 MHz, beside release 1.5's landscape macro, unchanged (run r28) | SIGNOFF PASS of all three configurations at the release bars (run r29); the portrait's, 30 checks (run r28) |
| 1.7 | e7ebe83 | two RTL faults mended (a frame's error count after an overlong last pulse, a FIFO word overwritten at a core reset's assertion), both layouts laid out anew (run r30) | SIGNOFF PASS of all three configurations, 30 checks each (run r30), and at the release bars (run r31) |

Release 1.1 blanks the lead-in cable. Positions below `FIRST_POSITION` give
no record, and the reset value 0 keeps the behaviour of release 1.0. Its
change to the RTL, model and bench is part of the sources from release 1.2
on. Release 1.2 keeps release 1.1's function, outline, pins, pin order, macro
placement, power grid and locked limits, and changes only the clock tree, the
scan order and what follows from them: repair, hold cells and routing
(*das_frontend specification*, section Clock tree). Release 1.2.1 adds five
cases and fixed `event_tready` patterns to the main bench and changes nothing
that builds the block, so its layout, netlists and views are release 1.2's
(*das_frontend specification*, section Verification). Release 1.3 keeps
release 1.2.1's RTL, synthesized netlist, bench, outline, pins, pin order,
macro placement, power grid and locked limits, and adds 70 groups of spare
cells after global placement, so that a later fix can be made on the metal
layers alone. Its placement, clock tree leaves, repair, routing and scan
chains are new (*das_frontend specification*, section Spare cells). Release
1.4 asks for records of coincident bands only: with `COINCIDENCE` set, a
position gives a record only if at least two bands raised an event there.
It was made on release 1.3's routed layout with spare cells and new wires on
Metal1 to Metal5, so every cell, the fill and the base layers stayed
(*das_frontend specification*, section Release 1.4 metal fix).

![Release 1.4's metal fix](doc/eco_1_4.png)

Release 1.4's fix (made by `make doc/eco_1_4.png` at e2ab50c): three spare
groups, 23 cells, the clamp and decode beside the write registers (`c1r3`),
the shadow and active register in a configuration group (`cfg0`) and the
two-band test on the records branch (`c3r4`), joined by 1,762 um of new
wire, of which 623 um carry the active value to the record builder (run
r22).

Release 1.5 folds release 1.4's change into the
sources (`rtl/`, `model/`, `tb/`, `tests/cases/`), whose RTL synthesizes to
release 1.4's reference netlist byte for byte, and lays that function out
anew with the flow at the 140 MHz grade's constraints, on the same outline,
pins, pin order, macro placement and power grid. The one database is signed
off at 125 MHz and at 140 MHz, so that the chips of two interrogator models
can use one hard macro. The macro branches of the clock tree now give the
SRAM reads their whole lead (*das_frontend specification*, section Release
1.5 speed grade). A first layout of the folded function at 125 MHz with
release 1.3's scripts, the baseline (run r24), and a trial at 140 MHz (run
r25) came before it.

Release 1.6 lays out release 1.5's synthesized
netlist a second time, byte for byte the same, on a portrait outline
(1,992.48 x 3,182.76 um) with the demodulator's ports on the north edge, the
event ports on the south edge and the clock, reset, scan and test pins on the
west edge, for a chip whose routing directions do not allow release 1.5's
macro to be turned. The function, RTL, bench and cases are release 1.5's, and
the landscape macro, its grades and its views do not change. One flow builds
both layouts: `make FLOORPLAN=portrait` takes the portrait's outline, edges,
macro column, clock root and spare grid from `flow/layouts/portrait.tcl`
and builds into `build/das_frontend_portrait` (*das_frontend
specification*, section Release 1.6 portrait layout). The clock report
changed with it: each pair's lead is judged over its own capture flops, with
a window per period and layout, the slowest read and the `A_CLK` slew
(section Lead window).

Release 1.7 is the last release. It mends two faults of the RTL, and both
layouts are laid out anew from the mended sources with release 1.6's flow and
settings, on the same outlines, pins, pin orders, macro placement and power
grids (run r30). A frame whose last pulse runs on past position 1023 now
reports every input error up to its last beat, since the record builder waits
for the frame's count before it decides the summary, and at a core reset's
assertion the event FIFO's write index, which no longer has an asynchronous
clear, can no longer pass over words that the event side still sends
(*das_frontend specification*, sections Records and summaries and Event FIFO
and output slice). Two generated cases run alone (`make bench-cases`:
`long_last_pulse` and `short_frame`) and a bench of the FIFO alone under a
skewed reset (`make fifo-reset-bench`) each fail on the RTL before its mend.
The final stage gained an ECO step on the extracted layout, which takes a
size-1 buffer or inverter to size 4 where it sits on a path within 0.10 ns
of a setup miss with a stage over 0.20 ns, or drives more than its library
load limit. On the release layouts it changed one buffer of the landscape, on
a tied reset net that sign-off's electrical check had found at 2.64 ns of
slew; on the first layout of the mend (commit e54b2d7) it took two read
buffers of band 0 and closed a miss of -0.051 ns at 140 MHz.

## Status

Release 1.7 is commit e7ebe83. From fresh clones of it with empty build
folders, `make signoff SIGNOFF_FLAGS=--release` (stopped once the landscape's
part was done) and `make FLOORPLAN=portrait signoff SIGNOFF_FLAGS=--release`
rebuilt both layouts byte for byte as run r30's and gave **SIGNOFF PASS** of
all three configurations at the release bars, with every own check of both
layouts and grades passing (run r31). Both layouts also gave SIGNOFF PASS with
`--record` in the working tree (run r30): `signoff/das_frontend.toml`
(125 MHz) and `signoff/das_frontend_140.toml` (140 MHz) on the landscape
layout and `signoff/das_frontend_portrait.toml` on the portrait, 30 checks
each, with every own check of both layouts and grades passing. The kit's
extra DRC rules ran on each release GDS in a run of their own, 862 rules with
no marker: the landscape's in 6,065 s, the portrait's in 4,196 s (run r30). The views in
`views/` and `views/portrait/` are release 1.7's.

Open, in `signoff/pending`: a row for each of four mutant draws on the
folded design, with every survivor and every mutant that only the second
bench catches, each with its reason and what was tried. The main bench alone
catches 22 of 30 of the seed 2 draw, below the bar of 26, because its eight
misses change no port; the default draw, which binds, gives 28 of 30 and 17
of 20 with the main bench alone. The block is one flat level, so there is no
timing across levels to run. Of release 1.5's review findings
(*das_frontend design review*), H4 (band 2's branch takes a third trunk
stage by a few microns) stays open on the landscape layout, whose clock
settings did not change. Of release 1.7's, K2 (a last pulse stopped past
position 1023 without its last beat keeps the records gate open) is stated
and has no test of its own.

Every target of both layouts is met. The tightest margins are the 140 MHz
grade's setup (+0.264 ns), the landscape's register skew (0.283 ns of 0.30)
and hold at the fast corner: +0.061 ns on the landscape (the broadband
unit's zero-crossing bus into band 0's filter) and +0.045 ns on the portrait
(`scan_in[4]` into its chain). Figures come from sign-off
and the project's clock report, idle-power and floorplan checks of run r30,
at the slow corner unless stated.

| item | target | landscape, 125 MHz | landscape, 140 MHz | portrait, 125 MHz |
|---|---|---|---|---|
| worst setup slack, every mode | +0.40 ns at 125 MHz, 0 at 140 MHz | +1.122 (func) / +3.201 ns (shift) | +0.264 (func) / +3.201 ns (shift) | +1.099 (func) / +3.330 ns (shift) |
| hold, fast and slow | met | +0.061 / +0.284 ns | +0.061 / +0.284 ns | +0.045 / +0.292 ns |
| core_clk register skew | at most 0.30 ns | 0.254 ns (clock report) / 0.283 ns (sign-off) | the same layout and tree | 0.235 ns (clock report) / 0.237 ns (sign-off) |
| mean core_clk register insertion | at most 2.40 ns | 2.327 ns (clock report) / 2.269 ns (sign-off) | the same | 2.328 ns (clock report) / 2.271 ns (sign-off) |
| each pair's lead over its earliest capture flop | 125 MHz: 0.78 to 2.84 ns slow, 0.34 to 2.00 ns fast, read at most 8.46 ns; 140 MHz: 1.32 to 2.90 ns slow, 0.34 to 2.00 ns fast, read at most 8.15 ns | 1.354 to 1.656 ns slow, 0.559 to 0.686 ns fast, read 8.043 ns | the same | 1.360 to 1.540 ns slow, 0.544 to 0.656 ns fast, read 8.114 ns |
| each pair's `A_CLK` slew | at most 0.35 ns | 0.048 ns slow | the same | 0.048 ns slow |
| hold cells, spare delay cells apart | at most 1,000 | 483 | the same | 585 |
| standard-cell power, typical, full load and idle | 125 MHz: at most 111.44 and 2.226 mW; 140 MHz: 111.44 mW plus 12% of the free-running power at 125 MHz; idle at most 15% at both corners | 107.063 / 2.029 mW; idle 1.89% / 1.95% (typical / slow) | 107.367 / 2.231 mW (ceiling 111.680 mW); idle 2.08% / 2.13% | 106.166 / 2.173 mW; idle 2.05% / 2.10% |
| power of sign-off's workload, standard cells | at most 133.52 mW (125 MHz), 149.6 mW (140 MHz) | 129.35 mW | 144.83 mW | 128.53 mW |
| sustained throughput, bit-exact | at least 102.4 MS/s | 102.4 MS/s (locked case) | 114.7 MS/s (locked case at 7.142 ns) | 102.4 MS/s (locked case) |
| outline | landscape 3,192.00 x 1,988.28 um (6.35 mm2 at most); portrait 1,980 to 2,000 x 3,170 to 3,210 um, 6.34 to 6.35 mm2 | 3,192.00 x 1,988.28 um, 6.3466 mm2 | the same | 1,992.48 x 3,182.76 um, 6.3416 mm2 |
| spare cells | release 1.3's rules, every register within 300 um of a group of its clock domain | 70 groups; reach 262 um (core_clk), 209 um (event_clk) | the same | 72 groups (48 on a 4 x 12 grid); reach 268 um (core_clk), 114 um (event_clk) |
| static IR drop | 3% per rail | 0.122% (1.47 mV) | 0.137% (1.65 mV) | 0.160% (1.92 mV) |
| DRC and LVS | clean, the extra rules once | drc 3 of 3, lvs 10 of 10, extra rules (862) no marker | the same | drc 3 of 3, lvs 10 of 10, extra rules (862) no marker |
| sign-off | SIGNOFF PASS and `--release` | 30 checks (r30); 30 at the release bars, lock run apart (r31) | 30 checks (r30); 30 at the release bars, lock run apart (r31) | 30 checks (r30); 31 at the release bars (r31) |

The planned size is the first synthesis at five bands (89,754 cells, run
r01), which replaced the plan's first estimate of 105,000. The mended RTL
synthesizes to 89,967 cells; the landscape layout places 108,347 cells with
70 spare groups and the portrait 107,379 with 72 (run r30). Nothing
was added to reach a count.


## Earlier releases

Release 1.0 is commit 0fedb8c, release 1.1 is commit 29fe54f, release 1.2
is commit cc48acb, release 1.2.1 is commit 4418db9, release 1.3 is commit
7653ff1, release 1.4 is commit e2ab50c, release 1.5 is commit 27d9a4d and release 1.6 is commit 7ff278a. From a clean clone of the first,
`make final views` rebuilds release 1.0's database and views byte for byte,
and from the second `make eco eco-views` rebuilds release 1.1's, with
release 1.0's layout built first as its start (run r11 showed both). At
cc48acb and at 4418db9 `make signoff` rebuilds release 1.2's layout (runs
r15 and r17), which release 1.2.1 keeps. From release 1.3's commit, `make
RELEASE=1.2.1 final views` rebuilds release 1.2.1's database and views in
`build/das_frontend_1_2_1` (run r20). From release 1.4's commit, `make
signoff` rebuilds release 1.3's layout, then release 1.4's metal fix on it
(`make fix fix-views`), and signs off both (run r23): release 1.3's DEF and
netlists byte for byte run r19's, release 1.4's run r22's. At cad3ad7 `make
signoff` rebuilds the baseline of release 1.5 at 125 MHz (run r24), and
`make final GRADE=140` there builds run r25's trial layout in
`build/das_frontend_140`. At 27d9a4d `make signoff SIGNOFF_FLAGS=--release`
rebuilds and signs off release 1.5 at both grades (run r27), and at 7ff278a
it rebuilds release 1.5's landscape layout byte for byte beside release 1.6's
portrait and signs off all three configurations (run r29). From release 1.7
on, main builds new layouts of the mended RTL. The final stage's ECO step
that took two read buffers of band 0 to size 4 runs at 503c2e9 on the first
layout of the mend (e54b2d7's RTL); at the release it still runs and finds
one buffer on the landscape.

A sign-off run at an earlier release's commit compares that commit's files
with the lock as it stands at the time of the run, so its lock check fails
whenever the lock holds a file that the commit does not match; the lock now
holds release 1.4's case files, which release 1.3's commit lacks, and the
folded main bench, which release 1.4's commit lacks. The records of releases
1.0, 1.1, 1.2, 1.2.1, 1.3, 1.4, 1.5 and 1.6 are runs r09, r11, r15, r17, r20,
r23, r27 and r29, made when each commit matched the lock, and release 1.7's
is run r31.

## Tools

Sign-off is the installed `signoff` command, which the project needs and does
not contain. The team's synthesis, place-and-route, simulation and
equivalence tools, their versions and which step each runs are in
`tools/README.rst`, with the make includes that call them.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog, one module per file |
| `tb/` | the self-checking testbench, the second bench, the FIFO's reset bench and the gate-level benches |
| `model/` | the reference model and the generator of the bench cases |
| `tests/cases/` | generated bench stimulus and expected words |
| `constraints/` | SDC for the func and shift modes and for the flow |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, views, GDS and picture scripts; `flow/layouts/portrait.tcl`, the portrait layout's settings |
| `checks/` | the project's own checks of what sign-off does not measure |
| `signoff/` | the sign-off configurations of the landscape layout's two grades and of the portrait layout, what they share, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `views/` | the landscape macro's committed views (release 1.7): LEF, Liberty for both grades, an SDC per grade and mode, and the pin order, which is unchanged since release 1.0; `views/portrait/`, the portrait macro's (release 1.7): LEF, Liberty, an SDC per mode and its pin order, unchanged since release 1.6 |
| `designs/` | the 140 MHz grade's and the portrait layout's design descriptions, generated from `design.json` |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the make includes for the team's tools, the synthesis script, versions |

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow scripts'
IHP platform in `$FLOW_HOME`, Verilator, Yosys, OpenROAD, KLayout and the
team's synthesis, place-and-route, simulation and equivalence tools, whose
versions and uses are in `tools/README.rst`. Sign-off is the installed
`signoff` command, which the project needs and does not contain.

The test command, which CI runs:

    make ci

It checks the model and the generated cases, runs the second bench on the
RTL, runs the bench, coverage and mutants through sign-off, runs the
1,400-cycle case at 7.142 ns, the cases that run alone and the FIFO's reset
bench, checks that the 140 MHz and portrait design
descriptions are current, builds both layouts at full size through detailed
routing with their views, runs sign-off's early checks on each placement
(both grades on the landscape one) and its layout and timing checks and its
comparison of the committed views on each routed layout, repeats the timing
checks and the comparison for the 140 MHz grade on the landscape layout,
proves the landscape's routed netlist equal to the RTL and runs the
floorplan (with its spare-cell rules), clock report, scan shift, four-state,
TopMetal2 and view read-back checks, the clock report and read-back for each
grade and layout. After synthesis the steps run in five lanes side by side,
each at a pinned thread count: the bench side, the landscape layout, the
landscape layout's own checks, the proofs and the portrait layout with its
checks. A step that does nothing fails. The idle-power check and the rest of
sign-off (power, IR drop, drc, lvs, gate simulation, goals and record among
them) run in `make signoff` and not in CI, because their simulations and
decks take most of an hour. Every committed case must come out of the
generator unchanged. The time of the last CI run is in `tools/README.rst`.
`make signoff` rebuilds every stage that changed and the views of both
layouts, runs sign-off of the landscape layout's two grades one after the
other (with `SIGNOFF_FLAGS=--release` at the release bars) and its own checks,
those that differ by grade at each grade (`checks-140`), then the same for
the portrait layout (`make FLOORPLAN=portrait signoff`). Every layout target
takes `FLOORPLAN=portrait` for the portrait layout. Other targets: `make
cases`, `make bench`, `make bench-140`, `make bench-cases`, `make
fifo-reset-bench`, `make internal-bench`, `make synth`,
`make place`, `make final`, `make views`, `make view-readback`, `make
view-readback-140`, `make idle-power`, `make idle-power-140`, `make
clock-report`, `make clock-report-140`, `make timing-classes`, `make
pictures`, `make early-140`, `make grade-description` and `make
layout-description`.
