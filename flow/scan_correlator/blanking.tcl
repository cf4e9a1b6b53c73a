source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib kit_update.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]

# START
# The kit-update ECO's routed database, timed with the updated kit and the partition's ECO views.
read_views_at [list $slow_corner $fast_corner]
read_db $::env(FLOW_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use [concat $repair_dont_use $kit_banned_cells]
set block [ord::get_db_block]
set folder $build_dir/eco
file mkdir $folder

remove_fillers
set before [layout_snapshot]
set start_cells [lmap inst [$block getInsts] { $inst getName }]
extract_for_timing $folder/start.spef
report_to $folder/start.rpt report_worst_slack -max -digits 3
report_to $folder/start.rpt -append report_worst_slack -min -digits 3

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

proc unloaded_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [is_tie $master] || [string match sg13g2_fill* [$master getName]]} continue
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set used 1
      }
    }
    if {$outputs && !$used} {
      lappend found $inst
    }
  }
  return $found
}

# PATCH
# The patch file lists the new registers and logic cells and every pin that they connect, each to a new net, to a
# net of the database, to a port or to a tie. An input port hands its loads to its port buffer.
source $::env(FLOW_PATCH)

# A port that nothing read before gets a buffer of its own beside its pin, as every port has.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[is_buffer [$inst getMaster]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  if {[llength $loads] == 0} {
    set buffer_name blanking_input_[regsub -all {[][]} $name _]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer_master] $buffer_name]
    set output [odb::dbNet_create $block ${buffer_name}_net]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    set box [$bterm getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    lappend ::port_buffers $inst
    return $output
  }
  return $net
}

proc patch_net {reference} {
  lassign $reference kind name
  set block [ord::get_db_block]
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "PATCH: no net $name in the database"
      }
      return $net
    }
    port {
      return [port_net $name]
    }
    tie {
      # a tie cell for every eight loads, the kit's fanout limit
      set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set pin [expr {$name ? "L_HI" : "L_LO"}]
      set index [expr {[incr ::tie_loads($name)] / 8}]
      set inst [$block findInst blanking_tie_${name}_$index]
      if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] blanking_tie_${name}_$index]
        [$inst findITerm $pin] connect [odb::dbNet_create $block blanking_tie_net_${name}_$index]
        lappend ::tie_cells $inst
      }
      return [[$inst findITerm $pin] getNet]
    }
  }
  error "PATCH: unknown reference $reference"
}

