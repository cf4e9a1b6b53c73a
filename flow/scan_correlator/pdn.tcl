source [file join [file dirname [info script]] setup.tcl]

read_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 carries the grid across the die and holds its pins. TopMetal1 stripes feed the spine's rails.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch -offset $stripe_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top_width -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Their TopMetal1 supply pins meet the TopMetal2 straps.
define_pdn_grid -name segments -macro -cells $block_master -voltage_domains CORE
add_pdn_connect -grid segments -layers {TopMetal1 TopMetal2}

# DETECTOR BUFFER
define_pdn_grid -name buffer -macro -cells $buffer_master -voltage_domains CORE
add_pdn_stripe -grid buffer -layer Metal5 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid buffer -layers {Metal4 Metal5}
add_pdn_connect -grid buffer -layers {Metal5 TopMetal1}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build_dir/pdn/$net.rpt
}
save_stage pdn
