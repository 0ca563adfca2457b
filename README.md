# das_frontend

The front end of a distributed acoustic sensing event classifier, as one flat
hard macro in IHP SG13G2. It takes the phase demodulator's strain-rate stream,
one fiber position per 125 MHz core cycle, removes the DC level, counts zero
crossings, filters five bands, sums their energy over a frame of pulses and
tests every position against its own background and its neighbours. Each alarm
leaves as a 32-bit record on an AXI4-Stream port in the event processor's
100 MHz clock domain. Per-position state lives in twelve 512x64 single-port
SRAMs, read and written back once per pulse.

![Standard cells by unit](doc/units.png)

The picture shows release 1.5's routed layout (run r26), release 1.4's
function on a new layout that closes at 140 MHz, with its standard cells coloured by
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

The 70 groups of spare cells, placed by release 1.3's rules, over the same units (`make
doc/spares.png`): a grid over the centre, two groups in each macro channel,
one in each column gap and groups among the registers of the configuration,
records and event branches. Each marker takes the colour of its flops' clock
branch, and a round one is on a free-running branch. Every register has a
group of its own clock domain within 300 um (*das_frontend specification*,
section Spare cells).

![Clock tree](doc/clock_tree.png)

The core clock's tree of release 1.5 (`make doc/clock_tree.png`). Two root
buffers and the six macro branches' gate copies stand by the `core_clk` pin
on the south edge, with the 13 unit clock gates just above. Each gate's head
buffer sends a trunk of strong buffers to each tap of its branch (red rings),
where the tree builder's leaves begin (dots). The pads (orange) that balance
the taps stand at the heads and at the trunks' starts. The macro branches
(purple) run to the pairs' channels in stages of up to 1,400 um, with no
delay buffer, and their last stage drives both clock pins of its pair, so
that each pair leads its unit's registers by 1.25 to 1.60 ns. Release 1.1's tree, built by
the tree builder from the root alone, is `doc/clock_tree_1_1.png` (run r12).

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

Release 1.5 is the last release. It folds release 1.4's change into the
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

## Status

Release 1.5 is commit 27d9a4d. On a fresh clone with an empty build folder,
`make signoff SIGNOFF_FLAGS=--release` built the layout and gave **SIGNOFF
PASS** at the release bars on both `signoff/das_frontend.toml` (125 MHz)
and `signoff/das_frontend_140.toml` (140 MHz), with every own check of both
grades passing (run r27). Both configurations also gave SIGNOFF PASS
without the release bars, 30 checks each, on the same layout in the working
tree (run r26). The kit's extra DRC
rules ran once on the release GDS in a run of their own, 862 rules with no
marker (run r26). The views in `views/` are release 1.5's.

Open, in `signoff/pending`: a row for each of four mutant draws on the
folded design, with every survivor and every mutant that only the second
bench catches, each with its reason and what was tried. The main bench alone
catches 22 of 30 of the seed 2 draw, below the bar of 26, because its eight
misses change no port. The block is one flat level, so there is no timing
across levels to run, and the constraints set no clock-path slew limit
beyond sign-off's, which its clocks check judges. Open for a later release
are review findings H1 to H5 (*das_frontend design review*): the clock
report judges the lead window over each unit's register mean while the
reads are captured in the channel, its fast window cannot bind, its slow
upper bound came from the flow's extraction, band 2's branch takes a third
trunk stage by a few microns, and no check reads the macro clock pins' slew
per pair. Sign-off's setup, hold and clock checks judge those paths in both
grades.

Both grades' targets are met. The SRAM reads stay the tightest paths at
140 MHz: +0.202 ns at sign-off on band 0's pair, whose read select is the
slowest, and +0.263 ns on band 2's, whose clock branch is the longest, short
of the plan's aim of about +0.3 ns on these two pairs. The register paths
keep at least +0.248 ns (the broadband unit, run r26). Figures come from
sign-off and the project's clock report, idle-power and floorplan checks of
run r26, at the slow corner unless stated; release 1.4 (run r22) and the
baseline (run r24) were signed off at 125 MHz only.

| item | target | release 1.4 (r22) | baseline (r24) | release 1.5, 125 MHz (r26) | release 1.5, 140 MHz (r26) |
|---|---|---|---|---|---|
| worst setup slack, every mode | +0.40 ns at 125 MHz, 0 at 140 MHz | +0.614 / +3.072 ns | +0.734 / +2.574 ns | +1.060 (func) / +3.104 ns (shift) | +0.202 (func) / +3.104 ns (shift) |
| hold, fast and slow | met | +0.084 / +0.317 ns | +0.099 / +0.344 ns | +0.075 / +0.277 ns | +0.075 / +0.277 ns |
| core_clk register skew | at most 0.30 ns | 0.208 / 0.233 ns | 0.209 / 0.229 ns | 0.243 ns (clock report) / 0.224 ns (sign-off) | the same layout and tree |
| mean core_clk register insertion | at most 2.40 ns | 2.319 / 2.263 ns | 2.322 / 2.264 ns | 2.314 ns (clock report) / 2.256 ns (sign-off) | the same |
| each pair's lead over its unit's registers | 1.20 to 3.00 ns slow, 0 to 2.00 ns fast (release 1.4: 0.80 to 1.15 ns slow) | 1.081 to 1.146 ns | 1.064 to 1.146 ns | 1.245 to 1.600 ns slow, 0.513 to 0.663 ns fast | the same |
| hold cells, spare delay cells apart | at most 1,000 | 948 | 919 | 547 (439 from repair, 108 under the macro inputs) | the same |
| standard-cell power, typical, full load and idle | 125 MHz: at most 111.44 and 2.226 mW; 140 MHz: 111.44 mW plus 12% of the free-running power at 125 MHz; idle at most 15% at both corners | 105.712 / 1.917 mW | 107.441 / 2.173 mW | 106.857 / 2.142 mW; idle 2.00% / 2.06% (typical / slow) | 107.178 / 2.360 mW (ceiling 111.693 mW); idle 2.20% / 2.25% |
| power of sign-off's workload, standard cells | at most 133.52 mW (125 MHz), 149.6 mW (140 MHz) | 128.08 mW | 129.68 mW | 129.15 mW | 144.61 mW |
| sustained throughput, bit-exact | at least 102.4 MS/s | 102.4 MS/s | 102.4 MS/s | 102.4 MS/s (locked case) | 114.7 MS/s (locked case at 7.142 ns), 102.412 MS/s (1,400-cycle case) |
| spare cells | 70 groups, every register within 300 um of a group of its clock domain | as planned | reach 261 / 198 um | floorplan check 0 failed; reach 263 um (core_clk), 207 um (event_clk) | the same |
| static IR drop | 3% per rail | 0.09% | 0.10% | 0.126% (1.51 mV) | 0.141% (1.69 mV) |
| DRC and LVS | clean, the extra rules once | clean, no marker | clean, no marker | drc 3 of 3, lvs 10 of 10, extra rules (862) no marker | the same |
| sign-off | SIGNOFF PASS and `--release` | 32 checks (r23) | 31 checks (r24) | 30 checks (r26); 31 checks at the release bars (r27) | 30 checks (r26); 31 checks at the release bars (r27) |

The planned size is the first synthesis at five bands (89,754 cells, run
r01), which replaced the plan's first estimate of 105,000. The folded
design synthesizes to 90,093 cells, release 1.4's reference netlist byte for
byte, and the layout adds 1,960 spare cells in 70 groups; 108,359 cells are
placed in all (run r26). Nothing was added to reach a count.

## Earlier releases

Release 1.0 is commit 0fedb8c, release 1.1 is commit 29fe54f, release 1.2
is commit cc48acb, release 1.2.1 is commit 4418db9, release 1.3 is commit
7653ff1, release 1.4 is commit e2ab50c and release 1.5 is commit 27d9a4d. From a clean clone of the first,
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
`build/das_frontend_140`.

A sign-off run at an earlier release's commit compares that commit's files
with the lock as it stands at the time of the run, so its lock check fails
whenever the lock holds a file that the commit does not match; the lock now
holds release 1.4's case files, which release 1.3's commit lacks, and the
folded main bench, which release 1.4's commit lacks. The records of releases
1.0, 1.1, 1.2, 1.2.1, 1.3, 1.4 and 1.5 are runs r09, r11, r15, r17, r20, r23
and r27, made when each commit matched the lock.

## Tools

Sign-off is the installed `signoff` command, which the project needs and does
not contain. The team's synthesis, place-and-route, simulation and
equivalence tools, their versions and which step each runs are in
`tools/README.rst`, with the make includes that call them.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog, one module per file |
| `tb/` | the self-checking testbench, the second bench and the gate-level benches |
| `model/` | the reference model and the generator of the bench cases |
| `tests/cases/` | generated bench stimulus and expected words |
| `constraints/` | SDC for the func and shift modes and for the flow |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, views, GDS and picture scripts |
| `checks/` | the project's own checks of what sign-off does not measure |
| `signoff/` | the sign-off configurations of the two grades and what they share, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `views/` | release 1.5's committed views: LEF, Liberty for both grades, an SDC per grade and mode, and the pin order, which is unchanged since release 1.0 |
| `designs/` | the 140 MHz grade's design description, generated from `design.json` |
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
1,400-cycle case at 7.142 ns, checks that the 140 MHz design description is
current, builds the layout at full size through detailed routing and its
views, runs sign-off's early checks of both grades on the placement and its
layout and timing checks and its comparison of the committed views on the
routed layout, repeats the timing checks and the comparison for the 140 MHz
grade on the same layout, proves the routed netlist equal to the RTL and
runs the floorplan (with its spare-cell rules), clock report, scan shift,
four-state, TopMetal2 and view read-back checks, the read-back for each
grade. After synthesis the steps run in four
lanes side by side, each at a pinned thread count: the bench side, the
layout, the layout's own checks and the proofs. The idle-power check and the
rest of sign-off (power, IR drop, drc, lvs, gate simulation, goals and
record among them) run in `make signoff` and not in CI, because their
simulations and decks take most of an hour. Every committed case must come
out of the generator unchanged. The time of the last CI run is in
`tools/README.rst`. `make signoff` rebuilds every stage that changed and the
views, runs sign-off of both grades one after the other (with
`SIGNOFF_FLAGS=--release` at the release bars) and then the own checks on
the layout, those that differ by grade at each grade (`checks-140`). Other
targets: `make cases`, `make bench`, `make bench-140`, `make internal-bench`,
`make synth`, `make place`, `make final`, `make views`, `make view-readback`,
`make view-readback-140`, `make idle-power`, `make idle-power-140`, `make
clock-report`, `make timing-classes`, `make pictures` and `make early-140`.
