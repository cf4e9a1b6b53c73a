source [file join [file dirname [info script]] flat_design.tcl]

set reports $::env(FLAT_REPORTS)
file mkdir $reports
set max_insertion 5.1
set max_skew 0.8
set clocks {clk_core clk_cfg}

# SINKS
# Every flop and SRAM clock pin that either clock reaches, in the partitions too. Clock gates are latches and drop
# out with -edge_triggered.
set pins [dict create]
foreach clock $clocks {
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      dict set pins [get_full_name $pin] $pin
    }
  }
}

# ARRIVALS
# Every sink takes the rising edge at its pin. A pin behind a clock inverter gets it from the source's falling edge,
# so that edge's time comes off. The late arrival, with the SDC's derate, serves for insertion and skew alike.
set edge_times [dict create]
foreach clock $clocks {
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  dict set edge_times "$clock ^" [sta::time_sta_ui [lindex $waveform 0]]
  dict set edge_times "$clock v" [sta::time_sta_ui [lindex $waveform 1]]
}
set sinks {}
dict for {name pin} $pins {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  foreach {line clock edge late} [regexp -all -inline -line {^\((\S+) ([\^v])\) r [-\d.]+:([-\d.]+)} $text] {
    if {$clock ni $clocks || ![string is double -strict $late]} continue
    lappend sinks [list [expr {$late - [dict get $edge_times "$clock $edge"]}] $clock $edge $name]
  }
}
if {![llength $sinks]} {
  error "no clock pin takes clk_core or clk_cfg"
}
set sinks [lsort -real -index 0 $sinks]

set channel [open $reports/sinks.tsv w]
puts $channel "latency_ns\tclock\tsource_edge\tpin"
foreach sink $sinks {
  puts $channel [join [lreplace $sink 0 0 [format %.4f [lindex $sink 0]]] \t]
}
close $channel

# LIMITS
set core [lsearch -all -inline -index 1 $sinks clk_core]
set earliest [lindex $sinks 0]
set latest [lindex $sinks end]
set latest_core [lindex $core end]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set insertion [lindex $latest_core 0]
foreach clock $clocks {
  set group [lsearch -all -inline -index 1 $sinks $clock]
  puts [format "%-9s %6d sinks, latency %.3f to %.3f ns" $clock [llength $group] [lindex $group 0 0] [lindex $group end 0]]
}
puts [format "earliest %.3f ns at %s (%s)" {*}[lrange $earliest 0 0] [lindex $earliest 3] [lindex $earliest 1]]
puts [format "latest   %.3f ns at %s (%s)" {*}[lrange $latest 0 0] [lindex $latest 3] [lindex $latest 1]]

set faults 0
set verdict [expr {$insertion <= $max_insertion ? "PASS" : "FAIL"}]
puts [format "%s: clk_core insertion %.3f ns, at most %.1f" $verdict $insertion $max_insertion]
incr faults [expr {$verdict eq "FAIL"}]
set verdict [expr {$skew <= $max_skew ? "PASS" : "FAIL"}]
puts [format "%s: skew over clk_core and clk_cfg %.3f ns, at most %.1f" $verdict $skew $max_skew]
incr faults [expr {$verdict eq "FAIL"}]
exit [expr {$faults ? 1 : 0}]
