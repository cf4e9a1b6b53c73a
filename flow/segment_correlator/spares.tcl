source [file join [file dirname [info script]] setup.tcl]

# SPARE CELLS (RELEASE 1.3)
# No cluster goes into a bank's halo, where the rows are cut anyway.
set spare_halo [list $bank_halo_x $bank_halo_y]
source [file join [file dirname [info script]] .. lib spare_stage.tcl]
