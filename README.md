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

The picture is the routed layout of run r05: bands 0 and 1 with the broadband
pair in the west column, bands 2, 4 and 3 in the east, each pair facing its
SRAM interface channel, and the band logic, control and FIFO in the centre.

## Status

The RTL is frozen at commit ebb24c2 with `BANDS` = 5. The whole sign-off run
on the routed layout of run r05 (flow of commit e2cb219) gave **SIGNOFF PASS**
with 29 checks passed, and the project's own checks passed on the same layout.
`make signoff` on a fresh clone of commit 6b144f3 rebuilt a byte-identical DEF
and netlist and gave SIGNOFF PASS again, with the recorded figures matched.
The kit's extra DRC rules were not run (see `signoff/das_frontend.toml`), and
the hand-off views other than the GDS and the netlist are not built yet
(`doc/integration.rst`). `signoff/pending` lists what stays open. The block is
one flat level, so there is no timing across levels to run, and the
constraints set no clock-path slew limit, so no clock-tree slew check of the
project's own is needed beyond sign-off's clocks and electrical checks.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup, slow corner | 8.0 ns period | +0.356 ns worst slack, every mode and corner | r05, sign-off |
| event clock, setup, slow corner | 10.0 ns period | met in sign-off; +2.548 ns in the flow's extracted report | r05 |
| hold, slow and fast corners | met | +0.061 ns worst slack (fast corner) | r05, sign-off |
| sustained throughput | 102.4 MS/s or more | 102.400 MS/s | bench run sustained |
| idle standard-cell power | 15% of full load at most | 2.41% (2.843 of 117.8 mW, typical) | r05, idle power check |
| outline | 1.6:1 | 3,192.00 x 1,988.28 um (1.605) | r05, floorplan check |
| utilization | 62% | 62.9% (1.930 mm2 cells, 1.801 mm2 macros) | r05, floorplan check |
| signal layers | Metal1 to Metal5, nothing on TopMetal2 | met | r05, sign-off routing and own check |
| static IR drop | 3% per rail | 0.24% (2.93 mV), fed from the TopMetal1 pins | r05, sign-off |
| DRC and LVS | no marker | drc 3 of 3, lvs 10 of 10 | r05, sign-off |
| cells | about 105,000 | 89,742 synthesized at `BANDS` = 5, the largest accepted | r01 |

The design is about 15,000 cells below the planned size even at five bands,
because each band came out smaller than its estimate (run r01). Nothing was
added to close the gap.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and the gate-level benches |
| `model/` | the reference model and the generator of the bench cases |
| `tests/cases/` | generated bench stimulus and expected words |
| `constraints/` | SDC for the func and shift modes and for the flow |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS scripts |
| `checks/` | the project's own checks of what sign-off does not measure |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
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

It checks the model and the generated cases, runs the bench, coverage and
mutants through sign-off, builds the layout at full size through detailed
routing, runs sign-off's layout and timing checks on it, proves the routed
netlist equal to the RTL and runs the floorplan, scan shift, four-state and
TopMetal2 checks. `make signoff` rebuilds every stage that changed and runs
the whole sign-off and the own checks. Other targets: `make cases`,
`make bench`, `make synth`, `make place`, `make final`.
