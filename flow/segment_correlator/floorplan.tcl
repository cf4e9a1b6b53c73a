source [file join [file dirname [info script]] setup.tcl]

read_views
read_verilog $::env(FLOW_NETLIST)
link_design $level
set block [ord::get_db_block]

# CORE SIZE
# Cells and banks over the core, as the placer counts them, before scan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# A grade that keeps the released outline names its die.
if {[info exists die_size]} {
  lassign $die_size die_width die_height
  set core_width [expr {$die_width - 2 * $core_margin_x}]
  set core_height [expr {$die_height - 2 * $core_margin_y}]
} else {
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set core_width [snap [expr {sqrt($core_area / $aspect_ratio)}] $site_width]
  set core_height [snap [expr {$core_area / $core_width}] $row_height]
  set die_width [expr {$core_width + 2 * $core_margin_x}]
  set die_height [expr {$core_height + 2 * $core_margin_y}]
}
puts [format "FLOORPLAN: cells %.0f um2, banks %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# TRACKS
# Metal1 to Metal5 take the cells' grid (0.48 across, 0.42 along the rows), not the layers' own pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# BANKS
# Two facing pairs from the south edge up: bank 0 mirrored with its pins north, the pin channel, bank 1 with its
# pins south, then banks 2 and 3 alike. The stack is centred across the core, so that each pin channel opens to
# both sides: with the stack against one edge, the bank buses of a channel left through one mouth and overflowed it.
set banks [instances_of $bank_master]
if {[llength $banks] != 4} {
  error "FLOORPLAN: [llength $banks] instances of $bank_master, 4 expected"
}
set bank_width [microns [[[ord::get_db] findMaster $bank_master] getWidth]]
set bank_height [microns [[[ord::get_db] findMaster $bank_master] getHeight]]
set x [snap [expr {$core_margin_x + ($core_width - $bank_width) / 2}] $site_width]
set y $core_margin_y
foreach bank $banks orient {MX R0 MX R0} space [list $bank_channel $bank_gap $bank_channel 0] {
  place_macro -macro_name $bank -location [list $x [snap $y 0.42]] -orientation $orient -exact
  set y [expr {$y + $bank_height + $space}]
}
cut_rows -halo_width_x $bank_halo_x -halo_width_y $bank_halo_y

# REPEATER STRIPS
# The strips beside the listed banks carry the wires between the stack and the north band. Soft blockages keep the
# placer's logic out of them, and leave them to the repeaters that repair places later.
set core_left [expr {round($core_margin_x * [dbu])}]
set core_right [expr {round(($core_margin_x + $core_width) * [dbu])}]
set halo [expr {round($bank_halo_x * [dbu])}]
foreach index $repeater_strips {
  set box [[$block findInst [lindex $banks $index]] getBBox]
  foreach {left right} [list $core_left [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] $core_right] {
    set blockage [odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]]
    $blockage setSoft
  }
}

# PINS
# Every port is on the north edge. Sources in the west of the spine (cells, rows, settings) come west of the clock,
# fill and results east of it, so that each bus runs straight down from the spine.
# A grade that keeps the released pins takes every pin from the released partition's DEF.
if {[info exists pin_def]} {
  copy_pins $pin_def
} else {
  set die_middle [expr {$die_width / 2}]
  set clock_x $die_middle
  foreach port $clock_pins {
    place_pin -pin_name $port -layer $pin_layer -location [list [snap $clock_x $site_width] $die_height] -force_to_die_boundary
    set clock_x [expr {$clock_x + 8 * $site_width}]
  }
  spread_groups top $west_pin_groups $pin_edge_margin [expr {$die_middle - $pin_clock_gap}]
  spread_groups top $east_pin_groups [expr {$clock_x + $pin_clock_gap}] [expr {$die_width - $pin_edge_margin}]
  place_pins -hor_layers Metal3 -ver_layers $pin_layer
}

# REPORTS
report_to $build_dir/floorplan/area.rpt report_design_area
save_stage floorplan
