source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]

read_stage scan
read_constraints
set_dont_use $repair_dont_use

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density

# SRAM READ REGISTERS
# A grade whose clock leaves little time after the two-port SRAM's read stands each read register in the first row
# below its data pin, and holds it there for the rest of the flow.
if {[info exists read_register_pattern]} {
  set block [ord::get_db_block]
  set buffer_inst [$block findInst [instances_of $buffer_master]]
  set row_y [expr {[[$buffer_inst getBBox] yMin] - round(($buffer_halo + $row_height) * [dbu])}]
  set row_y [expr {round($core_margin_y * [dbu]) + \
    int(($row_y - round($core_margin_y * [dbu])) / round($row_height * [dbu])) * round($row_height * [dbu])}]
  set read_registers {}
  foreach iterm [$buffer_inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {![string match $read_register_pattern [$register getName]]} continue
      set x [expr {[[$iterm getBBox] xCenter] - [[$register getMaster] getWidth] / 2}]
      $register setLocation [expr {round($x / ($site_width * [dbu])) * round($site_width * [dbu])}] $row_y
      $register setPlacementStatus PLACED
      lappend read_registers $register
    }
  }
  detailed_placement
  foreach register $read_registers {
    $register setPlacementStatus FIRM
  }
  puts "PLACE: [llength $read_registers] read registers at the data pins of [$buffer_inst getName]"
}

# SCAN CHAINS
scan_stitch $scan_chains $first_scan_port $max_chain_length $build_dir/place/scan.json
global_connect

# The constraints are read again because their functional cut of scan_in applies only once scan_in drives
# the chains. The enable is then freed of its case analysis while repair builds its buffer tree, and held
# again for timing.
read_constraints
unset_case_analysis [get_ports scan_en]

# REPAIR AND FINAL PLACEMENT
estimate_parasitics -placement
repair_design
set_case_analysis [expr {$SIGNOFF_MODE eq "shift"}] [get_ports scan_en]
global_placement -incremental -timing_driven -density $place_density
detailed_placement
optimize_mirroring
check_placement

# TIMING
estimate_parasitics -placement
report_to $build_dir/place/timing.rpt report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3
report_to $build_dir/place/summary.rpt report_worst_slack -max -digits 3
report_to $build_dir/place/summary.rpt -append report_wns -digits 3
report_to $build_dir/place/summary.rpt -append report_tns -digits 3
report_to $build_dir/place/summary.rpt -append report_design_area
report_worst_paths $build_dir/place/worst_paths.rpt 20
save_stage place

# CONGESTION
# A throwaway global route after the database is saved, for its overflow map only. It takes the layer
# adjustments that routing will use, which the placer must not see.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
report_to $build_dir/place/global_route.rpt \
  global_route -allow_congestion -verbose -congestion_report_file $build_dir/place/congestion.rpt
