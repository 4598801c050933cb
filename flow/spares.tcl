# Spare cells, for a later change in metal alone (plan, section "Spare
# cells"). Clusters are planned on the rows, so that every place where a
# standard cell can stand lies within the cover radius of a cluster's
# centre, and are inserted after global placement, beside the logic that
# global placement has spread; detailed placement then legalizes them.
#
# Every input of a spare is tied low through the cluster's own tie cells and
# every output is left open. The combinational spares and the tie cells are
# held from the repairs (dont_touch); the flip-flops are not, since a held
# flip-flop stops the clock tree builder. A spare flip-flop's clock is tied
# low as well, so that the spares add no sink, buffer or power to the clock
# trees; a change that uses one joins its clock to the nearest register
# leaf net in metal. Clocked from the register tree, the slice's 54 spare
# flip-flops had added 24 tree buffers and 245 hold buffers, 23 um2 that
# the slice's area target has no room for. They are plain DFFHQN and stay
# out of the scan chains.

# Each level sets spare_kinds, the kind, cell and count in each cluster
# (flow/LEVEL.tcl); every cluster holds every kind. The kit has no two-input
# multiplexer; the mux spare is an AO22, which the cluster's inverter turns
# into one. All are RVT, the kit's lowest-leakage cells.
if {![info exists spare_kinds]} {
  error "spares: the level sets no spare_kinds"
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
# inputs on one tie cell at most, well under the repairs' fan-out limit
set spare_tie_fanout 16
# Planned cover radius from a cluster's centre to any row place, and the
# grid on which it is planned. The project's check asks for 25 um from
# every cell to every spare of one cluster on the final layout; the plan
# keeps 6 um of that for the cluster's own spread, legalization and the
# grid.
set spare_radius 19.0
set spare_grid 3.0
# distance that cluster centres keep from the trial route's overflow
set spare_crowd_margin 9.0
set spare_prefix spare_

# Grid points whose square holds a row place, as a dict of "ix iy" to 1
proc spare_row_points {} {
  global spare_grid
  set points [dict create]
  set step [dbu $spare_grid]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set iy [expr {$y / $step}]
    for {set ix [expr {[$box xMin] / $step}]} {$ix * $step < [$box xMax]} {incr ix} {
      if {($ix + 1) * $step > [$box xMin]} {
        dict set points "$ix $iy" 1
      }
    }
  }
  return $points
}

