source [file dirname [info script]]/common.tcl
load_routed_stage

# The patched logic cones, from the synthesized netlists: eco_cells holds
# the cells that the frozen layout lacks, eco_endpoints the register inputs
# that they take over.
source $::env(ECO_CONES)

set_routing_layers -signal $signal_layers -clock $clock_layers
extract_routed_parasitics $reports/functional_eco_start.spef
report_corner_summary functional_eco_start

# frozen cells and connections
set frozen_pins [dict create]
foreach net [[block] getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set frozen_pins [$net getName] [lsort $pins]
}
set frozen_cells [dict create]
foreach inst [[block] getInsts] {
  dict set frozen_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# A reference names a net of the patch, a frozen cell's output pin, or an
# input port. An input port is taken after its port buffer, where the frozen
# logic reads it.
proc eco_net {reference} {
  set kind [lindex $reference 0]
  switch $kind {
    new {
      set name [lindex $reference 1]
      set net [[block] findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
      }
      return $net
    }
    pin {
      lassign $reference kind cell pin
      set inst [[block] findInst $cell]
      if {$inst eq "NULL"} {
        error "functional ECO: frozen cell $cell is not in the layout"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "functional ECO: $cell/$pin drives no net"
      }
      return $net
    }
    port {
      set port [[block] findBTerm [lindex $reference 1]]
      set net [$port getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
          set net [[$buffer findITerm Y] getNet]
        }
      }
      return $net
    }
  }
  error "functional ECO: no net for $reference"
}

# new cells
set database [ord::get_db]
set added {}
foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create [block] [$database findMaster $master] $name]
  foreach connection $connections {
    lassign $connection pin reference
    [$inst findITerm $pin] connect [eco_net $reference]
  }
  lappend added $inst
}
puts "functional ECO: [llength $added] cells added"

# register inputs moved to the patched cones
set released {}
foreach endpoint $eco_endpoints {
  lassign $endpoint cell pin reference
  set iterm [[[block] findInst $cell] findITerm $pin]
  lappend released [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $reference]
}
puts "functional ECO: [llength $eco_endpoints] register inputs moved"

# Logic that drove only the moved inputs is swept back from their old nets,
# up to registers, ports, macros and logic that still has other loads.
proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

set removed {}
set pending {}
foreach net $released {
  lappend pending [$net getName]
}
while {[llength $pending] > 0} {
  set net [[block] findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set read 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set read 1
    }
  }
  if {$read || $driver eq "NULL" || ![is_logic $driver]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [[$iterm getNet] getName]
    }
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      lappend pending [[$iterm getNet] getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "functional ECO: [llength $removed] cells removed"
set listing [open $reports/functional_eco_removed.txt w]
puts $listing [join [lsort $removed] \n]
close $listing

# Each new cell starts at the centre of the frozen pins on its nets, then
# of its neighbours, and is legalized into the nearest gap with every
# frozen cell locked.
proc pin_centre {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
        lassign [dict get $placed [$neighbour getName]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set placed [dict create]
foreach inst [[block] getInsts] {
  if {[$inst isPlaced]} {
    lassign [$inst getLocation] x y
    dict set placed [$inst getName] [list $x $y]
  }
}
set unplaced $added
while {[llength $unplaced] > 0} {
  set left {}
  set centres [dict create]
  foreach inst $unplaced {
    set centre [pin_centre $inst $placed]
    if {$centre eq {}} {
      lappend left $inst
    } else {
      dict set centres [$inst getName] $centre
    }
  }
  if {[dict size $centres] == 0} {
    error "functional ECO: [llength $left] new cells touch no placed cell"
  }
  dict for {name centre} $centres {
    [[block] findInst $name] setLocation {*}$centre
    [[block] findInst $name] setPlacementStatus PLACED
    dict set placed $name $centre
  }
  set unplaced $left
}

proc lock_frozen_cells {} {
  global frozen_cells
  foreach inst [[block] getInsts] {
    if {[dict exists $frozen_cells [$inst getName]] && [$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc release_frozen_cells {} {
  global frozen_cells
  foreach inst [[block] getInsts] {
    if {[dict exists $frozen_cells [$inst getName]]} {
      $inst setPlacementStatus [lindex [dict get $frozen_cells [$inst getName]] 2]
    }
  }
}

# Frozen cells stay locked in place to the end of the stage.
lock_frozen_cells
detailed_placement

# Nets whose pins changed, or whose cells moved or changed size, lose their
# wires and are routed again.
proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return $names
}

proc snapshot {} {
  set pins [dict create]
  foreach net [[block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  set cells [dict create]
  foreach inst [[block] getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  return [list $cells $pins]
}

proc reroute_changed_nets {before} {
  global reports touched_nets
  lassign $before routed_cells routed_pins
  set count 0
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
      if {![dict exists $routed_cells [$inst getName]]} {
        set changed 1
      } elseif {[lrange [dict get $routed_cells [$inst getName]] 0 1] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        set changed 1
      }
    }
    if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [lsort $pins]} {
      set changed 1
    }
    if {$changed} {
      dict set touched_nets $name 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  puts "functional ECO: $count nets routed again, [dict size $touched_nets] in all"
  apply_net_layers
  global_route -end_incremental
  detailed_route -output_drc $reports/functional_eco_drc.rpt -droute_end_iter 64
}

set touched_nets [dict create]
reroute_changed_nets [list $frozen_cells $frozen_pins]
extract_routed_parasitics $reports/functional_eco_patch.spef
report_corner_summary functional_eco_patch

# Repairs on the routed patch, with the global routes' parasitics, since the
# repairs cannot judge their own changes on extracted ones. Frozen cells keep
# their size and place, and nets that the patch left alone keep their pins,
# so the repairs size and buffer the new cones alone.
set frozen_insts {}
foreach inst [[block] getInsts] {
  if {[dict exists $frozen_cells [$inst getName]]} {
    lappend frozen_insts [$inst getName]
  }
}
set frozen_nets {}
foreach net [[block] getNets] {
  if {![$net isSpecial] && [dict exists $frozen_pins [$net getName]] && [dict get $frozen_pins [$net getName]] eq [lsort [net_pins $net]]} {
    lappend frozen_nets [$net getName]
  }
}
set_dont_touch [get_cells $frozen_insts]
set_dont_touch [get_nets $frozen_nets]
set routed [snapshot]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
set eco_setup_margin 30
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_hold $eco_hold_margin
detailed_placement
unset_dont_touch [get_cells $frozen_insts]
unset_dont_touch [get_nets $frozen_nets]
check_placement -verbose
reroute_changed_nets $routed

set listing [open $reports/functional_eco_nets.txt w]
puts $listing [join [lsort [dict keys $touched_nets]] \n]
close $listing

detailed_route -check_only -output_drc $reports/functional_eco_drc.rpt
set report [open $reports/functional_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "functional ECO route violations $violations"
release_frozen_cells

# fill as the frozen flow's fill stage
set fillers {}
foreach suffix [dict values $vt_suffix] {
  lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
global_connect
check_placement -verbose
save_stage

extract_routed_parasitics $reports/functional_eco.spef
report_corner_summary functional_eco
if {$violations > 0} {
  error "the functional ECO's routing left $violations violations"
}
