set top $::env(LEVEL)
set reports $::env(REPORTS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# DESIGN
# A top is timed flat, with the synthesized partition netlist in place of its black box.
foreach netlist $::env(NETLIST) { read_verilog $netlist }
link_design $top
read_sdc constraints/$top.sdc

# BUFFERING
# Synthesis leaves high-fanout nets such as resets and enables to layout, so they are buffered here as layout will
# buffer them, or their slew hides every other path. The cells that synthesis leaves out stay out here too.
set_dont_use {sg13g2_dlygate4sd* sg13g2_buf_1 sg13g2_inv_1 sg13g2_sdf*}
repair_design -pre_placement

# SETUP
set period [get_property [get_clocks clk_core] period]
set limit [expr {-0.05 * $period}]
report_worst_slack -max -digits 3 > $reports/summary.txt
report_tns -digits 3 >> $reports/summary.txt
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/setup.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format summary > $reports/worst.txt
report_checks -path_delay max -slack_max $limit -group_path_count 1000 -endpoint_path_count 1 -format summary > $reports/failing.txt

# HOLD AND DESIGN RULES
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/rules.txt
check_setup -verbose > $reports/check_setup.txt
