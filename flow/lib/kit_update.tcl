# UPDATED KIT
# The ECO stages source this after a level's setup. The kit's late update comes as a folder that
# scripts/kit_update.py writes at build time: the cells' Liberty with the banned cells marked dont_use, the
# extraction rules and the flow's layer values with 10% more wire capacitance, and the banned set with its swaps.
set kit_update_dir $::env(FLOW_KIT_UPDATE)
foreach file {banned.tcl rcx_patterns.rules rcx_max.rules rcx_min.rules setRC.tcl} {
  if {![file exists $kit_update_dir/$file]} {
    error "KIT: $kit_update_dir/$file is missing"
  }
}
source $kit_update_dir/banned.tcl
set cell_libs [list $kit_update_dir/lib/sg13g2_stdcell_$slow_corner.lib]

proc corner_libs {corner} {
  set libs [list $::kit_update_dir/lib/sg13g2_stdcell_$corner.lib]
  foreach master $::sram_masters {
    lappend libs [sram_lib $master $corner]
  }
  foreach master $::block_masters {
    lappend libs [block_lib $master $corner]
  }
  foreach lib $libs {
    if {![file exists $lib]} {
      error "KIT: $lib is missing"
    }
  }
  return $libs
}

proc read_constraints {} {
  if {![info exists ::env(SIGNOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) func
  }
  set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
  read_sdc $::env(FLOW_SDC)
  set ::env(MIN_ROUTING_LAYER) $::min_routing_layer
  set ::env(MAX_ROUTING_LAYER) $::max_routing_layer
  source $::kit_update_dir/setRC.tcl
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

# The flow's own timing takes the nominal rules at both corners, as before the update. A view of one corner takes
# that corner's rules, as sign-off does.
proc corner_rules {corner} {
  set name [dict get [list $::slow_corner rcx_max $::typical_corner rcx_patterns $::fast_corner rcx_min] $corner]
  return $::kit_update_dir/$name.rules
}

proc extract_for_timing {spef {rules ""}} {
  if {$rules eq ""} {
    set rules $::kit_update_dir/rcx_patterns.rules
  }
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}

# SWAPS
# Each banned instance takes its listed replacement, which has the same pins. Returns the swapped instances.
proc swap_banned_cells {} {
  set swapped {}
  foreach {banned replacement} $::kit_swaps {
    set master [[ord::get_db] findMaster $replacement]
    if {$master eq "NULL"} {
      error "KIT: no master $replacement for $banned"
    }
    foreach name [instances_of $banned] {
      set inst [[ord::get_db_block] findInst $name]
      if {![$inst swapMaster $master]} {
        error "KIT: $name could not take $replacement"
      }
      lappend swapped $inst
    }
  }
  return $swapped
}

proc banned_instances {} {
  set names {}
  foreach banned $::kit_banned_cells {
    lappend names {*}[instances_of $banned]
  }
  return $names
}

# CHANGE TRACKING
# Master, place and orientation of every instance, and the pins of every net, so that what the ECO changed can be
# found after it.
proc layout_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    dict set nets [$net getName] $pins
  }
  return [list $cells $nets]
}

# Nets whose pins changed, or whose cells were resized or moved, since the snapshot.
proc changed_nets {snapshot} {
  lassign $snapshot cells nets
  set changed_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
      dict set changed_cells $name 1
    }
  }
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
      lappend changed $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        lappend changed $net
        break
      }
    }
  }
  return [list [dict keys $changed_cells] $changed]
}

# Only cells that the ECO swapped, resized or added move in legalization.
proc place_changed_cells {snapshot} {
  lassign $snapshot cells
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# DANGLING BUFFERS
# Repair can leave a buffer or inverter whose output drives nothing. Such cells are removed, and so is a driver
# that they leave without a load. Returns their names.
proc remove_dangling_buffers {} {
  set removed {}
  while 1 {
    set dangling {}
    foreach inst [[ord::get_db_block] getInsts] {
      set cell [get_property [get_cells [$inst getName]] liberty_cell]
      if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
          lappend dangling $inst
        }
      }
    }
    if {![llength $dangling]} {
      return $removed
    }
    foreach inst $dangling {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
}
