include = "signoff/das_frontend.limits.toml"
name = "das_frontend_1_4"
design = "$build/src/design.json"
patience = 3

# Release 1.4, the coincidence register as a metal-only fix on release 1.3's
# routed layout. The fix's build folder holds the patched sources, their
# synthesized netlist (the reference) and the fixed layout; -D build=...
# judges a trial.
[vars]
build = "build/das_frontend_1_4"
start = "build/das_frontend"

[files]
synth = "$build/synth/das_frontend.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Release 1.2 targets on the clock tree, the margin and power. Release 1.1's
# figures (run r11): skew 0.605 ns, mean slow arrival 2.126 ns, setup
# +0.246 ns, standard-cell power 138.309 mW of sign-off's workload.
[[goal]]
figure = "clock_skew_ns"
max = 0.30

[[goal]]
figure = "clock_arrival_core_clk_func_slow_1p08V_125C_ns"
max = 2.40

[[goal]]
figure = "setup_slack_ns"
min = 0.40

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# Release 1.3 adds spare cells for at most 1% more: release 1.2's figure is
# 132.202 mW (run r17).
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw - pad_power_mw"
max = 133.52

[[goal]]
figure = "clock_power_mw"

[[timing.port]]
name = "demod_*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "event_t*"
driver = "sg13g2_buf_4"
load_ff = 20

# The spare cells need no entry of their own (run r18). Their outputs drive
# no net, every input is read, and the spare flops feed only scan data pins,
# which equiv and rtl never reach with scan_en held at 0.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[timing.port]]
name = "core_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "event_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "core_rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "event_rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
driver = "sg13g2_buf_4"
load_ff = 10
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "demod_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "event_t*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_code", "u_fifo.write_code"]
reason = "FIFO pointers in reflected Gray code, one bit changes per step; each bit goes through a two-flop synchroniser and two more flops"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.held", "u_core_reset_sync.meta"]
reason = "outside pin; the core reset is asserted asynchronously and released through its two-flop synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["event_rst_n"]
to = ["u_event_reset_sync.held", "u_event_reset_sync.meta"]
reason = "outside pin; the event reset is asserted asynchronously and released through its two-flop synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset_sync.held", "u_event_reset_sync.held"]
reason = "each domain's synchronised reset is synchronised again into the other domain, where it clears that side's FIFO pointer and opens its clock gate"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
to = ["u_output.event_tdata", "u_output.event_tlast", "u_output.skid_data"]
reason = "FIFO words are written at least four event cycles before the synchronised write pointer lets the event side select them, and stay unchanged until read"

[[extra_bench]]
top = "das_frontend_internal_tb"
files = ["$build/src/tb/das_frontend_internal_tb.sv"]
plusargs = ["+seed=1"]

# The kit's extra rules take over an hour on this die. They run once on the
# fix's layout before the release, with this key set to true in a copy of
# this file.
[decks]
extra_rules = false

[[rebuilt]]
committed = "views/release_1_4/*.lef"
built = "$build/views/*.lef"

[[rebuilt]]
committed = "views/release_1_4/*.lib"
built = "$build/views/*.lib"

[[rebuilt]]
committed = "views/release_1_4/*.sdc"
built = "$build/views/*.sdc"

[[rebuilt]]
committed = "views/release_1_4/*_pins.txt"
built = "$build/views/*_pins.txt"

# RELEASE 1.3 AS THE START

[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = """release 1.4 is made on the metal layers alone: the fix connects release 1.3's spare cells, so every cell, its place and the fill stay, and with them the base layers, the pins and the clock tree. Its wires run on Metal2 to Metal5, and the power grid's top layers above them stay as they are"""

# The fix changes the pins of 52 nets: the 21 new nets of the spare table,
# the 19 existing nets that it taps or moves a load from, and the 12 tie nets
# whose spare inputs it lifts. The router may move as many neighbours again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 104
