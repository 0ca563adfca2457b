include = ["signoff/das_frontend_portrait.limits.toml", "signoff/das_frontend_block.toml"]
design = "designs/das_frontend_portrait.json"
patience = 3

# The portrait layout of the landscape macro's synthesized netlist, in a build
# folder of its own: -D build=... judges another one, such as a trial.
[vars]
build = "build/das_frontend_portrait"

[files]
synth = "build/das_frontend/synth/das_frontend.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The 125 MHz grade's targets of the landscape macro.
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

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw - pad_power_mw"
max = 133.52

[[goal]]
figure = "clock_power_mw"

[[rebuilt]]
committed = "views/portrait/*.lef"
built = "$build/views/*.lef"

[[rebuilt]]
committed = "views/portrait/*.lib"
built = "$build/views/*.lib"

[[rebuilt]]
committed = "views/portrait/*.sdc"
built = "$build/views/*.sdc"

[[rebuilt]]
committed = "views/portrait/*_pins.txt"
built = "$build/views/*_pins.txt"
