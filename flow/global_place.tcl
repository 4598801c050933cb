source [file dirname [info script]]/common.tcl
load_stage

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $placement_density

estimate_parasitics -placement
report_timing_summary global_place
save_stage 1
