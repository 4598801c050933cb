# A layout written as DEF, read back into a database
source [file dirname [info script]]/common.tcl

read_views
read_def $stage_input
save_stage