set unloaded_at_start [lmap inst [unloaded_cells] { $inst getName }]
set tie_loads(0) -1
set tie_loads(1) -1
set tie_cells {}
set port_buffers {}
set port_buffer_master sg13g2_buf_4
set new_registers {}
foreach entry $patch_registers {
  lassign $entry name master clock
  if {[$block findInst $name] ne "NULL"} {
    error "PATCH: $name is already in the database"
  }
  lappend new_registers [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
}
set new_cells {}
foreach entry $patch_cells {
  lassign $entry name master
  lappend new_cells [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
}
set moved_pins 0
foreach entry $patch_connections {
  lassign $entry name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
    incr moved_pins
  }
  $iterm connect [patch_net $reference]
}
set new_cells [concat $new_cells $tie_cells $port_buffers]
puts "ECO: [llength $port_buffers] port buffers added for ports that nothing read before"
puts "ECO: [llength $new_registers] registers and [llength $new_cells] logic cells added, $moved_pins pins of the\
  database moved to the patch"

# SWEEP
# Logic whose outputs drive nothing after the patch goes, and so do the drivers that it leaves without a load.
# Cells that drove nothing in the start database are not touched.
set swept {}
while 1 {
  set dead [lmap inst [unloaded_cells] { expr {[$inst getName] in $unloaded_at_start ? [continue] : $inst} }]
  if {![llength $dead]} break
  foreach inst $dead {
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
  }
}
puts "ECO: [llength $swept] cells without a load swept: $swept"

# PLACEMENT
# Each new cell starts at the mean place of what it connects to, found over a few rounds so that chains of new
# cells settle between their ends. Nets wider than a cone's (resets, scan enable, ties) are left out. Legalization
# then moves only the new cells.
proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The new registers of a clock that the patch's logic doesn't hold alone (clk_cfg) stand at the mean place of that
# clock's other registers, beside the configuration registers.
set patch_insts [concat $new_registers $new_cells]
set place [dict create]
foreach inst $patch_insts {
  dict set place [$inst getName] {}
}
set anchored {}
foreach entry $patch_registers inst $new_registers {
  set clock [lindex $entry 2]
  if {$clock ne "clk_cfg"} continue
  set xs {}
  set ys {}
  foreach pin [get_pins [all_registers -clock $clock -edge_triggered -clock_pins]] {
    set other [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$other eq "NULL" || $other in $new_registers} continue
    lassign [instance_centre $other] x y
    lappend xs $x
    lappend ys $y
  }
  dict set place [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  lappend anchored $inst
}
set core [$block getCoreArea]
for {set round 0} {$round < 30} {incr round} {
  set next [dict create]
  foreach inst $patch_insts {
    if {$inst in $anchored} {
      dict set next [$inst getName] [dict get $place [$inst getName]]
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] > 12 && ![is_tie [$inst getMaster]]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set name [$neighbour getName]
        if {[dict exists $place $name]} {
          set at [dict get $place $name]
          if {![llength $at]} continue
        } else {
          set at [instance_centre $neighbour]
        }
        lappend xs [lindex $at 0]
        lappend ys [lindex $at 1]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      dict set next [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    } else {
      dict set next [$inst getName] [dict get $place [$inst getName]]
    }
  }
  set place $next
}
foreach inst $patch_insts {
  set at [dict get $place [$inst getName]]
  if {![llength $at]} {
    error "PATCH: [$inst getName] connects to nothing placed"
  }
  set x [expr {max([$core xMin], min([$core xMax] - 10000, int([lindex $at 0])))}]
  set y [expr {max([$core yMin], min([$core yMax] - 10000, int([lindex $at 1])))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# CLOCKS
# The leaves are full at the kit's fanout limit, or near it, so the new registers of each clock get leaves of their
# own, each with at most eight of them, on the parent net nearest to them that has room. If they then come early
# against the mean arrival of their clock, a delay buffer goes ahead of the new leaves. Leaves that come late stay on
# their parent: moved up the tree, their load slowed the registers already on the level above by up to 0.2 ns.
proc clock_leaf_nets {clock} {
  set leaves [dict create]
  foreach pin [get_pins [all_registers -clock $clock -edge_triggered -clock_pins]] {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    dict incr leaves [$net getName]
  }
  return [dict keys $leaves]
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A net that the clock port reaches through buffers alone, with no clock gate on the way.
proc free_clock_net {net clock} {
  while 1 {
    if {[llength [lmap bterm [$net getBTerms] { expr {[$bterm getName] eq $clock ? 1 : [continue]} }]]} {
      return 1
    }
    set driver [net_driver_inst $net]
    if {$driver eq "" || ![is_buffer [$driver getMaster]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centre_of {insts} {
  set xs [lmap inst $insts { lindex [instance_centre $inst] 0 }]
  set ys [lmap inst $insts { lindex [instance_centre $inst] 1 }]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set clock_cells {}
set leaf_cells {}
set by_clock [dict create]
foreach entry $patch_registers inst $new_registers {
  dict lappend by_clock [lindex $entry 2] $inst
}

# New leaves on the nearest parent with room, for each clock
set leaf_cells [dict create]
dict for {clock insts} $by_clock {
  set centre [centre_of $insts]
  set leaf_count [expr {([llength $insts] + $clock_cluster_size - 1) / $clock_cluster_size}]
  set best ""
  set best_distance inf
  set leaf_master ""
  foreach name [clock_leaf_nets $clock] {
    set driver [net_driver_inst [$block findNet $name]]
    if {$driver eq "" || ![is_buffer [$driver getMaster]]} continue
    set parent [[$driver findITerm A] getNet]
    if {![free_clock_net $parent $clock]} continue
    set room [expr {$clock_cluster_size - [llength [$parent getITerms]] + 1}]
    if {$room < $leaf_count} continue
    set here [distance [instance_centre $driver] $centre]
    if {$here < $best_distance} {
      set best $parent
      set best_distance $here
      set leaf_master [[$driver getMaster] getName]
    }
  }
  if {$best eq ""} {
    error "CLOCK: no $clock parent net has room for $leaf_count leaves"
  }
  puts "ECO: $leaf_count $clock leaves on [$best getName], [format %.0f [expr {$best_distance / [dbu]}]] um from the\
    new registers"
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [instance_centre $a] 0] - [lindex [instance_centre $b] 0]}
  }}} $insts]
  set index 0
  foreach group [split_evenly $sorted $leaf_count] {
    incr index
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_master] blanking_${clock}_leaf_$index]
    set net [odb::dbNet_create $block blanking_${clock}_leaf_net_$index]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $best
    [$leaf findITerm X] connect $net
    foreach inst $group {
      [$inst findITerm CLK] connect $net
    }
    lassign [centre_of $group] x y
    $leaf setLocation [expr {int($x)}] [expr {int($y)}]
    $leaf setPlacementStatus PLACED
    lappend clock_cells $leaf
    dict lappend leaf_cells $clock $leaf
  }
}

place_changed_cells $before
estimate_parasitics -placement
proc mean_of_pins {clock pins corner} {
  set times {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $pin]]
    if {[regexp -line "^\\($clock \\^\\) r \\S+:(\\S+)" $text -> late] && [string is double -strict $late]} {
      lappend times $late
    }
  }
  if {![llength $times]} {
    error "CLOCK: no arrival at the new $clock registers"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set delay_stages 0
dict for {clock insts} $by_clock {
  set pins [lmap inst $insts { format %s/CLK [$inst getName] }]
  set target [mean_clock_arrival $clock $fast_corner]
  set stages 0
  while {$target - [mean_of_pins $clock $pins $fast_corner] > $clock_balance_tolerance} {
    incr stages
    incr delay_stages
    set leaves [dict get $leaf_cells $clock]
    set net [[[lindex $leaves 0] findITerm A] getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] \
      blanking_${clock}_delay_$stages]
    set delayed [odb::dbNet_create $block blanking_${clock}_delay_net_$stages]
    $delayed setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delayed
    foreach leaf $leaves {
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $delayed
    }
    lassign [centre_of $leaves] x y
    $delay setLocation [expr {int($x)}] [expr {int($y)}]
    $delay setPlacementStatus PLACED
    lappend clock_cells $delay
    place_changed_cells $before
    estimate_parasitics -placement
    if {$stages > 4} {
      error "CLOCK: the new $clock leaves stay early after $stages delay buffers"
    }
  }
  foreach corner [list $fast_corner $slow_corner] {
    puts [format "ECO: new %s registers at %.3f ns against the %s mean %.3f ns at %s, %d delay buffers" $clock \
      [mean_of_pins $clock $pins $corner] $clock [mean_clock_arrival $clock $corner] $corner $stages]
  }
}

# SCAN
# The new registers join a top chain of their own clock, ahead of the chain register nearest to them, in order of
# place, and one on their own clock leaf where there is one, so that the shift path sees no skew. Each takes that
# register's scan enable.
set insertions {}
foreach clock [dict keys $by_clock] {
  set insts [dict get $by_clock $clock]
  set centre [centre_of $insts]
  set leaves [lmap inst $insts { [[$inst findITerm CLK] getNet] getName }]
  set best ""
  set best_distance inf
  foreach pin [get_pins [all_registers -clock $clock -edge_triggered -clock_pins]] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || $inst in $insts || [$inst findITerm SCD] eq "NULL"} continue
    set scd [[$inst findITerm SCD] getNet]
    if {$scd eq "NULL"} continue
    set distance [distance [instance_centre $inst] $centre]
    if {[[[$inst findITerm CLK] getNet] getName] ni $leaves} {
      set distance [expr {$distance + 1e9}]
    }
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "SCAN: no chain register of $clock"
  }
  set ordered [lsort -command {apply {{a b} {
    expr {[lindex [instance_centre $a] 0] - [lindex [instance_centre $b] 0]}
  }}} $insts]
  set previous [[$best findITerm SCD] getNet]
  set enable [[$best findITerm SCE] getNet]
  foreach inst $ordered {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable
    set previous [[$inst findITerm Q] getNet]
    lappend insertions [list [$inst getName] [$best getName]]
  }
  [$best findITerm SCD] disconnect
  [$best findITerm SCD] connect $previous
  puts "ECO: [llength $ordered] $clock registers join the chain ahead of [$best getName]"
}
set channel [open $folder/scan_insertions.txt w]
foreach insertion $insertions {
  puts $channel [join $insertion "\t"]
}
close $channel