# Grid points within the margin of a gcell that a trial global route of the
# placed design overflows, as a dict of "ix iy" to 1
# Boxes of the trial global route's overflow, in microns
proc spare_overflow_boxes {} {
  global signal_layers clock_layers routing_adjustments reports
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set report $reports/spares_congestion.rpt
  file delete $report
  global_route -congestion_report_file $report -allow_congestion
  if {![file exists $report]} {
    return {}
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set boxes {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  return $boxes
}

# Grid points within a margin of the overflow, as a dict of "ix iy" to 1
proc spare_crowded_points {boxes margin} {
  global spare_grid
  set crowded [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set ix0 [expr {int(floor(($x0 - $margin) / $spare_grid))}]
    set ix1 [expr {int(floor(($x1 + $margin) / $spare_grid))}]
    set iy0 [expr {int(floor(($y0 - $margin) / $spare_grid))}]
    set iy1 [expr {int(floor(($y1 + $margin) / $spare_grid))}]
    for {set ix $ix0} {$ix <= $ix1} {incr ix} {
      for {set iy $iy0} {$iy <= $iy1} {incr iy} {
        dict set crowded "$ix $iy" 1
      }
    }
  }
  return $crowded
}

# Greedy cover of the row points by discs of the cover radius, centred on
# row points away from the grid points in crowded where the cover allows.
# Returns cluster centres in microns.
proc spare_cover {points crowded offsets} {
  global spare_grid
  set uncovered $points
  set centres {}
  while {[dict size $uncovered] > 0} {
    set best {}
    set best_count 0
    foreach clear {1 0} {
      foreach point [lsort -dictionary [dict keys $points]] {
        if {$clear && [dict exists $crowded $point]} {
          continue
        }
        lassign $point ix iy
        set count 0
        foreach {dx dy} $offsets {
          if {[dict exists $uncovered "[expr {$ix + $dx}] [expr {$iy + $dy}]"]} {
            incr count
          }
        }
        if {$count > $best_count} {
          set best_count $count
          set best $point
        }
      }
      if {$best_count > 0} {
        break
      }
    }
    lassign $best ix iy
    foreach {dx dy} $offsets {
      dict unset uncovered "[expr {$ix + $dx}] [expr {$iy + $dy}]"
    }
    lappend centres [list [expr {($ix + 0.5) * $spare_grid}] [expr {($iy + 0.5) * $spare_grid}]]
  }
  return $centres
}

# Cluster centres in microns: a cover of the row points, centred away from
# the trial route's overflow where the cover allows. The mouths of the
# channels between macros and the slices' pin fields are where the router
# has least room, and a cluster at the mouth of the staging FIFO's east
# channel overflowed it.
proc plan_spare_clusters {} {
  global spare_grid spare_radius spare_clusters spare_crowd_margin
  set points [spare_row_points]
  set boxes [spare_overflow_boxes]
  set reach [expr {int(ceil($spare_radius / $spare_grid))}]
  set offsets {}
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    for {set dy -$reach} {$dy <= $reach} {incr dy} {
      if {hypot($dx, $dy) * $spare_grid <= $spare_radius} {
        lappend offsets $dx $dy
      }
    }
  }
  # Centres keep the full margin from the overflow where the goals' count
  # of clusters allows. Kept that far, the top's cover took 37 clusters on
  # one placement, one over the count; the margin then narrows step by step,
  # and centres still keep off the overflow itself.
  foreach margin [list $spare_crowd_margin 6.0 3.0 0.0] {
    set crowded [spare_crowded_points $boxes $margin]
    set centres [spare_cover $points $crowded $offsets]
    puts "spares: centres [format %.1f $margin] um from the overflow, the cover takes [llength $centres] clusters"
    if {[llength $centres] <= $spare_clusters} {
      break
    }
  }
  # The level's goals count a fixed number of clusters. A cover that needs
  # fewer takes the rest at the row points farthest from every centre, away
  # from the overflow where it can, which tightens the cover: the top's cover
  # needed 33 to 38 clusters from one placement to the next.
  set covered [llength $centres]
  while {[llength $centres] < $spare_clusters} {
    set best {}
    set best_gap -1.0
    foreach clear {1 0} {
      foreach point [lsort -dictionary [dict keys $points]] {
        if {$clear && [dict exists $crowded $point]} {
          continue
        }
        lassign $point ix iy
        set x [expr {($ix + 0.5) * $spare_grid}]
        set y [expr {($iy + 0.5) * $spare_grid}]
        set gap Inf
        foreach centre $centres {
          set gap [expr {min($gap, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
        }
        if {$gap > $best_gap} {
          set best_gap $gap
          set best [list $x $y]
        }
      }
      if {$best ne ""} {
        break
      }
    }
    lappend centres $best
  }
  puts "spares: [dict size $crowded] grid points near overflow kept clear of cluster centres"
  puts "spares: the cover took $covered clusters, [expr {[llength $centres] - $covered}] more fill the level's count"
  return $centres
}

proc new_spare_net {name} {
  set net [odb::dbNet_create [block] $name]
  if {$net eq "NULL"} {
    error "spares: net $name exists"
  }
  $net setSigType SIGNAL
  return $net
}

proc insert_spares {} {
  global spare_kinds spare_tie_cell spare_tie_fanout spare_prefix reports
  set db [ord::get_db]
  set centres [plan_spare_clusters]

  # The level's cell goals count on this many clusters.
  global spare_clusters
  if {[llength $centres] != $spare_clusters} {
    error "spares: [llength $centres] clusters planned, the level's goals count $spare_clusters"
  }
  set row_height [dbu 0.27]
  set held {}
  set held_nets {}
  set table [open $reports/spares_plan.txt w]
  puts $table "# cluster x_um y_um (planned centres)"
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set cluster [format "%sc%02d" $spare_prefix $index]
    puts $table [format "%s %.2f %.2f" $cluster $cx $cy]

    # the cluster's cells, two lines side by side about the centre
    set cells {}
    foreach {kind cell count} $spare_kinds {
      for {set i 0} {$i < $count} {incr i} {
        lappend cells ${cluster}_${kind}_$i $cell
      }
    }
    set ties 0
    set width 0
    foreach {name cell} $cells {
      incr width [[$db findMaster $cell] getWidth]
    }
    set line_width [expr {$width / 2}]
    set x0 [expr {[dbu $cx] - $line_width / 2}]
    set x $x0
    set y [expr {[dbu $cy] - $row_height}]
    set tie_net NULL
    set tie_loads $spare_tie_fanout
    foreach {name cell} $cells {
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        error "spares: no cell $cell"
      }
      set inst [odb::dbInst_create [block] $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      if {$x - $x0 >= $line_width && $y < [dbu $cy]} {
        set x $x0
        set y [dbu $cy]
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {$tie_loads >= $spare_tie_fanout} {
          set tie_name ${cluster}_tie_$ties
          set tie [odb::dbInst_create [block] [$db findMaster $spare_tie_cell] $tie_name]
          $tie setLocation $x $y
          $tie setPlacementStatus PLACED
          incr x [[$tie getMaster] getWidth]
          set tie_net [new_spare_net ${cluster}_low_$ties]
          [$tie findITerm L] connect $tie_net
          lappend held $tie_name
          lappend held_nets [$tie_net getName]
          incr ties
          set tie_loads 0
        }
        $iterm connect $tie_net
        incr tie_loads
      }
      if {![string match DFF* $cell]} {
        lappend held $name
      }
    }
    incr index
  }
  close $table
  global_connect
  set_dont_touch [get_cells $held]
  set_dont_touch [get_nets $held_nets]
  puts "spares: [llength $centres] clusters"
}
