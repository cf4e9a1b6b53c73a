source [file join [file dirname [info script]] .. $::env(FLOW_LEVEL) setup.tcl]

read_stage place
set block [ord::get_db_block]
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "CHECK: $text"
}

# CONSTRAINTS
# Any warning while the constraints are read means that some name matched nothing.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
set SIGNOFF_MODE $::env(SIGNOFF_MODE)
tee -variable sdc_messages -quiet [list read_sdc $::env(FLOW_SDC)]
foreach line [split $sdc_messages \n] {
  if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
    fail "constraints ($SIGNOFF_MODE): $line"
  }
}
tee -variable setup_messages -quiet {check_setup -verbose}
foreach line [split $setup_messages \n] {
  if {[string match -nocase "warning*" [string trim $line]]} {
    fail "check_setup: [string trim $line]"
  }
}

# CELLS
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
}

# MACROS
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name leaves the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid at ([microns $x], [microns $y])"
  }
  foreach other $macros {
    if {[$other getName] <= $name} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLIES
# Every supply pin must be on its net, and every macro supply pin under a via of the grid.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set reached 0
    foreach shape [$iterm getGeometries] {
      set pin_box [lindex $shape 1]
      foreach swire [[$iterm getNet] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia]} continue
          if {[$wire xMin] < [$pin_box xMax] && [$pin_box xMin] < [$wire xMax] && \
              [$wire yMin] < [$pin_box yMax] && [$pin_box yMin] < [$wire yMax]} {
            set reached 1
            break
          }
        }
        if {$reached} break
      }
      if {$reached} break
    }
    if {!$reached} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no via from the grid"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build_dir/place/$net.rpt} message]} {
    fail "check_power_grid $net: $message"
  }
}

# RESULT
if {[llength $failures]} {
  puts "CHECK: [llength $failures] failures"
  exit 1
}
puts "CHECK: placement, constraints and supplies pass"