# REPAIR
# Cells of the start database are left as they are, so that their places and the clock tree stay frozen. Repair
# sizes the new cells and adds buffers, and hold gets the same margin and input offset as the kit-update ECO. The
# start met setup in both modes, so setup is repaired on the patch's paths alone. Its margin of 0.25 ns covers the
# repair's estimate of the blanking compare's wires, which read 0.25 ns better than the routed extraction.
# Shift mode is not repaired: the patch adds only scan paths and paths behind the configuration reset there, and
# every repair pass resizes all that it may touch, which the count of changed cells cannot afford.
set eco_hold_margin 0.02
set eco_setup_margin 0.25
proc lock_cells {names} {
  set locked {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# Repair legalizes as it goes, so the start cells are locked in place as well as left untouched.
foreach name $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
set locked [lock_cells $start_cells]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set_dont_touch [get_nets [$net getName]]
  }
}
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}

# Repair leaves the reset trees of the start database alone where the patch adds no load. It would otherwise
# buffer them against switching neighbours, which lengthens the recovery paths of shift mode, and shift mode is not
# repaired here.
set reset_nets {}
set visited [dict create]
set start_names [dict create]
foreach name $start_cells {
  dict set start_names $name 1
}
foreach port {rst_core_n rst_cfg_n rst_det_n} {
  set frontier [list [[$block findBTerm $port] getNet]]
  while {[llength $frontier]} {
    set following {}
    foreach net $frontier {
      if {[dict exists $visited [$net getName]]} continue
      dict set visited [$net getName] 1
      set patched 0
      foreach iterm [$net getITerms] {
        if {![dict exists $start_names [[$iterm getInst] getName]]} {
          set patched 1
        }
      }
      if {!$patched && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend reset_nets $net
      }
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master isSequential]
            || ![regexp {^sg13g2_(buf|inv|mux2)_} [$master getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend following [$output getNet]
          }
        }
      }
    }
    set frontier $following
  }
}
puts "ECO: [llength $reset_nets] reset tree nets left as they are"
estimate_parasitics -placement
report_to $folder/patched.rpt report_worst_slack -max -digits 3
report_to $folder/patched.rpt -append report_worst_slack -min -digits 3
report_to $folder/patched.rpt -append report_check_types -max_slew -max_capacitance -max_fanout -violators
repair_design
repair_timing -setup -setup_margin $eco_setup_margin

