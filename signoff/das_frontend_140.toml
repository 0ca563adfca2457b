include = ["signoff/das_frontend_140.limits.toml", "signoff/das_frontend_block.toml", "signoff/das_frontend_landscape.toml"]
design = "designs/das_frontend_140.json"
patience = 3

# The same design files and layout as the 125 MHz grade. The functional SDC
# takes the grade's core period, and the design description differs from
# design.json only in the core clock's period, at which the bench runs.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "7.142" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The 140 MHz grade's targets: the 125 MHz grade's clock tree, setup met with
# the locked uncertainty and derates as the only margin, and the standard-cell
# goal of sign-off's workload scaled by 8/7.142, since the locked sustained
# case runs its 1,250-cycle pulses at 112 kHz at this period.
[[goal]]
figure = "clock_skew_ns"
max = 0.30

[[goal]]
figure = "clock_arrival_core_clk_func_slow_1p08V_125C_ns"
max = 2.40

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw - pad_power_mw"
max = 149.6

[[goal]]
figure = "clock_power_mw"
