# Same-layer neighbours of the top's routed nets, from the wires alone

set database $::env(EXPOSURE_DATABASE)
set table_file $::env(EXPOSURE_TABLE)
set rows 20
if {[info exists ::env(EXPOSURE_ROWS)]} {
  set rows $::env(EXPOSURE_ROWS)
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slice outlines, and the height that a full run must reach
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "snr_slice"} {
    set box [$inst getBBox]
    lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $slices] == 0} {
  error "no snr_slice instance in $database"
}
lassign [lindex $slices 0] x0 y0 x1 y1
set slice_height [expr {$y1 - $y0}]

# kinds of the nets that must stay quiet
proc is_buffer {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc driven_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc buffer_tree {net} {
  set seen {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        lappend todo {*}[driven_nets [$iterm getInst]]
      }
    }
  }
  return [dict keys $seen]
}

proc mark {names kind} {
  global kind_of
  foreach name $names {
    if {![info exists kind_of($name)]} {
      set kind_of($name) $kind
    }
  }
}

foreach {port kind} {rst_n reset jtag_trst_n reset scan_en "scan enable" test_mode "test mode"} {
  set net [$block findNet $port]
  if {$net ne "NULL"} {
    mark [buffer_tree $net] $kind
  }
}

# Behind the synchronizers' last stage the test mux may have been merged into
# a gate, so the tree is followed through any cell that is not a register.
foreach inst [$block getInsts] {
  if {![string match *reset_sync.stage* [$inst getName]]} {
    continue
  }
  foreach net [driven_nets $inst] {
    mark [buffer_tree $net] reset
    if {![string match *stage_second* [$inst getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal] || [string match *reset_sync* [$load getName]]
          || [regexp {^(DFF|SDF|ICG|ASYNC)} [[$load getMaster] getName]]} {
        continue
      }
      foreach output [driven_nets $load] {
        mark [buffer_tree $output] reset
      }
    }
  }
}

# clocks: back from every clock pin through buffers, clock gates and the clock mux
set todo {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isOutputSignal] && ($pin eq "CLK" || ([[[$iterm getInst] getMaster] isBlock] && $pin in {clk scan_clk}))} {
      lappend todo $net
      break
    }
  }
}
while {[llength $todo]} {
  set todo [lassign $todo net]
  if {[info exists kind_of([$net getName])] && $kind_of([$net getName]) eq "clock"} {
    continue
  }
  set kind_of([$net getName]) clock
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $inst]} {
      set inputs {A}
    } elseif {[string match ICG* $master]} {
      set inputs {CLK}
    } elseif {[string match *clock_mux* [$inst getName]]} {
      set inputs {A1 B1}
    } else {
      continue
    }
    foreach pin $inputs {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend todo [$input getNet]
      }
    }
  }
}

# wire centre lines by layer, direction and track
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set length($name) 0
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set width [expr {[$shape xMax] - [$shape xMin]}]
    set height [expr {[$shape yMax] - [$shape yMin]}]
    if {$width == $height} {
      continue
    }
    # a wire's shape reaches half its width past the ends of its centre line
    set layer [[$shape getTechLayer] getName]
    if {$width > $height} {
      set key [list $layer H [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      set start [expr {[$shape xMin] + $height / 2}]
      set end [expr {[$shape xMax] - $height / 2}]
    } else {
      set key [list $layer V [expr {([$shape xMin] + [$shape xMax]) / 2}]]
      set start [expr {[$shape yMin] + $width / 2}]
      set end [expr {[$shape yMax] - $width / 2}]
    }
    if {$end > $start} {
      dict lappend pieces($key) $name [list $start $end]
    }
  }
}

# length of a stretch of one track that lies inside the slices' outlines
proc over_slices {key start end} {
  global slices
  lassign $key layer direction centre
  set sum 0
  foreach box $slices {
    lassign $box x0 y0 x1 y1
    if {$direction eq "H"} {
      lassign [list $y0 $y1 $x0 $x1] across_low across_high along_low along_high
    } else {
      lassign [list $x0 $x1 $y0 $y1] across_low across_high along_low along_high
    }
    if {$centre <= $across_low || $centre >= $across_high} {
      continue
    }
    set low [expr {max($start, $along_low)}]
    set high [expr {min($end, $along_high)}]
    if {$high > $low} {
      incr sum [expr {$high - $low}]
    }
  }
  return $sum
}

# each net's pieces on a track merged into intervals
foreach key [array names pieces] {
  set merged {}
  dict for {name spans} $pieces($key) {
    set current {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span start end
      if {[llength $current] && $start <= [lindex $current 1]} {
        lset current 1 [expr {max($end, [lindex $current 1])}]
        continue
      }
      if {[llength $current]} {
        lappend merged $current
      }
      set current [list $start $end $name]
    }
    lappend merged $current
  }
  set track($key) [lsort -integer -index 0 $merged]
  foreach interval $merged {
    lassign $interval start end name
    incr length($name) [expr {$end - $start}]
    if {![info exists over($name)]} {
      set over($name) 0
    }
    incr over($name) [over_slices $key $start $end]
  }
}
array unset pieces

