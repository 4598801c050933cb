source [file dirname [info script]]/common.tcl
load_routed_stage

# Extraction on the detailed routes sees a few slews and holds that the
# global routes' estimates had left just inside their limits. They are
# repaired here, and only the nets that the repairs touch are routed again.
# The crosstalk bound's repairs below run on the same extraction.
if {!$eco_repairs && !$eco_bound_sizing && $eco_bound_hold_floor eq ""} {
  save_stage
  exit
}

set_routing_layers -signal $signal_layers -clock $clock_layers
extract_routed_parasitics $reports/eco_start.spef
report_corner_summary eco_start

# nets and cells as routed, to find what a repair touched
proc snapshot_routes {} {
  global routed_pins routed_cells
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
}

# Every net whose pins changed, or whose cells moved or changed size, loses
# its wires and is routed again, with the nets named in lifted.
proc reroute_touched {lifted} {
  global routed_pins routed_cells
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
  return $touched
}

# detailed routes of the nets that lost theirs; the count of violations left
proc route_touched {} {
  global reports
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64
  detailed_route -check_only -output_drc $reports/eco_drc.rpt
  set report [open $reports/eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
  puts "eco route violations $violations"
  return $violations
}

# The crosstalk bound's two readings of the extracted coupling (plan,
# section "Crosstalk"): doubled on late paths, none on early ones.
proc read_bound_parasitics {spef} {
  read_spef -max -coupling_reduction_factor 2 $spef
  read_spef -min -coupling_reduction_factor 0 $spef
}

# Hold repair up to the floor under the bound. The paths into hardened
# blocks take a margin more, by a hold uncertainty on the blocks' clock pins
# for this repair alone (level setting eco_bound_block_pins): the top times
# them against the block's timing view, which holds no coupling, and flat
# timing under the bound read the block's own clock up to 20 ps later.
proc repair_bound_hold {} {
  global eco_bound_hold_floor eco_bound_block_pins eco_bound_block_margin clock_hold_uncertainty
  set pins {}
  if {[llength $eco_bound_block_pins] > 0} {
    set pins [get_pins $eco_bound_block_pins]
    set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $eco_bound_block_margin}] $pins
  }
  repair_hold $eco_bound_hold_floor
  if {[llength $pins] > 0} {
    unset_clock_uncertainty -hold $pins
  }
}

proc worst_hold {} {
  set worst {}
  foreach corner {slow fast} {
    set slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

snapshot_routes
global_route -start_incremental

# Crosstalk bound: the bound times setup with the extracted coupling taken
# twice on late paths and none on early ones, and hold the other way round.
# Under its two readings, late paths are sized up or given a faster
# threshold voltage, with no cell added, removed or moved. The coupling as
# extracted is read again for the repairs below.
if {$eco_bound_sizing} {
  read_bound_parasitics $reports/eco_start.spef
  report_corner_summary eco_bound_start
  resize_for_setup 0
  report_corner_summary eco_bound_sized
  read_spef $reports/eco_start.spef
  report_corner_summary eco_sized
}

set lifted {}
if {$eco_repairs} {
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
  foreach pin [lsort -unique $slew_pins] {
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    if {[$net getName] ni $lifted} {
      lappend lifted [$net getName]
      puts "eco: [$net getName] lifted to M6 and M7 for the slew at $pin"
    }
  }
  repair_hold $eco_hold_margin
}

# Holds that read worse than a floor under the bound take hold cells up to
# that floor, after the other repairs, so that they see the cells as they
# will stand. A floor, not a hold repair to zero, since one to zero took 980
# hold cells at the top of release 1.4, over the target of 6% of the cell
# area (record of the third crosstalk bound).
if {$eco_bound_hold_floor ne ""} {
  read_bound_parasitics $reports/eco_start.spef
  report_corner_summary eco_bound_held_start
  repair_bound_hold
  report_corner_summary eco_bound_held
}
level_after_repairs

detailed_placement
reroute_touched $lifted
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
set violations [route_touched]
extract_routed_parasitics $reports/eco.spef

# The routes of the touched nets move the coupling of their own paths and
# of their neighbours: on the top of release 1.6 the detailed routes read a
# hold under the bound 47 ps worse than the floor to which the repair had
# brought it. The repairs run again on each new extraction, up to a count of
# passes, until no hold under the bound reads more than 2 ps under the floor
# and, where the stage repairs holds as extracted, none reads under that
# repair's margin.
for {set pass 1} {$eco_bound_hold_floor ne "" && $violations == 0 && $pass <= $eco_bound_passes} {incr pass} {
  set extracted_hold [worst_hold]
  read_bound_parasitics $reports/eco.spef
  set bound_hold [worst_hold]
  puts [format "eco: pass %d, worst hold %.1f ps as extracted, %.1f ps under the bound" $pass $extracted_hold $bound_hold]
  set extracted_short [expr {$eco_repairs && $extracted_hold < $eco_hold_margin}]
  if {$bound_hold >= $eco_bound_hold_floor - 2.0 && !$extracted_short} {
    break
  }
  snapshot_routes
  global_route -start_incremental
  repair_bound_hold
  if {$eco_repairs} {
    read_spef $reports/eco.spef
    repair_hold $eco_hold_margin
  }
  report_corner_summary eco_bound_pass$pass
  detailed_placement
  reroute_touched {}
  apply_net_layers
  set violations [route_touched]
  extract_routed_parasitics $reports/eco.spef
}

save_stage
read_spef $reports/eco.spef
report_corner_summary eco
if {$violations > 0} {
  error "the ECO's routing left $violations violations"
}
