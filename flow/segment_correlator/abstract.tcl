source [file join [file dirname [info script]] setup.tcl]

read_stage place
read_constraints

# LEF ABSTRACT
# Every layer that the block uses is closed over its whole area, so that the top routes round the blocks and
# never over them.
file mkdir $build_dir/abstract
write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$level.lef

# TIMING VIEW
estimate_parasitics -placement
write_timing_model -library_name ${level}_slow $build_dir/abstract/$level.lib
