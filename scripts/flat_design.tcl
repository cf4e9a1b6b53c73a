set corner $::env(FLAT_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# LIBRARIES
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
# The SRAMs' views are matched by role, because their fast corner is at -55 C where the cells' is at -40 C.
set role [lindex [split $corner _] 0]
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
  set views [glob -nocomplain $kit/sg13g2_sram/lib/${sram}_${role}_*.lib]
  if {[llength $views] != 1} {
    error "no single $role view of $sram: $views"
  }
  read_liberty [lindex $views 0]
}

# NETLISTS
# The partition's own netlist stands under each instance, so no timing view of it is read.
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier scan_correlator

# PARASITICS
# Each level's extraction is read on its own, the partition's once for every copy.
if {$::env(FLAT_TOP_SPEF) ne "none"} {
  read_spef $::env(FLAT_TOP_SPEF)
}
# Linking gives each copy a module of its own (segment_correlator_u_segment_1 and so on).
set partitions [lsort [lmap cell [get_cells -filter "ref_name =~ segment_correlator*" *] { get_full_name $cell }]]
if {![llength $partitions]} {
  error "the top holds no instance of segment_correlator"
}
if {$::env(FLAT_PARTITION_SPEF) ne "none"} {
  foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
  }
}

# CONSTRAINTS
# The port budgets follow the built tree, so the tree is declared before the SDC is read.
set ::clock_tree_built 1
read_sdc constraints/scan_correlator.sdc
set_propagated_clock [all_clocks]
