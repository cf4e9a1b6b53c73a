source [file join [file dirname [info script]] .. $::env(FLOW_LEVEL) setup.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
# STAGE
set stage place
set def_file $build_dir/place/$level.def
if {[info exists ::env(FLOW_PICTURE_STAGE)] && $::env(FLOW_PICTURE_STAGE) eq "final"} {
  set stage final
  set def_file $build_dir/final/final.def
}
read_def $def_file

# The supply grid would hide the cells.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/$stage/layout.png
