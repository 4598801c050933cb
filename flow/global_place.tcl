source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/spares.tcl
load_stage

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $placement_density

# spare clusters beside the placed logic; detailed placement legalizes them
insert_spares

estimate_parasitics -placement
report_timing_summary global_place
save_stage 1
