source [file join [file dirname [info script]] .. $::env(FLOW_LEVEL) setup.tcl]

set folder $::env(FLOW_HANDOFF)
set view $::env(FLOW_VIEW)
set corners [list slow $slow_corner typ $typical_corner fast $fast_corner]
file mkdir $folder/logs

# KIT
# An ECO level is timed and extracted with the updated kit, which replaces the cells' Liberty, the extraction rules
# and the wire values of the estimates. The SRAM views stay the kit's own.
set cell_lib_dir $kit_dir/sg13g2_stdcell/lib
set rules_file $platform_dir/rcx_patterns.rules
set rc_file $platform_dir/setRC.tcl
if {[info exists ::env(FLOW_KIT_DIR)] && $::env(FLOW_KIT_DIR) ne ""} {
  set cell_lib_dir $::env(FLOW_KIT_DIR)/lib
  set rules_file $::env(FLOW_KIT_DIR)/[dict get {slow rcx_max typ rcx_patterns fast rcx_min sdc rcx_patterns} $view].rules
  set rc_file $::env(FLOW_KIT_DIR)/setRC.tcl
}

# read_views_at takes a corner's libraries from here.
proc corner_libs {corner} {
  set libs [list $::cell_lib_dir/sg13g2_stdcell_$corner.lib]
  foreach master $::sram_masters {
    lappend libs [sram_lib $master $corner]
  }
  foreach master $::block_masters {
    lappend libs [block_lib $master $corner]
  }
  return $libs
}

# The constraints are read after the parasitics, so that the port budgets count from the extracted clock arrivals.
proc read_handoff_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set ::env(MIN_ROUTING_LAYER) $::min_routing_layer
  set ::env(MAX_ROUTING_LAYER) $::max_routing_layer
  source $::rc_file
  set_propagated_clock [all_clocks]
}

# CORNER
# A corner's session extracts the level, times it and writes its Liberty model, and the slow one also the
# abstract.
if {$view ne "sdc"} {
  set corner [dict get $corners $view]
  read_views_at [list $corner]
  read_db $build_dir/final/final.odb

  # PARASITICS
  # The kit has one set of extraction rules for every corner, so the original's three SPEF files differ only in how
  # the extractor reduces a few resistor networks. The updated kit has a set for each corner.
  extract_parasitics -ext_model_file $rules_file
  write_spef $folder/${level}_$view.spef
  read_spef $folder/${level}_$view.spef

  # TIMING MODEL
  # The driving cells name the slow library and would count a port driver into every arc of the model, so the model
  # is timed from a copy of the constraints without them, in mode func.
  set original [open $::env(FLOW_SDC)]
  set copy [open $folder/logs/model_$view.sdc w]
  foreach line [split [read $original] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $copy $line
    }
  }
  close $original
  close $copy
  set ::SIGNOFF_MODE func
  read_handoff_constraints $folder/logs/model_$view.sdc
  write_timing_model -library_name ${level}_$view $folder/${level}_$view.lib
  report_to $folder/logs/summary_$view.rpt report_worst_slack -max -digits 3
  report_to $folder/logs/summary_$view.rpt -append report_worst_slack -min -digits 3

  # ABSTRACT
  # Every layer that the level uses is closed over its outline.
  if {$view eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$level.lef
  }
} else {
  # CONSTRAINTS FOR EACH MODE
  # Each mode is written from a session of its own, because a second read_sdc would keep the exceptions of the first
  # mode. The port budgets refer to a register near the mean clock arrival at the slow corner. Only that corner is
  # loaded, because with several the writer names the slow library in set_driving_cell, and the file then stops
  # at that line in a timer that has loaded another corner.
  set mode $::env(SIGNOFF_MODE)
  read_views_at [list $slow_corner]
  read_db $build_dir/final/final.odb
  read_spef $folder/${level}_slow.spef
  set ::SIGNOFF_MODE $mode
  read_handoff_constraints $::env(FLOW_SDC)
  write_sdc $folder/${level}_$mode.sdc
  report_to $folder/logs/summary_$mode.rpt report_worst_slack -max -digits 3
  report_to $folder/logs/summary_$mode.rpt -append report_worst_slack -min -digits 3
}
