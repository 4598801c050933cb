source [file dirname [info script]]/common.tcl
load_stage

# Each threshold flavour needs fillers of its own implant.
set fillers {}
foreach suffix [dict values $vt_suffix] {
  lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
global_connect
check_placement -verbose
save_stage
