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
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set unannotated [read_figure {report_parasitic_annotation} {Found (\d+) unannotated drivers}]
puts $channel "unannotated $unannotated"
close $channel

# PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $reports/hold.rpt
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end > $reports/setup_ends.rpt
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -format end > $reports/hold_ends.rpt
