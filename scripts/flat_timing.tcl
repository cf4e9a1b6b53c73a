source [file join [file dirname [info script]] flat_design.tcl]

set reports $::env(FLAT_REPORTS)
file mkdir $reports

# SLACK
proc read_figure {command pattern} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> value]} {
    error "cannot read a figure from '$command': $text"
  }
  return $value
}

set channel [open $reports/summary.txt w]
puts $channel "setup_wns [read_figure {report_worst_slack -max -digits 4} {worst slack max (\S+)}]"
puts $channel "setup_tns [read_figure {report_tns -max -digits 4} {tns max (\S+)}]"
puts $channel "hold_wns [read_figure {report_worst_slack -min -digits 4} {worst slack min (\S+)}]"
puts $channel "hold_tns [read_figure {report_tns -min -digits 4} {tns min (\S+)}]"

# ANNOTATION
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
# The count includes drivers without a load, which the extraction leaves out. On the top these are the unread inputs
# cfg_arprot, cfg_awprot and cfg_wdata[31:24], the two-port SRAM's unused A_DOUT pins, and in the original layout a
# buffer that the router's repair left without a load. They are no missing parasitics. Partly annotated drivers are
# added to the count.
set unannotated [read_figure {report_parasitic_annotation} {Found (\d+) unannotated drivers}]
incr unannotated [read_figure {report_parasitic_annotation} {Found (\d+) partially unannotated drivers}]
puts $channel "unannotated $unannotated"

# LOADS OF UNANNOTATED DRIVERS
# A name that matches no pin or port is taken as loaded, to avoid passing on a driver that was not looked at.
set listing [open $reports/annotation.rpt]
set drivers [lmap line [split [read $listing] \n] {
  if {[regexp {^Found } $line] || [string trim $line] eq ""} continue
  string trim $line
}]
close $listing
set loaded 0
set table [open $reports/unannotated.tsv w]
puts $table "driver\tloads"
foreach name $drivers {
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  set loads unknown
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
    set loads [expr {[llength $net] ? [read_figure [list report_net $net] {Number of loads: (\d+)}] : 0}]
  }
  incr loaded [expr {$loads ne "0"}]
  puts $table "$name\t$loads"
}
close $table
puts $channel "unannotated_loaded $loaded"
close $channel

# PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $reports/hold.rpt
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end > $reports/setup_ends.rpt
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -format end > $reports/hold_ends.rpt

# PARTITION BOUNDARY
# The worst path into and out of the partitions through their ports, setup and hold, for the run records.
set boundary [open $reports/boundary.rpt w]
puts $boundary [format "%-8s %-6s %8s  %s" direction check slack path]
foreach direction {input output} {
  set pins [get_pins -filter "direction == $direction" [lmap instance $partitions { get_pins $instance/* }]]
  foreach check {max min} {
    set path [lindex [find_timing_paths -through $pins -path_delay $check -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      error "no path through the partitions' $direction ports"
    }
    puts $boundary [format "%-8s %-6s %8.3f  %s -> %s" $direction [dict get {max setup min hold} $check] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $boundary
