include = ["signoff/das_frontend.limits.toml", "signoff/das_frontend_block.toml", "signoff/das_frontend_landscape.toml"]
design = "design.json"
patience = 3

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
