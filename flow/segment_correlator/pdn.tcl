source [file join [file dirname [info script]] setup.tcl]

read_stage floorplan

# SUPPLY NETS
# The banks' array supply (VDDARRAY!) shares VDD with their periphery.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 stripes are the block's supply pins, which the grid above joins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch -offset $stripe_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# BANK GRID
# The banks' supply pins run upright on Metal4, so Metal5 straps cross them and rise to the stripes.
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE
add_pdn_stripe -grid banks -layer Metal5 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build_dir/pdn/$net.rpt
}
save_stage pdn
