source [file dirname [info script]]/common.tcl
load_routed_stage

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_corner_summary cts_start

source [file dirname [info script]]/scan_reorder.tcl
estimate_parasitics -placement

level_scan_trunks

repair_design
repair_timing -setup -setup_margin $setup_margin
if {$recover_setup_margin ne ""} {
  repair_timing -recover_power 100 -setup_margin $recover_setup_margin
}

# hold at both corners; what the repair adds is counted against the cell area
set before [dict create]
foreach inst [[block] getInsts] {
  dict set before [$inst getName] 1
}
repair_hold $hold_margin
level_after_repairs

set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set record [open $reports/hold_buffers.txt w]
puts $record [format "hold_cells %d\nhold_area_um2 %.2f\ncell_area_um2 %.2f\nhold_share_pct %.2f" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
close $record

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corner_summary cts_repair
report_design_area
save_stage
