# Options of laypnr's own for the flow's commands.
proc tool_options {command} {
  switch -- $command {
    clock_tree_synthesis {
      # Without a limit the tree builder spends skew on data paths.
      set options [list -max_skew $::clock_max_skew]

      # A tree built for power aims its leaves at a slower edge than the libraries' default.
      if {[info exists ::clock_max_slew]} {
        lappend options -max_slew $::clock_max_slew
      }
      return $options
    }
    default {
      return {}
    }
  }
}
