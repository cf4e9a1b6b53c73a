lassign $argv top folder
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES
# The standard cells come first because the first library sets the units. SYNTH_CELL_LIBERTY names another view of
# them, such as the updated kit's, which the 125 MHz grade reads.
set cell_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {[info exists ::env(SYNTH_CELL_LIBERTY)] && $::env(SYNTH_CELL_LIBERTY) ne ""} {
    set cell_liberty $::env(SYNTH_CELL_LIBERTY)
}
read_liberty $cell_liberty
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# CELLS
# The next kit release bans delay cells and drive-1 buffers and inverters. Scan flops are left for scan insertion.
set_dont_use {sg13g2_dlygate4sd* sg13g2_buf_1 sg13g2_inv_1 sg13g2_sdf*}

# DESIGN
set options {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach module $::env(SYNTH_BLACKBOXES) { lappend options -blackbox $module }
}
read_rtl -top $top {*}$options $sources

# REGISTERS
# Keep every register of the RTL, equal and constant ones too, so that sign-off and equivalence pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
# The extra 5% on paths between registers is kept for layout and for the ECO of the next kit release, which adds
# wire capacitance.
set_thread_count 4
set_layout_estimate -figures {derate 0.05}
read_sdc -read_dir /opt/signoff constraints/$top.sdc

# BUILD
synthesize -stages $folder/stages
write_netlist $folder/synth.v
write_register_record $folder/registers.tsv
report_results > $folder/results.txt
report_estimate -path_count 4 > $folder/estimate.txt
report_cell_usage > $folder/cells.txt
report_checks -path_count 20 > $folder/paths.txt
