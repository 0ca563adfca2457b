# das_frontend

The front end of a distributed acoustic sensing event classifier, as one flat
hard macro in IHP SG13G2. It takes the phase demodulator's strain-rate stream,
one fiber position per 125 MHz core cycle, removes the DC level, counts zero
crossings, filters five bands, sums their energy over a frame of pulses and
tests every position against its own background and its neighbours. Each alarm
leaves as a 32-bit record on an AXI4-Stream port in the event processor's
100 MHz clock domain. Per-position state lives in twelve 512x64 single-port
SRAMs, read and written back once per pulse.

![Routed layout](doc/layout.png)

The picture is the routed layout of run r07: bands 0 and 1 with the broadband
pair in the west column, bands 2, 4 and 3 in the east, each pair facing its
SRAM interface channel, and the band logic, control and FIFO in the centre.

## Status

The RTL is frozen at commit ebb24c2 with `BANDS` = 5. The figures below come
from run r07: the layout of commit 05a90bc, signed off whole with the benches
of commit b45b147, where `signoff run signoff/das_frontend.toml` gave
**SIGNOFF PASS** (31 checks) and recorded its figures in `runs/signoff.csv`.
The project's own checks passed on the same layout. The hand-off views (GDS,
netlists, LEF, Liberty at the slow and fast corners for both modes, SPEF,
SDC and pin order) are written from that database by `make views`, and
sign-off shows the committed copies in `views/` equal to them
(`doc/integration.rst`).

Closed: every target below, the renewed limits (size and die area), the
views and their read-back, and the kit's extra DRC rules, which passed on
this layout in a run of their own (862 rules, no marker, run r07). Open, in
`signoff/pending`: one survivor of the default mutant draw and five of a
second draw, each with its reason. The block is
one flat level, so there is no timing across levels to run, and the
constraints set no clock-path slew limit beyond sign-off's, which its clocks
check judges.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup, slow corner | 8.0 ns period | +0.247 ns worst slack, every mode | r07, 05a90bc, sign-off |
| event clock, setup, slow corner | 10.0 ns period | +2.792 ns worst slack | r07, 05a90bc, sign-off |
| hold, every corner | met | +0.062 ns worst slack (fast corner) | r07, 05a90bc, sign-off |
| sustained throughput | 102.4 MS/s or more | 102.400 MS/s | r07, b45b147, bench run sustained |
| idle standard-cell power | 15% of full load at most | 2.32% typical (2.712 of 116.8 mW), 2.37% slow (2.220 of 93.5 mW) | r07, 05a90bc, idle-power check |
| outline | 1.6:1, die area 6.340 to 6.350 mm2 | 3,192.00 x 1,988.28 um (1.605), 6.347 mm2 | r07, 05a90bc, sign-off goals |
| utilization | 62% | 62.8% (1.924 mm2 cells, 1.801 mm2 macros) | r07, 05a90bc, floorplan check |
| signal layers | Metal1 to Metal5, nothing on TopMetal2 | met | r07, 05a90bc, sign-off routing and own check |
| static IR drop | 3% per rail | 0.29% VDD (3.45 mV), 0.24% VSS, fed from the TopMetal1 pins | r07, 05a90bc, sign-off |
| DRC and LVS | no marker | drc 3 of 3 (main, back-end and well rules, and the extra rules in a run of their own), lvs 10 of 10 | r07, 05a90bc, sign-off |
| cells | planned about 90,000, size bar 180,000 | 89,742 synthesized at `BANDS` = 5 | r07, sign-off size |
| mutants | 26 of 30 and 14 of 20 | 30 and 19 (default draw), 27 and 18 (seed 2) | r07, b45b147 |

The planned size is the first synthesis at five bands (89,754 cells, run
r01), which replaced the plan's first estimate of 105,000. Nothing was added
to reach a count.

## Release 1.0

Release 1.0 is commit 0fedb8c. On a fresh clone of it with an empty build
folder, `make signoff` and then `signoff run signoff/das_frontend.toml
--release` both gave SIGNOFF PASS (31 checks), with the recorded figures
matched and every own check passing (run r09). The hand-off views are those
in `views/` and the ones `make views` writes from that layout, as
`doc/integration.rst` lists.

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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS scripts |
| `checks/` | the project's own checks of what sign-off does not measure |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `views/` | the committed hand-off views: LEF, Liberty, SDC and pin order |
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
four-state, TopMetal2 and view read-back checks. It took 1,200 s on a fresh
clone of commit c82168a (`tools/README.rst`). `make signoff` rebuilds every stage that changed
and the views, and runs the whole sign-off and the own checks. Other
targets: `make cases`, `make bench`, `make internal-bench`, `make synth`,
`make place`, `make final`, `make views`, `make view-readback`,
`make idle-power`, `make clock-report`.
