source [file join [file dirname [info script]] .. lib common.tcl]

# VIEWS
# The partitions come as an abstract of their own placement and a timing view of it.
set block_master segment_correlator
set buffer_master RM_IHPSG13_2P_512x32_c2_bm_bist
set block_dir $::env(FLOW_BLOCK_DIR)
set macro_lefs [list [sram_lef $buffer_master] $block_dir/$block_master.lef]
set macro_libs [list [sram_lib $buffer_master $slow_corner] $block_dir/$block_master.lib]

# FLOORPLAN
set core_margin_x 7.68
set core_margin_y 7.56
set side_space 32.64                    ;# beside the outer partitions, clk_core runs north in the west one
set block_channel 38.4                  ;# between partitions, 40 at most
set spine_height 400.68
set block_halo 9.6
set buffer_halo 9.6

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

# ROUTING
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}   ;# kept off Metal2, which slows detailed routing

# SCAN
# The partitions own scan_in[15:0] and scan_out[15:0].
set scan_chains 8
set first_scan_port 16
set max_chain_length 1000

# PLACEMENT
set place_density 0.60
