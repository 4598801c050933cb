source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/spares.tcl
load_stage

set_routing_layers -signal $signal_layers -clock $clock_layers
set seed {}
if {[info exists placement_seed] && $placement_seed ne ""} {
  set seed [list -random_seed $placement_seed]
}
global_placement -timing_driven -routability_driven -density $placement_density {*}$seed

# spare clusters beside the placed logic; detailed placement legalizes them
insert_spares

estimate_parasitics -placement
report_timing_summary global_place
save_stage 1
