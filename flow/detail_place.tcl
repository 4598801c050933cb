source [file dirname [info script]]/common.tcl
load_stage

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_placement
optimize_mirroring
check_placement -verbose

# Spares stay where this first legalization put them. Later legalizations
# around the clock tree and the repairs would otherwise push them away from
# the cells that they serve.
foreach inst [[block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

estimate_parasitics -placement
report_timing_summary detail_place
report_design_area
save_stage 1
