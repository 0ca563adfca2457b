set design das_frontend
set out $env(SYNTH_DIR)
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

set_thread_count $env(SYNTH_THREADS)

# LIBRARIES

# The stdcell Liberty goes first, because the first file sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

# The technology LEF gives the wire estimate, in place of the wire load model.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# The gate without a test enable stays out, and the flow swaps scan flops in
# after the floorplan.
set_dont_use {sg13g2_lgcp_1 sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sighold}

# RULES

# Registers stay as written, so that the register-level checks pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n event_rst_n}

# CLOCK GATING

# No clock gates are inferred. The pipelines load every cycle behind the unit
# gates of the RTL, and a trial with inference gave nine gates for 51 bits that
# kept their multiplexers (SEQ-011). An inferred sg13g2_slgcp_1 would also have
# its SCE pin tied low, not on test_mode.

# DESIGN

set rtl_options [list -top $design]
if {[info exists env(BANDS)] && $env(BANDS) ne ""} {
    lappend rtl_options -parameter BANDS=$env(BANDS)
}
read_rtl {*}$rtl_options {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# SYNTHESIS

synthesize -stages $out/stages
write_hints $out/stages

write_netlist $out/$design.v
write_register_record $out/registers.tsv

# REPORTS

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
foreach clock {core_clk event_clk} {
    report_checks -to [get_clocks $clock] -digits 3 > $out/paths_$clock.txt
}
report_checks -path_count 20 -format end -digits 3 > $out/endpoints.txt
