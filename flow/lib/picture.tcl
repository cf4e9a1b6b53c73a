source [file join [file dirname [info script]] .. $::env(FLOW_LEVEL) setup.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $build_dir/place/$level.def

# The supply grid would hide the cells.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/place/layout.png
