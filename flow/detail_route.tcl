source [file dirname [info script]]/common.tcl
load_routed_stage

set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64

# The kit's LEF has no antenna rules, so this count stays at zero unless
# the technology LEF changes; a route with antennas is not passed on.
set antennas [check_antennas -report_file $reports/antenna.txt]
puts "antenna violations $antennas"

repair_detailed_routes $rules $setup_margin $hold_margin

detailed_route -check_only -output_drc $reports/route_drc.rpt
set report [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "route violations $violations"
report_corner_summary detail_route
save_stage

if {$antennas > 0 || $violations > 0} {
  error "routing left $violations violations and $antennas antenna violations"
}
