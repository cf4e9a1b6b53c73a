# SPARE CLUSTER MIX
# Kind, cell and count of each cluster's spares. The tie-low cells that hold the inputs are added to these, one for
# every eight inputs, because the kit's fanout limit of 8 holds on a tie net too.
set spare_mix {
  nand2 sg13g2_nand2_1 1
  nor2 sg13g2_nor2_1 1
  and2 sg13g2_and2_1 1
  or2 sg13g2_or2_1 1
  xor2 sg13g2_xor2_1 1
  xnor2 sg13g2_xnor2_1 1
  aoi21 sg13g2_a21oi_1 1
  oai21 sg13g2_o21ai_1 1
  mux2 sg13g2_mux2_1 1
  inv sg13g2_inv_2 2
  buf sg13g2_buf_2 2
  flop sg13g2_sdfrbp_1 1
  diode sg13g2_antennanp 1
  tiehi sg13g2_tiehi 1
}
set spare_tie_low sg13g2_tielo
set spare_tie_fanout 8
set spare_reach 150.0                   ;# from any register to its nearest cluster
set spare_plan_radius 130.0             ;# leaves room for the cluster's own spread

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Registers of this level, the core and the macros with their halos, as the cluster planner reads them.
proc write_spare_plan {file halo_x halo_y} {
  set block [ord::get_db_block]
  set channel [open $file w]
  set core [$block getCoreArea]
  puts $channel "core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      puts $channel [format "keepout %.3f %.3f %.3f %.3f" [expr {[microns [$box xMin]] - $halo_x}] \
        [expr {[microns [$box yMin]] - $halo_y}] [expr {[microns [$box xMax]] + $halo_x}] \
        [expr {[microns [$box yMax]] + $halo_y}]]
    } elseif {[$master isSequential] && ![string match spare_* [$inst getName]]} {
      puts $channel "register [inst_centre $inst]"
    }
  }
  close $channel
}

proc read_spare_centres {file} {
  set channel [open $file]
  set centres [lmap line [split [string trim [read $channel]] \n] { string trim $line }]
  close $channel
  return $centres
}

# Inputs of a spare cell that its tie net holds: every signal input, the clock pin of the flip-flop and the
# diode's pin included.
proc spare_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT" || [$mterm getIoType] eq "INOUT"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc create_spare {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cell $master_name is not in the libraries"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * [dbu])}] [expr {round($y * [dbu])}]
  $inst setPlacementStatus PLACED
  return $inst
}

# One cluster: its cells stacked about the centre, which legalization then spreads into free sites, and its inputs
# held by tie-low cells, at most eight inputs each. Returns the cluster's cells.
proc add_spare_cluster {index x y} {
  global spare_mix spare_tie_low spare_tie_fanout
  set block [ord::get_db_block]
  set prefix [format spare_c%02d $index]
  set cells {}
  set inputs {}
  foreach {kind master count} $spare_mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [create_spare ${prefix}_${kind}_$copy $master $x $y]
      lappend cells $inst
      lappend inputs {*}[spare_inputs $inst]
    }
  }
  set ties [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  set per_tie [expr {([llength $inputs] + $ties - 1) / $ties}]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set inst [create_spare ${prefix}_tielo_$tie $spare_tie_low $x $y]
    lappend cells $inst
    set net [odb::dbNet_create $block ${prefix}_tie_$tie]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $inputs [expr {$tie * $per_tie}] [expr {($tie + 1) * $per_tie - 1}]] {
      $iterm connect $net
    }
  }
  return $cells
}

# Registers farthest from any cluster centre, for the log.
proc spare_reach_report {centres} {
  set worst 0.0
  set worst_name ""
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match spare_* [$inst getName]]} continue
    lassign [inst_centre $inst] x y
    set nearest 1e9
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }
  return [list $worst $worst_name]
}
