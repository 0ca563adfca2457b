# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID

# Rails on Metal1, straps and block pins on TopMetal1. Nothing goes on TopMetal2,
# which belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers [list Metal1 $top_strap_layer]

# SRAM GRID

# The macros' supply pins run north-south on Metal4, so horizontal Metal5 straps
# cross all of them and take them up to TopMetal1.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $halo_other $halo_pins $halo_other $halo_pins]
add_pdn_stripe -grid sram -layer $macro_strap_layer -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram -layers [list $macro_strap_layer $top_strap_layer]

pdngen
