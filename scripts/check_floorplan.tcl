# Holds a placed level to its floorplan and scan settings, exit 1 on a miss

source [file dirname [info script]]/../flow/common.tcl
read_db $stage_input
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# A global placement is legalized in memory first, so that the keep-out
# check reads cells on their rows as the detailed placement will put them.
if {[catch {check_placement}]} {
  puts "NOTE placement not legal as read, legalized for the checks"
  detailed_placement
}

set failures 0
proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

set core [[block] getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set die [[block] getDieArea]
lassign $core_box core_x0 core_y0 core_x1 core_y1

# utilization: cells, taps and macros over the core
set used 0.0
set macros {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {$used / $core_area}]
if {[info exists utilization_band]} {
  lassign $utilization_band low high
  verdict [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.3f within %.2f to %.2f" $utilization $low $high]
} else {
  puts [format "NOTE utilization %.3f, the die follows the slices" $utilization]
}

# slice array: channels between the slices and to the west, east and south
# die edges, and the band above them
if {[info exists slice_channel]} {
  set slices [instances_of snr_slice]
  lassign [lmap inst $slices {$inst getBBox}] north_west north_east south_west south_east
  set channels [list \
    west [microns [expr {[$south_west xMin] - [$die xMin]}]] $slice_edge \
    east [microns [expr {[$die xMax] - [$south_east xMax]}]] $slice_edge \
    south [microns [expr {[$south_west yMin] - [$die yMin]}]] $slice_edge \
    columns [microns [expr {[$north_east xMin] - [$north_west xMax]}]] $slice_channel \
    rows [microns [expr {[$north_west yMin] - [$south_west yMax]}]] $slice_channel \
    band [microns [expr {[$die yMax] - [$north_west yMax]}]] $band_height]
  foreach {name measured planned} $channels {
    verdict [expr {abs($measured - $planned) <= 0.3}] [format "%s channel %.3f um, planned %.3f" $name $measured $planned]
  }
}

# macros: orientation, inside the core, keep-out free of cells
foreach inst $macros {
  set name [$inst getName]
  set planned [macro_orientation $inst]
  verdict [expr {[$inst getOrient] eq $planned}] "$name orientation [$inst getOrient], planned $planned"
  set box [$inst getBBox]
  verdict [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                 [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
}
set halo [dbu $macro_halo]
set intruders 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      if {$intruders < 5} {
        puts "  [$inst getName] lies in the keep-out of [$macro getName]"
      }
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "no cell within $macro_halo um of a macro ($intruders found)"

# pins: edge and layer of every signal port
set misplaced 0
foreach port [[block] getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_rule [$port getName]] edge layers
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      switch $edge {
        top    { set on_edge [expr {[$shape yMax] == [$die yMax]}] }
        bottom { set on_edge [expr {[$shape yMin] == [$die yMin]}] }
        left   { set on_edge [expr {[$shape xMin] == [$die xMin]}] }
        right  { set on_edge [expr {[$shape xMax] == [$die xMax]}] }
      }
      if {!$on_edge || [lsearch -exact $layers $layer] < 0} {
        if {$misplaced < 5} {
          puts "  [$port getName] on $layer, not on the $edge edge on $layers"
        }
        incr misplaced
      }
    }
  }
}
verdict [expr {$misplaced == 0}] "every signal pin on its edge and layer ($misplaced misplaced)"

# supply straps kept out of the reserved areas
foreach {layer box} [level_strap_keepouts] {
  lassign $box x0 y0 x1 y1
  set inside 0
  foreach net {VDD VSS} {
    foreach wire [[[block] findNet $net] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} {
          continue
        }
        if {[microns [$shape xMin]] < $x1 && [microns [$shape xMax]] > $x0 &&
            [microns [$shape yMin]] < $y1 && [microns [$shape yMax]] > $y0} {
          incr inside
        }
      }
    }
  }
  verdict [expr {$inside == 0}] "no $layer strap in [format {%.1f %.1f %.1f %.1f} $x0 $y0 $x1 $y1] ($inside found)"
}

# routing layers and supply pins
set top_signal [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]
set too_high 0
foreach port [[block] getBTerms] {
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set level_of_shape [[$shape getTechLayer] getRoutingLevel]
      if {[$port getSigType] in {POWER GROUND}} {
        set allowed [lsearch -exact $core_pin_layers [[$shape getTechLayer] getName]]
        if {$allowed < 0} {
          incr too_high
        }
      } elseif {$level_of_shape > $top_level} {
        incr too_high
      }
    }
  }
}
verdict [expr {$too_high == 0}] "signal pins up to $top_signal, supply pins on $core_pin_layers"
foreach net {VDD VSS} {
  set port [[block] findBTerm $net]
  verdict [expr {$port ne "NULL" && [llength [$port getBPins]] > 0}] "supply pins of $net"
}

# scan chains, once stitched: walk from each scan input through the SI/QN
# pairs, across the buffers and inverter pairs that repair may have put in.
# Only pins reached through an even number of inverters count, which leaves
# out the functional loads behind a single inverter.
proc chain_sinks {net} {
  set sinks {}
  set pending [list $net 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $cell]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output [expr {$inverted ^ [string match INV* $cell]}]
        }
      } elseif {!$inverted} {
        lappend sinks $iterm
      }
    }
    if {!$inverted} {
      foreach port [$net getBTerms] {
        lappend sinks $port
      }
    }
  }
  return $sinks
}

set scan_registers [instances_of SDFH*]
set stitched 0
foreach inst $scan_registers {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  puts "NOTE scan chains not stitched yet, [llength $scan_registers] scan registers"
} else {
  set lengths {}
  set visited 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[[block] findBTerm "$scan_in_port\[$chain\]"] getNet]
    set length 0
    set ends {}
    while {$net ne "NULL" && $length <= [llength $scan_registers]} {
      set next NULL
      foreach sink [chain_sinks $net] {
        if {[string match *dbBTerm* $sink]} {
          lappend ends [$sink getName]
        } elseif {[[$sink getMTerm] getName] eq "SI"} {
          set next [[[$sink getInst] findITerm QN] getNet]
          incr length
        }
      }
      set net $next
    }
    lappend lengths $length
    incr visited $length
    verdict [expr {"$scan_out_port\[$chain\]" in $ends}] "chain $chain ends on $scan_out_port\[$chain\] ($length registers)"
  }
  set mean [expr {double($visited) / $scan_chains}]
  set worst 0.0
  foreach length $lengths {
    set worst [expr {max($worst, abs($length - $mean) / $mean)}]
  }
  verdict [expr {$worst <= 0.10}] [format "chain lengths %s within 10%% of their mean (worst %.1f%%)" $lengths [expr {100 * $worst}]]
  verdict [expr {$visited == [llength $scan_registers]}] "every scan register on a chain ($visited of [llength $scan_registers])"
}

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
