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

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.0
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

# Portrait outline: 1:1.6 at 62% utilization with the landscape block's cell
# area and core margin, snapped to the site and row grid (about 1,992 x 3,183 um).
[[goal]]
figure = "die_area_um2"
min = 6340000
max = 6350000

[[goal]]
figure = "die_width_um"
min = 1980
max = 2000

[[goal]]
figure = "die_height_um"
min = 3170
max = 3210
