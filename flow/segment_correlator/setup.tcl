source [file join [file dirname [info script]] .. lib common.tcl]

# VIEWS
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_masters [list $bank_master]
set macro_lefs [list [sram_lef $bank_master]]
set macro_libs [list [sram_lib $bank_master $slow_corner]]

# FLOORPLAN
set target_utilization 0.52
set aspect_ratio 1.5
set core_margin_x 7.68
set core_margin_y 7.56
set bank_channel 90.72                 ;# between the pin edges of a facing pair
set bank_gap 7.56                       ;# between back-to-back banks, all halo
set bank_halo_x 10.08
set bank_halo_y 3.78
set repeater_strips {}                 ;# banks whose side strips take repeaters only

# PINS
set pin_layer Metal4
set pin_edge_margin 20.0
set pin_clock_gap 10.0
set west_pin_groups {
  {scan_in scan_en test_mode}
  {segment param_m param_n param_threshold param_min_range}
  {row_cos row_sin row_tx row_ty row_heading row_centre row_centre_slot row_fill_count}
  {cell_valid cell_ready cell_first cell_amplitude}
}
set east_pin_groups {
  {fill_valid fill_ready fill_last fill_data}
  {state_valid state_ready state_last state_detect state_missed state_data}
  {scan_out}
}
set clock_pins {clk_core rst_core_n}

# POWER GRID
set rail_width 0.44
set stripe_width 3.2
set stripe_pitch 50.4
set stripe_offset 12.6
set strap_width 2.0
set strap_pitch 18.9
set strap_offset 4.2

# CLOCK TREE
set clock_cluster_size 8               ;# the kit's fanout limit binds the leaves
set clock_max_skew 0.15

# REPAIR
# Synthesis bars the same cells, which the next kit release bans.
set repair_dont_use {sg13g2_dlygate4sd* sg13g2_buf_1 sg13g2_inv_1}
set setup_margin 0.05
set hold_margin 0.05

# ROUTING
set min_routing_layer Metal2
set max_routing_layer Metal5
set layer_adjustments {Metal2 0.45 Metal3 0.2 Metal4 0.1 Metal5 0.1}   ;# kept off Metal2, which slows detailed routing
set diode_cell sg13g2_antennanp
set antenna_margin 10

# FINISH
# Decap cells break rule M1.b, so the rows are filled with plain fill cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# SCAN
set scan_chains 4
set max_chain_length 1000

# PLACEMENT
set place_density 0.62

# SPEED GRADE
# A grade's own settings follow the released ones and replace those that they name.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source $::env(FLOW_GRADE)
}
