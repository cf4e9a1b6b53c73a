# SCAN FLOPS
proc master_pins {master} {
  return [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
}

proc is_scan_master {master} {
  set pins [master_pins $master]
  return [expr {"SCD" in $pins && "SCE" in $pins && "CLK" in $pins}]
}

proc is_plain_flop {master} {
  set pins [master_pins $master]
  return [expr {"D" in $pins && "CLK" in $pins && "SCE" ni $pins && "GATE" ni $pins}]
}

# The scan twin has the flop's own pins plus SCD and SCE. Of several, the one with the same drive suffix wins.
proc scan_twin {master} {
  set wanted [lsort [concat [master_pins $master] SCD SCE]]
  set suffix [lindex [split [$master getName] _] end]
  set found ""
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      if {[master_pins $candidate] ne $wanted} continue
      if {$found eq "" || [lindex [split [$candidate getName] _] end] eq $suffix} {
        set found $candidate
      }
    }
  }
  return $found
}

proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set twin [odb::dbInst_create $block $master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$twin findITerm $pin] connect $net
  }
  $twin setOrient [$inst getOrient]
  $twin setLocation {*}[$inst getLocation]
  $twin setPlacementStatus [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  $twin rename $name
}

proc scan_swap {} {
  set twins [dict create]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_plain_flop $master]} continue
    set name [$master getName]
    if {![dict exists $twins $name]} {
      dict set twins $name [scan_twin $master]
    }
    set twin [dict get $twins $name]
    if {$twin eq ""} {
      puts "SCAN: no scan twin for $name, [$inst getName] stays out of the chains"
      continue
    }
    replace_master $inst $twin
    incr count
  }
  dict for {plain twin} $twins {
    if {$twin ne ""} {
      puts "SCAN: $plain -> [$twin getName]"
    }
  }
  puts "SCAN: $count flops swapped"
}

# NETLIST WALKS
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {master} {
  set pins [master_pins $master]
  return [expr {[llength $pins] == 4 && "A" in $pins && ("X" in $pins || "Y" in $pins)}]
}

# First instance behind a chain of buffers and inverters that drives the net.
proc source_instance {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer [$inst getMaster]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc is_tie {master} {
  return [expr {[llength [$master getMTerms]] == 3 && [string match "*tie*" [$master getName]]}]
}

# CLASSES
# {inst {domain edge}} for every scan flop, from the clocks that the timer sees at its clock pin.
proc scan_flop_classes {} {
  set classes [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach edge {rise fall} {
      foreach cell [all_registers -${edge}_clock $clock -cells -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {![is_scan_master [$inst getMaster]]} continue
        if {[dict exists $classes $inst]} {
          puts "SCAN: [$inst getName] is clocked by more than one clock, kept on [lindex [dict get $classes $inst] 0]"
          continue
        }
        dict set classes $inst [list $name $edge]
      }
    }
  }
  return $classes
}

# A first synchronizer stage takes its D straight from a register of another domain, or from a constant.
proc first_stages {classes} {
  set found {}
  dict for {inst class} $classes {
    set source [source_instance [[$inst findITerm D] getNet]]
    if {$source eq ""} continue
    set master [$source getMaster]
    if {[is_tie $master]} {
      lappend found $inst
    } elseif {[dict exists $classes $source] && [lindex [dict get $classes $source] 0] ne [lindex $class 0]} {
      lappend found $inst
    }
  }
  return $found
}

# ORDER
# Serpentine over bands of the die, so that neighbours in a chain stand close.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int(floor($y / $band))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc split_evenly {items parts} {
  set result {}
  set total [llength $items]
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set end [expr {($part + 1) * $total / $parts}]
    lappend result [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $result
}

# Chains for each domain in proportion to its flops, at least one each, none over the limit.
proc share_chains {counts chains limit} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set shares [dict create]
  dict for {domain count} $counts {
    dict set shares $domain [expr {max(1, int(ceil(double($count) / $limit)), int(round(double($count) * $chains / $total)))}]
  }
  while {[tcl::mathop::+ {*}[dict values $shares]] > $chains} {
    set best ""
    dict for {domain share} $shares {
      set count [dict get $counts $domain]
      if {$share > 1 && double($count) / ($share - 1) <= $limit} {
        if {$best eq "" || double($count) / $share < double([dict get $counts $best]) / [dict get $shares $best]} {
          set best $domain
        }
      }
    }
    if {$best eq ""} {
      error "SCAN: $chains chains cannot hold [dict values $counts] flops at $limit a chain"
    }
    dict incr shares $best -1
  }
  while {[tcl::mathop::+ {*}[dict values $shares]] < $chains} {
    set best [lindex [lsort -real -decreasing -index 1 [lmap {domain share} $shares {
      list $domain [expr {double([dict get $counts $domain]) / $share}]
    }]] 0 0]
    dict incr shares $best
  }
  return $shares
}

