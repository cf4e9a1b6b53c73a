source [file join [file dirname [info script]] setup.tcl]

# SPARE CELLS (RELEASE 1.3)
# No cluster goes into the halo of a partition or of the detector buffer.
set spare_halo [list $block_halo $block_halo]
source [file join [file dirname [info script]] .. lib spare_stage.tcl]
