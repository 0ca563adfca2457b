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

The picture shows release 1.3's routed layout (run r19), whose cells release
1.4 keeps, with its standard
cells coloured by unit and each SRAM labelled by its pair (`make
doc/units.png`). Registers carry their unit in their names, and every other
gate takes the unit of the nearest register, macro or output port that it
feeds. The west macro column holds bands 0 and 1 with the broadband pair
between them, the east column bands 2, 4 and 3. Each band filter sits against
its own pair, the filters of bands 0 and 1 in the north-west and south-west
and those of bands 2 and 3 in the north-east and south-east, with band 4's
filter in the east middle. The detectors of bands 0 and 2 stand in two
columns between the north filters, those of bands 1 and 3 between the south
ones, and band 4's in the middle. The records, FIFO and output logic lie east
of the centre under band 2's filter, and the broadband logic with the
demodulator input beside the broadband pair, next to the stream's pins on the
west edge. Frame control sits in small patches between the units. The routed
layout with its grid is `doc/layout.png`, and release 1.0's unit picture
`doc/units_1_0.png`.

![Spare groups](doc/spares.png)

The 70 groups of spare cells of release 1.3 over the same units (`make
doc/spares.png`): a grid over the centre, two groups in each macro channel,
one in each column gap and groups among the registers of the configuration,
records and event branches. Each marker takes the colour of its flops' clock
branch, and a round one is on a free-running branch. Every register has a
group of its own clock domain within 300 um (*das_frontend specification*,
section Spare cells).

![Clock tree](doc/clock_tree.png)

The core clock's tree of release 1.3 (`make doc/clock_tree.png`). Two root
buffers and the six macro branches' gate copies stand by the `core_clk` pin
on the south edge, with the 13 unit clock gates just above. Each gate's head
buffer sends a trunk of strong buffers to each tap of its branch (red rings),
where the tree builder's leaves begin (dots). The pads (orange) that balance
the taps stand at the heads and at the trunks' starts. The macro branches
(purple) run straight to the pairs' channels. Release 1.1's tree, built by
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
It is made on release 1.3's routed layout with spare cells and new wires on
Metal1 to Metal5, so every cell, the fill and the base layers stay
(*das_frontend specification*, section Release 1.4 metal fix). Its RTL,
model, bench and case changes are `eco/coincidence.patch`, which make
applies to a copy in `build/das_frontend_1_4`, so release 1.3's sources stay
as they are and `make signoff` signs off both releases.

