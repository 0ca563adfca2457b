# ENVIRONMENT

set design das_frontend
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# The kit's views as the OpenROAD platform packs them, which sign-off reads too.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef $platform/lef/$sram_master.lef
set libs(slow) [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/${sram_master}_slow_1p08V_125C.lib]
set libs(fast) [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform/lib/${sram_master}_fast_1p32V_m55C.lib]

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/$design.v"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/flow.sdc"}]

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# FLOORPLAN

# Standard-cell area in um2 of the routed layout at RTL freeze (run r04), scan
# flops, clock tree and repair included. It fixes the outline.
set cell_area 1.875e6
set utilization 0.62
set die_aspect 1.6
set core_margin 40.0              ;# wires that pass a macro column run along the die edge

set site CoreSite
set row_height 3.78
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

set channel_height 100.0       ;# between the two macros of a pair
set halo_pins 2.0              ;# macro edge with the signal pins
set halo_other 10.0            ;# the other three edges

set pin_pitch 4.2
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# POWER GRID

set rail_width 0.44
set top_strap_layer TopMetal1
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set macro_strap_layer Metal5
set macro_strap_width 1.6
set macro_strap_pitch 20.0     ;# keeps a VDD! strap over the 38.8 um VDD! pin section either way up
set macro_strap_offset 5.0

# PLACEMENT

# Metal1 carries the rails and cell pins, so the router starts at Metal2.
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set place_density 0.60
set slew_margin 10              ;# percent; extracted slew ran 3% over a limit that the placement estimate met
# Global routing keeps every track. With any reserve it overflowed at the
# channel mouths and over the macros' pin rows, which detailed routing then
# closed without a violation.
set layer_adjust {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
set sram_clock_early 1.30       ;# macro clock pins ahead of their unit's registers at placement, slow corner

# CLOCK TREE

set clock_gate_master sg13g2_slgcp_1
set clock_root_height 80.0      ;# unit gates above the core's south edge
set clock_gate_pitch 12.0
set clock_leaf_fanout 8         ;# the kit's Liberty fanout limit, which binds clock nets too
set clock_leaf_diameter 60.0
# The tree builder chose buf_4 or buf_8 for a tap's leaves from one layout to
# the next, which moved the full-load clock power by 2.4 mW (run r19).
set clock_leaf_buffer sg13g2_buf_4
set clock_root_buffer sg13g2_buf_16
set clock_root_buffers 2        ;# beside the port, for the unit gates and the ungated branch
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_trunk_buffer sg13g2_buf_16
set clock_tap_buffer sg13g2_buf_16
set clock_trunk_step 600.0      ;# between trunk buffers
set clock_tap_reach 500.0       ;# width or height of the registers a tap serves
set clock_taps_per_branch 8
set clock_free_tap_reach 1000.0 ;# for the ungated registers of each clock
set clock_free_root_buffer sg13g2_buf_8
set clock_free_trunk_buffer ""  ;# empty: the trunk and tap buffers above
set clock_free_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_free_leaf_diameter 120.0
set clock_free_leaf_buffer sg13g2_buf_2   ;# these leaves toggle while the block idles
set clock_pad_buffer sg13g2_buf_2
set clock_pad_delay 0.10        ;# one pad buffer at the slow corner
set clock_trunk_error 0.04      ;# ns per mm of trunk, placement estimate over extraction
set clock_register_arrival 2.33 ;# at the placement estimate, which reads about 0.15 ns over the extracted arrival
set clock_trim_arrival 2.30     ;# most that a base tap is raised to, extracted
set clock_trim_rounds 2
set clock_channel_delay 0.10    ;# macro channel taps after the rest
set clock_config_delay 0.10     ;# configuration taps after the rest
set clock_channel_leaf_buffer sg13g2_buf_4
set clock_channel_middle_buffer sg13g2_buf_8
set sram_clock_first_buffer sg13g2_buf_16
set sram_clock_buffer sg13g2_buf_16
set sram_clock_step 1400.0      ;# between buffers of an early macro branch
set sram_clock_delay_buffer sg13g2_buf_1
set sram_clock_stage_delay 0.10 ;# one delay buffer at the slow corner
set sram_lead_goal 1.60         ;# over the unit's registers, extracted
set sram_lead_most 1.75
set sram_hold_margin 0.25       ;# at the placement estimate, which reads about 0.15 ns better than global routes
set sram_hold_cell sg13g2_dlygate4sd3_1
set sram_hold_pin_buffer sg13g2_buf_2
set sram_hold_cell_delay 0.25   ;# at the fast corner
set sram_hold_cell_setup_delay 0.7   ;# the same cell at the slow corner
set setup_margin 0.4            ;# the placement estimate reads about 0.4 ns better than global routes
set hold_margin 0.15            ;# as sram_hold_margin, for the gap between the placement and global-route estimates

# ROUTING

set route_setup_allowance 0.1  ;# setup miss at the global-route estimate that is left unrepaired

set antenna_diode sg13g2_antennanp
set antenna_margin 30          ;# percent below the kit's antenna ratios
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}   ;# no decap, which breaks M1.b

