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

# Nets that the repair leaves over the slew limit are the runs of about
# 245 um down the west gap, from the band to the south strip, where no row
# lies between for a buffer. They are routed again on M6 and M7, whose
# resistance is 40% below that of M5, where the router had run them. Nets
# within a few per cent of the limit go too, since sign-off read one 0.2%
# over that the flow had just under it.
set slew_report $reports/eco_slew.txt
set_max_transition $eco_lift_slew [current_design]
report_check_types -max_slew -violators > $slew_report
set listing [open $slew_report]
set slew_pins [regexp -all -inline -line {^\S+(?=\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\))} [read $listing]]
close $listing
set lifted {}
foreach pin [lsort -unique $slew_pins] {
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  if {[$net getName] ni $lifted} {
    lappend lifted [$net getName]
    puts "eco: [$net getName] lifted to M6 and M7 for the slew at $pin"
  }
}
repair_hold $eco_hold_margin
level_after_repairs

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
  if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [lsort $pins] || $name in $lifted} {
    set changed 1
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: $touched nets routed again"
apply_net_layers
# On M6 and M7 alone two of these nets still read 0.397 and 0.346 ns at the
# slow corner in signoff-engine-7, against 0.32: most of their slew is the
# wire's own resistance over 240 um. They take three times the width on those
# layers, which cuts that resistance to a third, and twice the spacing.
if {[llength $lifted] > 0} {
  hold_net_layers M6-M7 [get_nets $lifted]
  create_ndr -name slew_wide -width {M6:M7 *3} -spacing *2
  foreach name $lifted {
    assign_ndr -ndr slew_wide -net $name
  }
}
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