![Release 1.4's metal fix](doc/eco_1_4.png)

Release 1.4's fix (`make doc/eco_1_4.png`): three spare groups, 23 cells,
the clamp and decode beside the write registers (`c1r3`), the shadow and
active register in a configuration group (`cfg0`) and the two-band test on
the records branch (`c3r4`), joined by 1,762 um of new wire, of which 623 um
carry the active value to the record builder (run r22).

## Status

Release 1.4 is commit e2ab50c. On a fresh clone of it with an empty build
folder, `make signoff` built release 1.3, then the fix on its routed layout,
gave **SIGNOFF PASS** for both configurations (release 1.3's and
`signoff/das_frontend_1_4.toml`, each with its record check matching
`runs/signoff.csv`) and every own check passed on both layouts, and
`signoff run signoff/das_frontend_1_4.toml --release` gave SIGNOFF PASS (run
r23). The kit's extra DRC rules ran on the fix's GDS in a run of their own.
The hand-off views of release 1.4 are written from the fixed database, and
the committed copies are in `views/release_1_4`; those of release 1.3 stay in
`views/` (`doc/integration.rst`, section Release 1.4, lists the spares used,
the capacity left, the layers that changed and what the chip must do).

Open, in `signoff/pending`: a row for each of four mutant draws with every
survivor and every mutant that only the second bench catches, each with its
reason and what was tried, and a row that gives release 1.4's four draws,
whose mutants in the new lines are all caught. The main bench alone catches
22 of 30 of the seed 2 draw, below the bar of 26, because its eight misses
change no port. The block is one flat level, so there is no timing across
levels to run, and the constraints set no clock-path slew limit beyond
sign-off's, which its clocks check judges.

Release 1.4's targets, against release 1.3. Figures come from sign-off and
the project's clock report, idle-power and floorplan checks on the fixed
layout of run r22, at the slow corner unless stated. Release 1.3's targets
against release 1.2 are in runs r19 and r20.

| target | release 1.4 target | release 1.3 (r19) | release 1.4 (r22) |
|---|---|---|---|
| frozen, from release 1.3's routed layout | PASS keeping ports, pins, pin order, outline, placement, base layers and clock tree; 0 cells added, removed, resized, moved | none | PASS, 11 of 11 items (the seven and TopVia1, TopMetal1, TopVia2, TopMetal2); 0 added, removed, resized, moved; 55 nets rerouted (at most 104) |
| worst setup slack, every mode | at least +0.40 ns | +0.614 ns (func), +3.075 ns (shift) | +0.614 ns (func), +3.072 ns (shift) |
| hold, fast and slow | met | +0.084 / +0.317 ns | +0.084 / +0.317 ns |
| core_clk register skew, slow | at most 0.30 ns | 0.207 ns (clock report), 0.233 ns (sign-off) | 0.208 ns (clock report), 0.233 ns (sign-off) |
| each pair's lead over its own unit's registers, slow | 0.80 to 1.15 ns, macro input hold met at the fast corner | 1.081 to 1.146 ns, +0.200 ns (fast, `A_DIN`) | 1.081 to 1.146 ns, +0.200 ns (fast, `A_DIN`) |
| mean core_clk register insertion, slow | at most 2.40 ns | 2.319 ns (clock report), 2.263 ns (sign-off) | 2.319 ns (clock report), 2.263 ns (sign-off) |
| hold cells, spare delay cells that the fix uses apart | at most 1,000 | 948, 70 spare delay cells apart | 948, 70 spare delay cells apart, none used by the fix |
| standard-cell power, typical, full load and idle | at most 111.44 and 2.226 mW; idle ratio 15% at both corners | 105.711 / 1.917 mW; 1.81% / 1.87% | 105.712 / 1.917 mW; 1.81% / 1.87% |
| static IR drop | 3% per rail | 0.09% (1.10 mV) | 0.09% (1.10 mV) |
| DRC and LVS | clean, and the kit's extra rules once with no marker | drc 3 of 3, lvs 10 of 10, extra rules no marker | drc 3 of 3, lvs 10 of 10, the extra rules (862) in a run of their own with no marker |
| sign-off | SIGNOFF PASS of both configurations on the locked limits, and `--release` of the fix's | 31 checks (run r20) | both configurations PASS, 31 and 32 checks, and `--release` of the fix's, 32 checks (run r23) |
| power at full load (sign-off's workload) | standard cells at most 133.52 mW | 173.6 mW (128.07 mW standard cells) | 173.6 mW (128.08 mW standard cells) |

The planned size is the first synthesis at five bands (89,754 cells, run
r01), which replaced the plan's first estimate of 105,000. Release 1.3's
synthesis has 89,990 cells, as release 1.1's patched netlist, and the layout
adds 1,960 spare cells. Release 1.4's reference, the patched copy's
synthesis, has 90,093 cells, while its layout has release 1.3's cells, 23
spares of them now in use. Nothing was added to reach a count.

## Earlier releases

Release 1.0 is commit 0fedb8c, release 1.1 is commit 29fe54f, release 1.2
is commit cc48acb, release 1.2.1 is commit 4418db9 and release 1.3 is commit
7653ff1. Release 1.3 is still built and signed off by `make signoff` from
every later commit, as the start of release 1.4. From a clean clone of
the first, `make final views` rebuilds release 1.0's database and views byte
for byte, and from the second `make eco eco-views` rebuilds release 1.1's,
with release 1.0's layout built first as its start (run r11 showed both). At
cc48acb and at 4418db9 `make signoff` rebuilds release 1.2's layout (runs r15
and r17), which release 1.2.1 keeps. From release 1.3's commit, `make
RELEASE=1.2.1 final views` rebuilds release 1.2.1's database and views in
`build/das_frontend_1_2_1`: the DEF and netlists byte for byte, the GDS equal
apart from its header dates, and the views apart from the build folder named
in their first line. Run r20 showed it.

A sign-off run at an earlier release's commit compares that commit's files
with the lock as it stands at the time of the run, so its lock check fails
whenever the lock holds a file that the commit does not match. The records of
releases 1.0, 1.1, 1.2, 1.2.1 and 1.3 are runs r09, r11, r15, r17 and r20,
made when each commit matched the lock.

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
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `views/` | the committed hand-off views (LEF, Liberty, SDC and pin order) of release 1.3, and of release 1.4 in `views/release_1_4`; the pin order file is unchanged since release 1.0 |
| `eco/` | release 1.4's patch to the RTL, model, bench and cases, and its table of spare cells |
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
RTL, runs the bench, coverage and mutants through sign-off, builds the layout
at full size through detailed routing and its views, runs sign-off's layout
and timing checks and its comparison of the committed views on it, proves the
routed netlist equal to the RTL and runs the floorplan (with its spare-cell
rules), clock report, scan shift, four-state, TopMetal2 and view read-back
checks. It then does the same for release 1.4: the patched model and cases,
the patched bench with coverage and mutants, the reference synthesis, the
metal fix, the floorplan check with the spare table, sign-off's layout,
timing and frozen checks, the clock report, the two proofs, scan shift,
four-state, the view read-back and the layer comparison with release 1.3's
GDS. The idle-power check
and the rest of sign-off (power, IR drop, drc, lvs, gate simulation, goals and
record among them) run in `make signoff` and not in CI,
because their simulations and decks take most of an hour. Every committed case,
release 1.1's included, must come out of the generator unchanged. The time of
the last CI run is in `tools/README.rst`. `make signoff` rebuilds every stage
that changed and the views, and runs sign-off and the own checks on the
layout, then builds release 1.4 on release 1.3's layout and signs it off
with `signoff/das_frontend_1_4.toml` and the same own checks. Other targets:
`make cases`, `make bench`, `make internal-bench`,
`make synth`, `make place`, `make final`, `make views`, `make view-readback`,
`make idle-power`, `make clock-report`, `make pictures`, `make
RELEASE=1.2.1 final views` for release 1.2.1's layout, and for release 1.4
`make fix-source`, `make fix-synth`, `make fix`, `make fix-views`, `make
fix-checks`, `make fix-floorplan-check`, `make fix-equivalence-final` and
`make fix-gds-layers`.
