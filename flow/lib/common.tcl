# KIT
# Sign-off reads the flow platform's technology LEF, whose TopMetal1 pitch and via rules differ from the kit's
# own copy, so the layout is built on that one.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set slow_corner slow_1p08V_125C
set fast_corner fast_1p32V_m40C
set typical_corner typ_1p20V_25C
set cell_libs [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$slow_corner.lib]
set site CoreSite
set site_width 0.48
set row_height 3.78

# SESSION
set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set sram_masters {}
set block_masters {}

# TOOL OPTIONS
# Options that only the team's own place-and-route tool knows come from the hook file that tools/ names, so the
# scripts run unchanged in OpenROAD.
proc tool_options {command} {
  return {}
}

if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

proc sram_lef {name} {
  return $::kit_dir/sg13g2_sram/lef/$name.lef
}

# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
proc sram_lib {name corner} {
  set corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
  return $::kit_dir/sg13g2_sram/lib/${name}_$corner.lib
}

# A hardened block has a timing view for each corner, named by the corner's role.
proc block_lib {name corner} {
  set role [dict get [list $::slow_corner slow $::typical_corner typ $::fast_corner fast] $corner]
  return $::block_dir/${name}_$role.lib
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc microns {value} {
  return [expr {double($value) / [dbu]}]
}

# Instance names of a master, sorted as their indices count.
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# LOADING
proc read_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach lib [concat $::cell_libs $::macro_libs] {
    read_liberty $lib
  }
}

proc read_stage {stage} {
  read_views
  read_db $::build_dir/$stage/$::level.odb
}

# Several corners in one session let repair see setup at the slow one and hold at both. A view of the block is
# written with one corner alone, because with several loaded every arc takes the slowest clock-to-output.
proc read_views_at {corners} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [corner_libs $corners] {
      read_liberty $lib
    }
  }
}

proc read_stage_corners {stage} {
  read_views_at [list $::slow_corner $::fast_corner]
  read_db $::build_dir/$stage/$::level.odb
}

proc corner_libs {corner} {
  set libs [list $::kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
  foreach master $::sram_masters {
    lappend libs [sram_lib $master $corner]
  }
  foreach master $::block_masters {
    lappend libs [block_lib $master $corner]
  }
  return $libs
}

# The sign-off mode comes from the environment as it does for the sign-off run.
proc read_constraints {} {
  if {![info exists ::env(SIGNOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) func
  }
  set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
  read_sdc $::env(FLOW_SDC)

  # The platform's wire values also set the routing layers, which it reads from the environment.
  set ::env(MIN_ROUTING_LAYER) $::min_routing_layer
  set ::env(MAX_ROUTING_LAYER) $::max_routing_layer
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

# SAVING
proc save_stage {stage} {
  set folder $::build_dir/$stage
  file mkdir $folder
  write_db $folder/$::level.odb
  write_def $folder/$::level.def
  write_verilog $folder/$::level.v
  set channel [open $folder/views.json w]
  puts $channel "\{\"lefs\": \[[join [lmap lef [concat $::tech_lef $::cell_lef $::macro_lefs] { format {"%s"} $lef }] {, }]\]\}"
  close $channel
}

# Extracted parasitics reach the timer through a SPEF file.
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc report_to {file args} {
  file mkdir [file dirname $file]
  if {[lindex $args 0] eq "-append"} {
    tee -file $file -append -quiet [lrange $args 1 end]
  } else {
    tee -file $file -quiet $args
  }
}

# PINS
# Ports of the named buses, in the order given, bits in ascending order.
proc bus_ports {names} {
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list -1 $port]
      } elseif {[string first "$name\[" $port] == 0} {
        lappend bits [list [string range $port [string length $name]+1 end-1] $port]
      }
    }
    if {![llength $bits]} {
      error "PINS: no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

# Every signal pin as a released DEF has it, with its layer, box and status. Each port must have exactly one.
proc copy_pins {def_file} {
  set block [ord::get_db_block]
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (\d+) (\d+) \) N ;}
  set copied 0
  foreach {match name layer x1 y1 x2 y2 status x y} [regexp -all -inline -- $pattern $text] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "PINS: $name of $def_file is no port"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
      [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    incr copied
  }
  if {$copied != [llength [$block getBTerms]]} {
    error "PINS: $copied pins in $def_file for [llength [$block getBTerms]] ports"
  }
  puts "PINS: $copied pins from $def_file"
}

# Gives each group a stretch of the edge in proportion to its pin count, in the order of the list.
proc spread_groups {edge groups begin end} {
  set counts [lmap group $groups { llength [bus_ports $group] }]
  set total [tcl::mathop::+ {*}$counts]
  set position $begin
  foreach group $groups count $counts {
    set length [expr {($end - $begin) * $count / $total}]
    set_io_pin_constraint -pin_names [bus_ports $group] -region $edge:$position-[expr {$position + $length}]
    set_io_pin_constraint -pin_names [bus_ports $group] -group -order
    set position [expr {$position + $length}]
  }
}

# REPORTS
# Gates on a path past its launching register, buffers and inverters left out.
proc logic_depth {path} {
  set points [get_property $path points]
  set launch [expr {![get_property [get_property [lindex $points 0] pin] is_port]}]
  set depth 0
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    if {$launch} {
      set launch 0
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] liberty_cell]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      incr depth
    }
  }
  return $depth
}

proc report_worst_paths {file count} {
  set channel [open $file w]
  puts $channel [format "%-8s %-5s  %-50s %s" slack depth startpoint endpoint]
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    puts $channel [format "%8.3f %5d  %-50s %s" [get_property $path slack] [logic_depth $path] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $channel
}
