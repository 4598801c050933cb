source [file dirname [info script]]/common.tcl
load_stage

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_timing_summary detail_place
report_design_area
save_stage 1
