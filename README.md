# das_frontend

The front end of a distributed acoustic sensing event classifier, as one flat
hard macro in IHP SG13G2. It takes the phase demodulator's strain-rate stream,
one fiber position per 125 MHz core cycle, removes the DC level, counts zero
crossings, filters five bands, sums their energy over a frame of pulses and
tests every position against its own background and its neighbours. Each alarm
leaves as a 32-bit record on an AXI4-Stream port in the event processor's
100 MHz clock domain. Per-position state lives in twelve 512x64 single-port
SRAMs, read and written back once per pulse.

![Standard cells by unit](doc/units_1_0.png)

The picture shows release 1.0's routed layout (run r07) with its standard
cells coloured by unit and each SRAM labelled by its pair. `make
doc/units.png` draws the same picture of the current layout. Registers carry
their unit in their names, and every other gate takes the unit of the nearest
register, macro or output port that it feeds. The west macro column holds
bands 0 and 1 with the broadband pair between them, the east column bands 2, 4
and 3. Each band filter sits against its own pair, the filters of bands 0 and
1 in the north-west and south-west of the centre and those of bands 2 and 3 in
the north-east and south-east, with band 4's filter in the east middle. The
detectors lie inward of their filters, the FIFO and output logic in the north
centre with the record builder at its south-west corner, and the broadband
logic and the demodulator input beside the broadband pair, next to the
stream's pins on the west edge. Frame control sits in small patches over the
centre. The routed layout with its grid is `doc/layout.png`, and release 1.1's
ECO region `doc/eco_region_1_1.png` (run r10).

## Releases

| release | commit | what | sign-off |
|---|---|---|---|
| 1.0 | 0fedb8c | the block at RTL freeze (ebb24c2), layout of run r07 | SIGNOFF PASS, 31 checks, and `--release` (run r09) |
| 1.1 | 29fe54f | `FIRST_POSITION` (address 0x07), an ECO on release 1.0's routed layout (run r10) | SIGNOFF PASS of both configurations, and `--release` of the ECO's, 32 checks (run r11) |

Release 1.1 blanks the lead-in cable. Positions below `FIRST_POSITION` give
no record, and the reset value 0 keeps the behaviour of release 1.0. It was
made as an ECO on release 1.0's routed database, which added 132 cells,
removed 5 and moved none, with the pins, pin order and outline unchanged (run
r10). Its change to the RTL, model and bench is now part of the sources, and
the next release is built from them by the normal flow.

## Status

Release 1.0's RTL was frozen at commit ebb24c2 with `BANDS` = 5, and the
sources now hold release 1.1's change as well. Both releases are signed off:
each `signoff run` gave **SIGNOFF PASS** (31 checks for release 1.0, 32 for
release 1.1's configuration, whose record check now has its figures) with its
figures in `runs/signoff.csv`, and the project's own checks passed on both
layouts (run r11). The hand-off views (GDS, netlists, LEF, Liberty at the slow
and fast corners for both modes, SPEF, SDC and pin order) are written from
each release's database (`doc/integration.rst`). The committed copies in
`views/` are release 1.0's, and release 1.1's are in `views/release_1_1/` at
commit 29fe54f.

Open, in `signoff/pending`: surviving mutants, each with its reason. The block
is one flat level, so there is no timing across levels to run, and the
constraints set no clock-path slew limit beyond sign-off's, which its clocks
check judges.

| target | limit | release 1.0 (r07, 05a90bc) | release 1.1 (r10, r11) |
|---|---|---|---|
| core clock, setup, slow corner | 8.0 ns period | +0.247 ns worst slack, every mode | +0.246 ns |
| event clock, setup, slow corner | 10.0 ns period | +2.792 ns worst slack | +2.792 ns |
| hold, every corner | met | +0.062 ns worst slack (fast corner) | +0.062 ns |
| sustained throughput | 102.4 MS/s or more | 102.400 MS/s (bench run sustained, b45b147) | 102.400 MS/s |
| idle standard-cell power | 15% of full load at most | 2.32% typical (2.712 of 116.8 mW), 2.37% slow (2.220 of 93.5 mW) | 2.32% typical (2.716 of 116.8 mW), 2.38% slow (2.223 of 93.5 mW) |
| outline | 1.6:1, die area 6.340 to 6.350 mm2 | 3,192.00 x 1,988.28 um (1.605), 6.347 mm2 | unchanged |
| utilization | 62% | 62.8% (1.924 mm2 cells, 1.801 mm2 macros) | 62.9% (1.927 mm2 cells) |
| signal layers | Metal1 to Metal5, nothing on TopMetal2 | met | met |
| static IR drop | 3% per rail | 0.29% VDD (3.45 mV), 0.24% VSS, fed from the TopMetal1 pins | 0.29% VDD (3.45 mV), 0.24% VSS |
| DRC and LVS | no marker | drc 3 of 3 (main, back-end and well rules, and the extra rules in a run of their own), lvs 10 of 10 | drc 3 of 3 (and the extra rules, 862, in a run of their own), lvs 10 of 10 |
| cells | planned about 90,000, size bar 180,000 | 89,742 synthesized at `BANDS` = 5 | 89,990 synthesized (patched copy) |
| mutants | 26 of 30 and 14 of 20 | 30 and 19 (default draw), 28 and 19 (seed 2, bench of 76de4aa) | 30 and 19 (default draw), 28 and 19 (seed 2), on the patched RTL |
| power at full load | reported | 183.8 mW | 183.8 mW |

The planned size is the first synthesis at five bands (89,754 cells, run
r01), which replaced the plan's first estimate of 105,000. Nothing was added
to reach a count.

## Earlier releases

Release 1.0 is commit 0fedb8c and release 1.1 is commit 29fe54f. From a clean
clone of either commit, `make final views` rebuilds release 1.0's database and
views byte for byte, and `make eco eco-views` rebuilds release 1.1's, with
release 1.0's layout built first as its start (run r11 showed both). Their
sign-off records stay runs r09 and r11.

A sign-off run at either commit now fails the lock check. The lock follows the
current bench, which is release 1.1's patched bench folded into `tb/`, and
both commits still hold release 1.0's bench there.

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
| `views/` | the committed hand-off views (LEF, Liberty, SDC and pin order) of release 1.0 |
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
routed netlist equal to the RTL and runs the floorplan, scan shift,
four-state, TopMetal2 and view read-back checks. Every committed case,
release 1.1's included, must come out of the generator unchanged. The time of
the last CI run is in `tools/README.rst`. `make signoff` rebuilds every stage
that changed and the views, and runs sign-off and the own checks on the
layout. Other targets: `make cases`, `make bench`, `make internal-bench`,
`make synth`, `make place`, `make final`, `make views`, `make view-readback`,
`make idle-power`, `make clock-report`, `make pictures`.
