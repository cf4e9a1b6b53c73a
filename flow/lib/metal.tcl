source [file join [file dirname [info script]] spares.tcl]

# NETLIST WALK
# Names as the netlist prints them, with the brackets of a bus index escaped as the database stores them.
proc find_cell {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "METAL: no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "METAL: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "METAL: [$inst getName] drives nothing"
}

proc driver_cell {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "METAL: net [$net getName] has no driver"
}

# The cell must be of the expected kind, or the walk has left the cone it was written for.
proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "METAL: [$inst getName] is a $master, not $pattern"
  }
}

# The register that drives a net through any chain of buffers, or "".
proc source_register {net} {
  while 1 {
    set inst [driver_cell $net]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return $inst
    }
    if {![string match sg13g2_buf_* [$master getName]]} {
      return ""
    }
    set net [pin_net $inst A]
  }
}

# SPARE CHOICE
# The unused spare of a kind whose cluster lies nearest the point, or the next nearest for a FLOW_SPARE_RANK of 1 and
# so on. A spare is unused while its inputs are on a cluster tie net.
proc nearest_spare {kind x y} {
  set rank [expr {[info exists ::env(FLOW_SPARE_RANK)] ? $::env(FLOW_SPARE_RANK) : 0}]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "spare_c*_${kind}_*" [$inst getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![string match spare_c*_tie_* [[$iterm getNet] getName]]} {
        set used 1
      }
    }
    if {$used} continue
    lassign [inst_centre $inst] sx sy
    lappend found [list $inst [expr {hypot($sx - $x, $sy - $y)}]]
  }
  if {[llength $found] <= $rank} {
    error "METAL: no unused spare $kind of rank $rank"
  }
  return [lindex [lsort -real -index 1 $found] $rank]
}

# CONNECTIONS
# Each call moves one pin to another net and records both nets as changed. A used spare's pin leaves its tie net,
# which is then routed again without it.
set metal_changed_nets {}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::metal_changed_nets $old
  }
  $iterm connect $net
  lappend ::metal_changed_nets $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::metal_changed_nets $net
  return $net
}

# SLACK
proc worst_slack_through {pin kind} {
  set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay $kind -group_path_count 1] 0]
  if {$path eq ""} {
    error "METAL: no timed path through $pin"
  }
  return [get_property $path slack]
}

# Writes the changed design, the change's nets unrouted, for the routing session.
proc write_metal_patch {folder} {
  set names [lsort -unique [lmap net $::metal_changed_nets { $net getName }]]
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set channel [open $folder/nets.txt w]
  puts $channel [join $names \n]
  close $channel
  write_db $folder/patch.odb
  write_def $folder/patch.def
  return $names
}
