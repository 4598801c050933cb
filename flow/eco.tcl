source [file dirname [info script]]/common.tcl
load_routed_stage

# Extraction on the detailed routes sees a few slews and holds that the
# global routes' estimates had left just inside their limits. They are
# repaired here, and only the nets that the repairs touch are routed again.
if {!$eco_repairs} {
  save_stage
  exit
}

set_routing_layers -signal $signal_layers -clock $clock_layers
extract_routed_parasitics $reports/eco_start.spef
report_corner_summary eco_start

# nets and cells as routed
set routed_pins [dict create]
foreach net [[block] getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set routed_pins [$net getName] [lsort $pins]
}
set routed_cells [dict create]
foreach inst [[block] getInsts] {
  dict set routed_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -hold -hold_margin $eco_hold_margin

detailed_placement

# Every net whose pins changed, or whose cells moved or changed size, loses
# its wires and is routed again.
set touched 0
foreach net [[block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins {}
  set changed 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    set cell [list [$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $routed_cells [$inst getName]] || [dict get $routed_cells [$inst getName]] ne $cell} {
      set changed 1
    }
  }
  if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [lsort $pins]} {
    set changed 1
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: $touched nets routed again"
apply_net_layers
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64

detailed_route -check_only -output_drc $reports/eco_drc.rpt
set report [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "eco route violations $violations"
save_stage
extract_routed_parasitics $reports/eco.spef
report_corner_summary eco
if {$violations > 0} {
  error "the ECO's routing left $violations violations"
}
