source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/quiet_nets.tcl
load_routed_stage

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
apply_quiet_rules
level_net_rules
# A route with overflow is kept for its congestion map, and the stage fails
# at its end.
set congested [catch {global_route -congestion_report_file $reports/congestion.rpt -verbose}]
if {$congested} {
  global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
  save_stage
  error "global route left overflow; see $reports/congestion.rpt"
}

estimate_parasitics -global_routing
report_corner_summary global_route_start

# repair on the routes' parasitics, then route the changed nets again
global_route -start_incremental
level_after_global_route
repair_design -slew_margin $repair_slew_margin
repair_timing -setup -setup_margin $setup_margin
if {$recover_setup_margin ne ""} {
  repair_timing -recover_power 100 -setup_margin $recover_setup_margin
}
repair_hold $hold_margin
level_after_repairs
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

estimate_parasitics -global_routing
report_corner_summary global_route
report_design_area
save_stage

