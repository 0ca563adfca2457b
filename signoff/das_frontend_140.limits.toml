kind = "block"
kit = "ihp-sg13g2"
# Planned size 90,000 cells at five bands, from the first synthesis; the size
# check allows 1.5 times this setting, 180,000, twice the planned size.
cells = 120000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# The 140 MHz grade: the functional core period rounded down to the
# picosecond. Every other limit is the 125 MHz grade's.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "event_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "event_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

[[timing.port]]
name = "demod_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "event_t*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_sustained_msps"
min = 102.4

# Outline fixed at RTL freeze: 3,192.00 x 1,988.28 um, 1.6:1 at 62% utilization.
[[goal]]
figure = "die_area_um2"
min = 6340000
max = 6350000
