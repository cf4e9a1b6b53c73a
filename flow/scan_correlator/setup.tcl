source [file join [file dirname [info script]] .. lib common.tcl]

# VIEWS
# The partitions come as the routed partition's abstract and a timing view of it at each corner.
set block_master segment_correlator
set buffer_master RM_IHPSG13_2P_512x32_c2_bm_bist
set block_dir $::env(FLOW_BLOCK_DIR)
set sram_masters [list $buffer_master]
set block_masters [list $block_master]
set macro_lefs [list [sram_lef $buffer_master] $block_dir/$block_master.lef]
set macro_libs [list [sram_lib $buffer_master $slow_corner] [block_lib $block_master $slow_corner]]

# FLOORPLAN
set core_margin_x 7.68
set core_margin_y 7.56
set side_space 32.64                    ;# beside the outer partitions, clk_core runs north in the west one
set block_channel 38.4                  ;# between partitions, 40 at most
set spine_height 400.68
set block_halo 9.6
set buffer_halo 9.6
set buffer_offset 0.0                    ;# from the west edge of the core

# PINS
set edge_pin_layer Metal3
set north_pin_layer Metal4
set pin_edge_margin 10.0
set west_south_groups {
  {clk_core clk_cfg clk_det}
  {rst_core_n rst_cfg_n rst_det_n}
  {test_mode scan_en scan_in scan_out}
}
set west_north_groups {
  {cfg_awvalid cfg_awready cfg_awaddr cfg_awprot cfg_wvalid cfg_wready cfg_wdata cfg_wstrb}
  {cfg_bvalid cfg_bready cfg_bresp}
  {cfg_arvalid cfg_arready cfg_araddr cfg_arprot cfg_rvalid cfg_rready cfg_rdata cfg_rresp}
  {det_valid det_ready det_first det_row det_data}
}
set east_groups {
  {wb_valid wb_ready wb_first wb_last wb_row wb_data}
  {fill_valid fill_ready fill_last fill_idle fill_row fill_data}
  {fill_req_valid fill_req_ready fill_req_row}
}
set north_groups {
  {conv_valid conv_ready conv_last conv_row conv_data}
}
set north_pin_span 200.0
set west_pins_above_buffer 0.0           ;# how far the west pins reach above the buffer's halo

# POWER GRID
set rail_width 0.44
set stripe_width 3.2
set stripe_pitch 50.4
set stripe_offset 12.6
set top_width 5.0
set top_pitch 60.0
set top_offset 20.0
set strap_width 2.0
set strap_pitch 18.9
set strap_offset 4.2

# CLOCK TREE
set clock_cluster_size 8               ;# the kit's fanout limit binds the leaves
set clock_max_skew 0.2
set clock_delay_buffer sg13g2_buf_2
set clock_balance_tolerance 0.05
set clock_balance_offset 0.0
set hold_clock_credit 0.0              ;# clk_cfg source latency while repairing on estimates

# REPAIR
set repair_dont_use {sg13g2_dlygate4sd* sg13g2_buf_1 sg13g2_inv_1}
set setup_margin 0.3
set hold_margin 0.08
set flat_input_offset 0.25             ;# the partitions' flops against the top's at the fast corner

# SHIFT MODE
# Test mode hands each reset port straight to its reset pins, so in shift mode a whole reset tree lies within the
# 8 ns bound from the port, counted from the mean clock arrival. Only this mode times the trees, so setup is repaired
# in it too. The partitions' timing views carry no setup arc on scan_in, which their functional constraints cut, and
# their reset arcs take credit for the partition's own clock tree, which the bound ignores. The pass bounds the top's
# share of both by what the partition adds behind its pins at the slow corner.
set shift_input_delay 16.0
set scan_in_share 1.5                  ;# port to partition pin
set block_insertion 1.7                ;# the partition's clock tree at the slow corner, with margin

proc repair_shift_mode {stage} {
  unset_path_exceptions -setup -from [get_ports scan_in*]
  set ::env(SIGNOFF_MODE) shift
  read_constraints
  set arrival [mean_clock_arrival clk_core $::slow_corner]
  set scan_pins [get_pins u_segment_*/scan_in*]
  set reset_pins [get_pins u_segment_*/rst_core_n]
  set_max_delay [expr {$::shift_input_delay + $arrival + $::scan_in_share}] -from [get_ports scan_in*] -to $scan_pins
  set_max_delay [expr {8.0 - $::block_insertion}] -ignore_clock_latency -from [get_ports rst_core_n] -to $reset_pins
  repair_timing -setup -setup_margin $::setup_margin -skip_size_down
  report_to $::build_dir/$stage/shift_repair.rpt report_worst_slack -max -digits 3
  unset_path_exceptions -from [get_ports scan_in*] -to $scan_pins
  unset_path_exceptions -from [get_ports rst_core_n] -to $reset_pins
  set ::env(SIGNOFF_MODE) func
  read_constraints
}

# ROUTING
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set layer_adjustments {Metal2 0.45 Metal3 0.2 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}   ;# the least that leaves no overflow
set diode_cell sg13g2_antennanp
set antenna_margin 10

# FINISH
# Decap cells break rule M1.b, so the rows are filled with plain fill cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# SCAN
# The partitions own scan_in[15:0] and scan_out[15:0].
set scan_chains 8
set first_scan_port 16
set max_chain_length 1000

# PLACEMENT
set place_density 0.60

# SPEED GRADE
# A grade's own settings follow the released ones and replace those that they name.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source $::env(FLOW_GRADE)
}