# A chain must not end on a first synchronizer stage: move the last plain flop to the end.
proc fix_chain_end {chain first} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {[lindex $chain $index] ni $first} break
  }
  if {$index < 0} {
    error "SCAN: a chain holds first synchronizer stages only"
  }
  set last [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $last]]
}

# STITCH
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# scan_out ports are tied low in the RTL: the tie, or the buffer behind it, gives way to the chain.
proc drive_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set port_net [$bterm getNet]
  set driver [net_driver $port_net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[is_buffer [$inst getMaster]]} {
      set input [$inst findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $net
      remove_dead_ties $old
      return
    }
    if {![is_tie [$inst getMaster]]} {
      error "SCAN: $port is driven by [$inst getName], not by a tie"
    }
    if {[llength [$port_net getITerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
  $bterm disconnect
  if {[llength [$port_net getITerms]] == 0} {
    odb::dbNet_destroy $port_net
  }
  $bterm connect $net
}

proc remove_dead_ties {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
  }
  set driver [net_driver $net]
  if {$driver ne "" && [is_tie [[$driver getInst] getMaster]]} {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
}

proc stitch_chain {chain scan_in scan_out enable_net} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm $scan_in] getNet]
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $previous
    set sce [$inst findITerm SCE]
    if {[$sce getNet] ne "NULL"} {
      $sce disconnect
    }
    $sce connect $enable_net
    set previous [net_of [$inst findITerm Q] "[$inst getName]__scan_q"]
  }
  drive_port $scan_out $previous
}

# Stitches the scan flops into chains on the ports scan_in[first..] and scan_out[first..], and writes a summary for
# the floorplan check.
proc scan_stitch {chains first_port limit summary} {
  set block [ord::get_db_block]
  set classes [scan_flop_classes]
  set first [first_stages $classes]
  set enable_net [[$block findBTerm scan_en] getNet]

  # domains and their edges
  set groups [dict create]
  dict for {inst class} $classes {
    dict lappend groups [lindex $class 0] $inst
  }
  set counts [dict map {domain insts} $groups { llength $insts }]
  set shares [share_chains $counts $chains $limit]
  set band [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  set port $first_port
  set records {}
  foreach domain [lsort [dict keys $groups]] {
    set falling {}
    set rising {}
    foreach inst [dict get $groups $domain] {
      if {[lindex [dict get $classes $inst] 1] eq "fall"} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    set share [dict get $shares $domain]
    # Falling-edge flops lead each chain, so that shift passes from them to rising-edge flops only.
    set falling_parts [split_evenly [serpentine $falling $band] $share]
    set rising_parts [split_evenly [serpentine $rising $band] $share]
    for {set part 0} {$part < $share} {incr part} {
      set chain [fix_chain_end [concat [lindex $falling_parts $part] [lindex $rising_parts $part]] $first]
      stitch_chain $chain "scan_in\[$port\]" "scan_out\[$port\]" $enable_net
      puts [format "SCAN: chain %d on %s, %d flops (%d falling-edge), ends on %s" $port $domain \
        [llength $chain] [llength [lindex $falling_parts $part]] [[lindex $chain end] getName]]
      lappend records [dict create port $port domain $domain length [llength $chain] \
        falling [llength [lindex $falling_parts $part]] \
        flops [lmap inst $chain { $inst getName }]]
      incr port
    }
  }

  set channel [open $summary w]
  puts $channel "\{\n  \"chains\": \["
  set separator ""
  foreach record $records {
    puts -nonewline $channel $separator
    puts -nonewline $channel [format "    \{\"port\": %d, \"domain\": \"%s\", \"length\": %d, \"falling\": %d, \"flops\": \[%s\]\}" \
      [dict get $record port] [dict get $record domain] [dict get $record length] [dict get $record falling] \
      [join [lmap name [dict get $record flops] { json_string $name }] ", "]]
    set separator ",\n"
  }
  puts $channel "\n  \],"
  puts $channel "  \"first_stages\": \[[join [lmap inst $first { json_string [$inst getName] }] {, }]\]\n\}"
  close $channel
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
