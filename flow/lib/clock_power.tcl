# GATED GROUPS
# Each clock gate is moved to the median of its registers and legalized there, so that its gated branch stays short
# and the ungated tree runs to the gate instead. Returns the number of gates moved.
proc place_clock_gates {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set middle [expr {[llength $xs] / 2}]
    $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
    incr moved
  }
  detailed_placement
  puts "CLOCK GATES: $moved moved to the median of their registers"
  return $moved
}
