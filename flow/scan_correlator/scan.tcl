source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]

read_stage pdn

# SCAN FLOPS
scan_swap
global_connect
save_stage scan
