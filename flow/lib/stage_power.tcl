source [file join [file dirname [info script]] .. $::env(FLOW_LEVEL) setup.tcl]

# STAGE
# Power of a placed stage at the typical corner, on placement estimates. Register and clock-pin activity comes from
# a sign-off run's workload where the pin names match, and is propagated elsewhere, so the figure ranks the levers
# at placement and is no sign-off figure.
set stage $::env(FLOW_POWER_STAGE)
read_views_at [list $typical_corner]
read_db $build_dir/$stage/$level.odb
set ::clock_tree_built [expr {$stage ne "place"}]
read_constraints
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# WORKLOAD ACTIVITY
# The file's lines name each pin with dots for the hierarchy and pin separators, and give toggles a second and duty.
set matched 0
if {[info exists ::env(FLOW_POWER_ACTIVITY)] && $::env(FLOW_POWER_ACTIVITY) ne ""} {
  set channel [open $::env(FLOW_POWER_ACTIVITY)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
      set workload([string map {\\ {}} $name]) [list $rate $duty]
    }
  }
  close $channel
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists workload($name)]} continue
    lassign $workload($name) rate duty
    set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
    incr matched
  }
}
puts "POWER: workload activity on $matched pins"

set report $build_dir/$stage/power_typ.rpt
report_to $report report_power -digits 3
