source [file join [file dirname [info script]] .. $::env(FLOW_LEVEL) setup.tcl]

# STAGE
# Placement and the clock tree are timed on placement estimates, a routed stage on extraction with the slow
# corner's rules, all at the slow corner alone.
set stage $::env(FLOW_PATH_STAGE)
read_views_at [list $slow_corner]
if {$stage eq "final"} {
  read_db $build_dir/final/final.odb
} else {
  read_db $build_dir/$stage/$level.odb
}
if {$stage ne "place"} {
  set ::clock_tree_built 1
}

# CLASSES
# Each class is a name and the arguments that select its paths.
set classes(segment_correlator) {
  {bank read} {-from [get_cells g_bank*.u_bank.u_macro]}
  {bank inputs} {-to [get_cells g_bank*.u_bank.u_macro]}
  {x/y generator and pre-rotation} {-to [get_cells {u_xy_generator.* u_prerotation.*}]}
  {CORDIC stages} {-to [get_cells u_cordic.*]}
  {mapping} {-to [get_cells u_mapping.*]}
  {scheduler} {-to [get_cells u_scheduler.*]}
  {update unit} {-to [get_cells {u_update.* u_state_buffer.*}]}
  {input ports} {-from [all_inputs]}
  {output ports} {-to [all_outputs]}
}
set classes(scan_correlator) {
  {two-port read} {-from [get_cells u_buffer_ram.u_macro]}
  {two-port inputs} {-to [get_cells u_buffer_ram.u_macro]}
  {detector read and serializer} {-to [get_cells {u_detector_reader.* g_serializer*}]}
  {clk_cfg to clk_core} {-from [get_clocks clk_cfg] -to [get_clocks clk_core]}
  {blanking compare} {-from [get_cells u_config_registers.blank_*]}
  {row control and parameters} {-to [get_cells {u_row_control.* u_sine_cosine.* u_translation_scaler.* u_window_ring.*}]}
  {fill distributor} {-to [get_cells u_fill_distributor.*]}
  {output merge} {-to [get_cells u_output_merge.*]}
  {into the partitions} {-to [get_cells u_segment_*]}
  {out of the partitions} {-from [get_cells u_segment_*]}
  {memory inputs} {-from [get_ports {fill_* wb_*}]}
  {memory outputs} {-to [get_ports {fill_* wb_*}]}
  {converter ports} {-to [get_ports conv_*]}
}

proc report_classes {channel mode} {
  puts $channel "mode $mode, stage $::stage, slow corner"
  puts $channel [format "%-32s %8s %5s  %-50s %s" class slack depth startpoint endpoint]
  foreach {name selection} $::classes($::level) {
    set paths [eval find_timing_paths $selection -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "PATHS: class $name of $::level selects no path"
    }
    set path [lindex $paths 0]
    puts $channel [format "%-32s %8.3f %5d  %-50s %s" $name [get_property $path slack] [logic_depth $path] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

set channel [open $build_dir/$stage/path_classes.rpt w]
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_constraints
  if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
  }
  if {$stage in {place cts}} {
    estimate_parasitics -placement
  } elseif {$mode eq "func"} {
    extract_for_timing $build_dir/$stage/path_classes.spef [corner_rules $slow_corner]
  }
  if {$mode eq "func"} {
    report_classes $channel $mode
    continue
  }

  # In shift mode the reset ports reach every register through the test-mode bypass, held to the crossing bound.
  puts $channel "\nmode shift, stage $stage, slow corner"
  foreach port [get_ports rst_*] {
    set path [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1 -sort_by_slack] 0]
    puts $channel [format "%-32s %8.3f %5d  %-50s %s" "reset [get_full_name $port]" [get_property $path slack] \
      [logic_depth $path] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# CAPTURE REGISTERS
# How far each SRAM read register stands from the pin that it captures, along x and y.
puts $channel "\nSRAM read registers, distance to the data pin"
puts $channel [format "%-28s %9s %9s %9s" macros registers "mean um" "worst um"]
foreach macro_pattern {g_bank*.u_bank.u_macro u_buffer_ram.u_macro} {
  set distances {}
  foreach macro [get_cells -quiet $macro_pattern] {
    set inst [[ord::get_db_block] findInst [get_full_name $macro]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin_box [$iterm getBBox]
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal] || ![string match "*read_data*" [[$load getInst] getName]]} continue
        set load_box [$load getBBox]
        lappend distances [microns [expr {abs([$load_box xCenter] - [$pin_box xCenter]) + \
          abs([$load_box yCenter] - [$pin_box yCenter])}]]
      }
    }
  }
  if {[llength $distances]} {
    puts $channel [format "%-28s %9d %9.1f %9.1f" $macro_pattern [llength $distances] \
      [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [lindex [lsort -real $distances] end]]
  }
}
close $channel
puts [read [open $build_dir/$stage/path_classes.rpt]]
