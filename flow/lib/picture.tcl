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

# SPARE MAP
# Standard cells other than spares are taken out of this session's copy, and each spare gets a blockage 10 um
# wider all round, so that the clusters show at the scale of the whole level.
if {[info exists ::env(FLOW_PICTURE_SPARES)]} {
  set block [ord::get_db_block]
  set margin [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[string match spare_* [$inst getName]]} {
      set box [$inst getBBox]
      odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    } else {
      odb::dbInst_destroy $inst
    }
  }
  save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $build_dir/$stage/spares.png
}