# Runs beside another net on the next track, no further than the layer's
# pitch centre to centre. Each net keeps its longest run on the track below
# (or left) and on the track above (or right), and the part of it over the slices.
proc note_run {name side neighbour run run_over layer} {
  global longest
  set key $name,$side
  if {![info exists longest($key)] || $run_over > [lindex $longest($key) 1]
      || ($run_over == [lindex $longest($key) 1] && $run > [lindex $longest($key) 0])} {
    set longest($key) [list $run $run_over $neighbour $layer]
  }
}

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set pitch([$layer getName]) [$layer getPitch]
  }
}
set groups {}
foreach key [array names track] {
  lassign $key layer direction centre
  dict lappend groups [list $layer $direction] $centre
}
dict for {group centres} $groups {
  lassign $group layer direction
  set centres [lsort -integer -unique $centres]
  set count [llength $centres]
  for {set i 0} {$i < $count} {incr i} {
    set low [lindex $centres $i]
    for {set j [expr {$i + 1}]} {$j < $count && [lindex $centres $j] - $low <= $pitch($layer)} {incr j} {
      set high [lindex $centres $j]
      set below $track([list $layer $direction $low])
      set above $track([list $layer $direction $high])
      set a 0
      set b 0
      while {$a < [llength $below] && $b < [llength $above]} {
        lassign [lindex $below $a] below_start below_end below_name
        lassign [lindex $above $b] above_start above_end above_name
        set start [expr {max($below_start, $above_start)}]
        set end [expr {min($below_end, $above_end)}]
        if {$end > $start && $below_name ne $above_name} {
          set run_over [over_slices [list $layer $direction $low] $start $end]
          note_run $below_name high $above_name [expr {$end - $start}] $run_over $layer
          note_run $above_name low $below_name [expr {$end - $start}] $run_over $layer
        }
        if {$below_end < $above_end} {
          incr a
        } else {
          incr b
        }
      }
    }
  }
}

proc um {value} {
  global dbu
  format %.1f [expr {double($value) / $dbu}]
}

# table of every net
set entries {}
foreach name [array names length] {
  set runs {}
  foreach side {low high} {
    if {[info exists longest($name,$side)]} {
      lappend runs $longest($name,$side)
    } else {
      lappend runs {0 0 - -}
    }
  }
  set best [lindex [lsort -integer -decreasing -index 1 [lsort -integer -decreasing -index 0 $runs]] 0]
  set kind [expr {[info exists kind_of($name)] ? $kind_of($name) : "-"}]
  lappend entries [list $name $length($name) $over($name) {*}[lrange $best 0 1] \
                     [lindex $runs 0 1] [lindex $runs 1 1] [lindex $best 2] [lindex $best 3] $kind]
}
set table [open $table_file w]
puts $table [join {net length_um over_slices_um longest_run_um longest_run_over_slices_um
  low_side_run_over_slices_um high_side_run_over_slices_um neighbour layer kind} "\t"]
foreach entry [lsort -integer -decreasing -index 4 $entries] {
  lassign $entry name total over_total run run_over low high neighbour layer kind
  puts $table [join [list $name [um $total] [um $over_total] [um $run] [um $run_over] [um $low] [um $high] \
                       $neighbour $layer $kind] "\t"]
}
close $table

# counts over the slices
set full 0
set both 0
foreach entry $entries {
  lassign $entry name total over_total run run_over low high
  if {$run_over >= $slice_height} {
    incr full
    if {$low >= $slice_height && $high >= $slice_height} {
      incr both
    }
  }
}
puts "exposure nets [llength $entries], slice height [um $slice_height] um"
puts "exposure full_height $full"
puts "exposure both_sides $both"
foreach kind {reset "scan enable" "test mode" clock} {
  set picked 0
  set exposed 0
  foreach entry [lsearch -all -inline -exact -index 9 $entries $kind] {
    incr picked
    if {[lindex $entry 4] >= $slice_height} {
      incr exposed
    }
  }
  puts "exposure [string map {" " _} $kind] $picked nets, $exposed with a full-height run"
}

# the most exposed: longest run over the slices, then longest run anywhere
set header [format "\n%-36s %8s %8s %8s %8s %8s %8s  %-5s %-12s %s" net length over run run_over low high layer kind neighbour]
puts $header
set ranked [lsort -integer -decreasing -index 4 [lsort -integer -decreasing -index 3 $entries]]
foreach entry [lrange $ranked 0 [expr {$rows - 1}]] {
  lassign $entry name total over_total run run_over low high neighbour layer kind
  puts [format "%-36s %8s %8s %8s %8s %8s %8s  %-5s %-12s %s" $name [um $total] [um $over_total] [um $run] \
          [um $run_over] [um $low] [um $high] $layer $kind $neighbour]
}

# reset, test and clock nets with a full-height run
puts "\nquiet nets with a full-height run over the slices"
puts [string trimleft $header "\n"]
foreach entry $ranked {
  lassign $entry name total over_total run run_over low high neighbour layer kind
  if {$kind ne "-" && $run_over >= $slice_height} {
    puts [format "%-36s %8s %8s %8s %8s %8s %8s  %-5s %-12s %s" $name [um $total] [um $over_total] [um $run] \
            [um $run_over] [um $low] [um $high] $layer $kind $neighbour]
  }
}
