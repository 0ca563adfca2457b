# The landscape layout, which both speed grades share. Its build folder:
# -D build=... judges another one, such as a trial.
[vars]
build = "build/das_frontend"

[files]
synth = "$build/synth/das_frontend.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

[[rebuilt]]
committed = "views/*.lef"
built = "$build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "$build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "$build/views/*.sdc"

[[rebuilt]]
committed = "views/*_pins.txt"
built = "$build/views/*_pins.txt"