# FINAL

set eco_rounds 2
set eco_setup_margin 0.10       ;# sign-off read setup up to 35 ps under this stage's figure (run r26)
set eco_stage_delay 0.20        ;# a weak cell's stage on a missing path, at which it is made stronger
set eco_weak_cells {sg13g2_buf_1 sg13g2_buf_4 sg13g2_inv_1 sg13g2_inv_4}   ;# weak cell, then its stronger drive
set eco_weak_load_most 0.30     ;# pF, the slow library's max_capacitance of a weak cell

# SCAN

set scan_chains_core 15
set scan_chain_event 15        ;# index of the event_clk chain on scan_in and scan_out
set scan_row_height 30.0
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# SPARE CELLS

set spare_mix {
  sg13g2_nand2_1       nand2 4
  sg13g2_nor2_1        nor2  4
  sg13g2_inv_2         inv   2
  sg13g2_mux2_1        mux2  2
  sg13g2_a21oi_1       a21oi 2
  sg13g2_o21ai_1       o21ai 2
  sg13g2_xor2_1        xor2  2
  sg13g2_buf_4         buf   1
  sg13g2_dlygate4sd3_1 dly   1
  sg13g2_sdfrbp_1      dff   2
}
set spare_pitch 300.0           ;# at most, between the centre region's groups
set spare_reach 300.0           ;# Manhattan, from every register to a group of its clock domain
set spare_reach_margin 30.0     ;# for legalization, which moves a group's cells
set spare_branch_radius 150.0   ;# registers that name a group's branch
set spare_tie_fanout 8          ;# the kit's Liberty fanout limit
set spare_row_width 36.0        ;# a group's rows before legalization
# Branches that get groups among their own registers: branch, groups, name.
set spare_branch_groups {
  u_config_gate.u_cell  4 cfg
  u_records_gate.u_cell 2 rec
  u_event_gate.u_cell   2 evg
  ungated_event_clk     2 evf
  ungated_core_clk      2 cof
}

# LAYOUTS

# One netlist has two layouts: the landscape macro, which the settings above
# describe, and the portrait derivative, whose outline, pin edges, macro column,
# clock root and spare grid stand in flow/layouts/portrait.tcl. FLOORPLAN names
# the layout; unset, it is the landscape one.
set floorplan [expr {[info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) ne "" ? $::env(FLOORPLAN) : "landscape"}]
set pin_edges {demod west event east control south scan south}
set macro_column {}             ;# empty: the landscape's two columns
set clock_root_edge south       ;# the edge of the core_clk pin, beside which the root stands
set spare_pitch_y $spare_pitch  ;# at most, between rows of the centre region's groups
set channel_tie_cells 0         ;# 1: tie cells of macro pins stand under their pins
if {$floorplan ne "landscape"} {
  set layout_file [file join [file dirname [info script]] layouts $floorplan.tcl]
  if {![file exists $layout_file]} {
    error "settings: no layout $floorplan, no $layout_file"
  }
  source $layout_file
}
