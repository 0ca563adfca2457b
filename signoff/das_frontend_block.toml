[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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
reason = "FIFO words are written at least four event cycles before the synchronised write pointer lets the event side select them, and stay unchanged until read, also at a core reset's assertion, since the write index that selects the entry has no asynchronous clear"

[[extra_bench]]
top = "das_frontend_internal_tb"
files = ["tb/das_frontend_internal_tb.sv"]
plusargs = ["+seed=1"]

# The kit's extra rules take over an hour on this die, so every sign-off runs
# the main, back-end and well rules, as a release does. The extra rules ran
# with this key set to true in a copy of this file, in runs of their own, on
# release 1.2's layout (run r14), release 1.3's (run r19), release 1.4's
# (run r22), the baseline of release 1.5 (run r24), release 1.5's layout
# (run r26) and release 1.6's portrait layout (run r28): 862 rules, no marker
# each time. They run again after any change of a layout, before a release.
[decks]
extra_rules = false
