# CLOCK BALANCE
# Buffers are strung in front of a clock's tree, at its port, until the mean arrival at its registers lies within
# tolerance of another clock's at that corner, less an offset where the estimates are known to read the reference
# late. The tree builder balances each clock alone, so two related clocks from ports of their own need this once
# their trees stand. Returns the number of buffers.
proc delay_clock {clock reference corner buffer tolerance {offset 0.0}} {
  set target [expr {[mean_clock_arrival $reference $corner] - $offset}]
  set port [get_ports $clock]
  set stages 0
  while {$target - [mean_clock_arrival $clock $corner] > $tolerance} {
    incr stages
    insert_buffer -net [get_nets -of_objects $port] -buffer_cell $buffer \
      -buffer_name ${clock}_delay_$stages -net_name ${clock}_delay_$stages
    estimate_parasitics -placement
  }
  puts [format "CLOCK: %s delayed by %d buffers, mean arrival %.3f ns against %.3f ns of %s at %s" $clock $stages \
    [mean_clock_arrival $clock $corner] $target $reference $corner]
  return $stages
}

# Mean, earliest and latest arrival at the registers of each clock, at each corner.
proc report_clock_arrivals {file clocks corners} {
  set channel [open $file w]
  puts $channel [format "%-8s %-17s %8s %8s %8s" clock corner mean earliest latest]
  foreach clock $clocks {
    foreach corner $corners {
      set times {}
      foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
        if {[regexp -line "^\\($clock \\^\\) r \\S+:(\\S+)" $text -> late] && [string is double -strict $late]} {
          lappend times $late
        }
      }
      if {![llength $times]} continue
      set times [lsort -real $times]
      puts $channel [format "%-8s %-17s %8.3f %8.3f %8.3f" $clock $corner \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times 0] [lindex $times end]]
    }
  }
  close $channel
}

# HOLD CREDIT
# The clk_cfg chain aims an offset ahead of clk_core on placement estimates, which read clk_core later than
# extraction does. Repair on the estimates takes that aim back as source latency on clk_cfg, so that it pads no path
# between the two clocks for a skew that extraction removes. Hold on the extraction is repaired by the routed ECO.
proc credit_clock_aim {credit} {
  if {$credit > 0.0} {
    set_clock_latency -source $credit [get_clocks clk_cfg]
  }
}
