source [file dirname [info script]]/common.tcl
load_stage

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# A buffer on every switching port, as the electrical check wants, and
# fan-out trees for the scan enable and the wide broadcast nets.
buffer_ports
set_max_fanout $max_fanout [current_design]
repair_design

repair_timing -setup
report_timing_summary repair
save_stage
