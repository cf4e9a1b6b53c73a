# Options of laypnr's own for the flow's commands.
proc tool_options {command} {
  switch -- $command {
    clock_tree_synthesis {
      # Without a limit the tree builder spends skew on data paths.
      return [list -max_skew $::clock_max_skew]
    }
    default {
      return {}
    }
  }
}
