source [file join [file dirname [info script]] setup.tcl]

read_views
read_verilog $::env(FLOW_NETLIST)
link_design $level

# DIE SIZE
# Four partitions in a row along the south edge with the spine above them.
set block_width [microns [[[ord::get_db] findMaster $block_master] getWidth]]
set block_height [microns [[[ord::get_db] findMaster $block_master] getHeight]]
set core_width [snap_up [expr {2 * $side_space + 4 * $block_width + 3 * $block_channel}] $site_width]
set core_height [snap_up [expr {$block_height + $spine_height}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "FLOORPLAN: partition %.2f x %.2f um, core %.2f x %.2f um, die %.2f x %.2f um" \
  $block_width $block_height $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# PARTITIONS
# Segment 0 in the west, each with its pins up against the spine.
set segments [instances_of $block_master]
if {[llength $segments] != 4} {
  error "FLOORPLAN: [llength $segments] instances of $block_master, 4 expected"
}
set x [expr {$core_margin_x + $side_space}]
foreach segment $segments {
  place_macro -macro_name $segment -location [list [snap $x $site_width] $core_margin_y] -orientation R0 -exact
  set x [expr {$x + $block_width + $block_channel}]
}

# DETECTOR BUFFER
# Against the north edge at the west end, unrotated, so that its pins face the spine below.
set buffer [instances_of $buffer_master]
set buffer_height [microns [[[ord::get_db] findMaster $buffer_master] getHeight]]
set buffer_y [expr {floor(($core_margin_y + $core_height - $buffer_height) / 0.42) * 0.42}]
set buffer_x [snap [expr {$core_margin_x + $buffer_offset}] $site_width]
place_macro -macro_name $buffer -location [list $buffer_x $buffer_y] -orientation R0 -exact
cut_rows -halo_width_x $block_halo -halo_width_y $block_halo

# PINS
# A grade that drops into the released top's place on the chip takes every pin from that top's DEF. Otherwise the
# clocks go at the south end of the west edge, then resets and scan. The configuration and detector ports stand
# beside the spine below the buffer, the detector's nearest to it. The margin beside the buffer holds about 16
# tracks, too few to lead their wires down into the spine, unless the buffer stands further east.
if {[info exists pin_def]} {
  copy_pins $pin_def
} else {
  set spine_bottom [expr {$core_margin_y + $block_height}]
  set west_top [expr {$buffer_y - $buffer_halo + $west_pins_above_buffer}]
  spread_groups left $west_south_groups $pin_edge_margin [expr {$spine_bottom - $pin_edge_margin}]
  spread_groups left $west_north_groups [expr {$spine_bottom + $pin_edge_margin}] $west_top
  spread_groups right $east_groups [expr {$spine_bottom + $pin_edge_margin}] [expr {$die_height - $pin_edge_margin}]
  set die_middle [expr {$die_width / 2}]
  spread_groups top $north_groups [expr {$die_middle - $north_pin_span / 2}] [expr {$die_middle + $north_pin_span / 2}]
  place_pins -hor_layers $edge_pin_layer -ver_layers $north_pin_layer
}

# REPORTS
report_to $build_dir/floorplan/area.rpt report_design_area
save_stage floorplan