set core_inputs [get_ports -filter "direction == input" {fill_* wb_* conv_*}]
set_input_delay {*}[at_mean_arrival clk_core] -min -$flat_input_offset -add_delay $core_inputs
repair_timing -hold -hold_margin $eco_hold_margin
read_constraints
place_changed_cells $before
unlock_cells $locked
check_placement
foreach name $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
  }
}
foreach net $reset_nets {
  $net setDoNotTouch 0
}

# ROUTING OF THE CHANGED NETS
lassign [changed_nets $before] changed_cells changed
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $changed_cells] cells changed, [llength $changed] nets to route again"
global_route -end_incremental -congestion_report_file $folder/congestion.rpt

# Diodes go beside the pins that need them, and only new cells may move for them.
set locked [lock_cells $start_cells]
repair_antennas $diode_cell -ratio_margin $antenna_margin
unlock_cells $locked
check_placement
detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer \
  -verbose 1
report_to $folder/antenna.rpt check_antennas

# FILL
filler_placement $fill_cells
global_connect
check_placement

# FINAL DATABASE
set folder $build_dir/final
file mkdir $folder
write_db $folder/final.odb
write_def $folder/final.def
write_verilog $folder/final.v
set channel [open $build_dir/eco/changes.txt w]
puts $channel "registers_added [llength $new_registers]"
puts $channel "logic_added [llength $new_cells]"
puts $channel "clock_cells_added [llength $clock_cells]"
puts $channel "clock_delay_buffers $delay_stages"
puts $channel "swept [llength $swept]"
puts $channel "pins_moved $moved_pins"
puts $channel "banned_left [llength [banned_instances]]"
puts $channel "cells_changed [llength $changed_cells]"
puts $channel "nets_routed [llength $changed]"
close $channel

# CHECKS
drt::check_drc -output_file $folder/drc.rpt
report_to $folder/antenna.rpt check_antennas
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $folder/$net.rpt
}

# TIMING AFTER EXTRACTION
extract_for_timing $folder/final.spef
foreach corner [list $slow_corner $fast_corner] {
  report_to $folder/clock_$corner.rpt report_clock_latency -scenes $corner -include_internal_latency -digits 3
  report_to $folder/clock_$corner.rpt -append report_clock_skew -scenes $corner -digits 3
}
report_clock_arrivals $folder/arrivals.rpt {clk_core clk_cfg clk_det} [list $slow_corner $fast_corner]
report_to $folder/summary.rpt report_worst_slack -max -digits 3
report_to $folder/summary.rpt -append report_tns -digits 3
report_to $folder/summary.rpt -append report_worst_slack -min -digits 3
report_to $folder/summary.rpt -append report_tns -min -digits 3
report_to $folder/summary.rpt -append report_design_area
report_to $folder/limits.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_paths $folder/worst_paths.rpt 20

unset_path_exceptions -setup -from [get_ports scan_in*]
set ::env(SIGNOFF_MODE) shift
read_constraints
report_to $folder/shift.rpt report_worst_slack -max -digits 3
report_to $folder/shift.rpt -append report_worst_slack -min -digits 3
report_to $folder/shift.rpt -append report_checks -path_delay max -group_path_count 3 -digits 3
