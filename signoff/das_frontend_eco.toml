include = "signoff/das_frontend.limits.toml"
design = "build/das_frontend_eco/src/design.json"
patience = 3

[files]
synth = "build/das_frontend_eco/synth/das_frontend.v"
def = "build/das_frontend_eco/6_final.def"
gds = "build/das_frontend_eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.port]]
name = "demod_*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "event_t*"
driver = "sg13g2_buf_4"
load_ff = 20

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
files = ["build/das_frontend_eco/src/tb/das_frontend_internal_tb.sv"]
plusargs = ["+seed=1"]

# The kit's extra rules take over an hour on this die. They ran once on the
# ECO's layout of run r10 (commit 24b11fe) with this key set to true in a copy
# of this file: 862 rules, no marker (run r11). They run again after any
# change of the layout, before a release.
[decks]
extra_rules = false

[[rebuilt]]
committed = "views/release_1_1/*.lef"
built = "build/das_frontend_eco/views/*.lef"

[[rebuilt]]
committed = "views/release_1_1/*.lib"
built = "build/das_frontend_eco/views/*.lib"

[[rebuilt]]
committed = "views/release_1_1/*.sdc"
built = "build/das_frontend_eco/views/*.sdc"

[[rebuilt]]
committed = "views/release_1_1/*_pins.txt"
built = "build/das_frontend_eco/views/*_pins.txt"

# RELEASE 1.0 AS THE START

[frozen]
start = "build/das_frontend/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_091775_", "_091776_", "_091777_", "_091778_", "_091779_",
  "u_control.first_position*", "u_control.shadow_first_position*", "eco_clock_buffer_*"]
reason = """release 1.1 is an ECO on release 1.0's routed layout, so the ports, pins, outline, clock tree and every placed cell stay. The five cells removed are release 1.0's gates for the band mask inputs (det_valid and det_event of each band), which the blanking replaces and which then drive nothing. The twenty new configuration flops are new sinks of the configuration clock, on four new leaf buffers of its tree."""

# The ECO's size, derived from the change: the cones of the patched netlist
# (102 cells after its buffers), 20 flops, a clock leaf buffer for every eight
# new flops of each of the two clusters (4), a buffer for the one new net over
# the fanout limit, and at most one hold cell on each of the 40 scan links into
# and out of the new flops. The nets routed again are at most twice the 223
# nets whose pins the ECO changes, which leaves as many for the neighbours
# that the router moves.
[[goal]]
figure = "cells_added"
max = 167

[[goal]]
figure = "cells_removed"
max = 5

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 446
