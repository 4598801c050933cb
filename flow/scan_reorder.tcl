# Scan chains in clock order, once the tree stands

# The chains are stitched by place before the tree is built, so most shift
# steps join registers on different clock nets, and those with skew against
# them take hold buffers on SI. Each chain keeps its registers, its first
# and its last, and visits the middle by nearest neighbour, with a step to
# another clock net priced as 20 um more wire.
set scan_net_change_price [dbu 20.0]

proc scan_clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# register that drives a scan input, through buffers
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set hops 0} {$hops < 20 && $net ne "NULL"} {incr hops} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return port
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  error "scan input [[$iterm getInst] getName] has no register or port behind it"
}

# chains from their first register, which a port feeds
set successor [dict create]
set firsts {}
foreach inst [instances_of SDFH*] {
  set source [scan_source [$inst findITerm SI]]
  if {$source eq "port"} {
    lappend firsts $inst
  } else {
    dict set successor [$source getName] $inst
  }
}
if {[llength $firsts] != $scan_chains} {
  error "[llength $firsts] chain heads for $scan_chains chains"
}

set hops_before 0
set hops_after 0
foreach first $firsts {
  set chain [list $first]
  set inst $first
  while {[dict exists $successor [$inst getName]]} {
    set inst [dict get $successor [$inst getName]]
    lappend chain $inst
  }
  set last [lindex $chain end]
  for {set index 1} {$index < [llength $chain]} {incr index} {
    if {[scan_clock_net [lindex $chain $index]] ne [scan_clock_net [lindex $chain $index-1]]} {
      incr hops_before
    }
  }

  # nearest neighbour over the middle registers
  set free [dict create]
  foreach inst [lrange $chain 1 end-1] {
    lassign [$inst getLocation] x y
    dict set free $inst [list $x $y [scan_clock_net $inst]]
  }
  set order [list $first]
  set current $first
  lassign [$first getLocation] current_x current_y
  set current_net [scan_clock_net $first]
  while {[dict size $free] > 0} {
    set best ""
    set best_cost 0
    dict for {inst place} $free {
      lassign $place x y net
      set cost [expr {abs($x - $current_x) + abs($y - $current_y)}]
      if {$net ne $current_net} {
        set cost [expr {$cost + $scan_net_change_price}]
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $inst
        set best_cost $cost
      }
    }
    lassign [dict get $free $best] current_x current_y current_net
    dict unset free $best
    lappend order $best
  }
  lappend order $last

  # restitch: each scan input straight onto its new predecessor's output
  for {set index 1} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    set previous [lindex $order $index-1]
    if {[scan_clock_net $inst] ne [scan_clock_net $previous]} {
      incr hops_after
    }
    set scan_input [$inst findITerm SI]
    set old_net [$scan_input getNet]
    set new_net [[$previous findITerm QN] getNet]
    if {$old_net eq $new_net} {
      continue
    }
    $scan_input disconnect
    $scan_input connect $new_net
    remove_unread $old_net
  }
}
puts "scan chains: $hops_before steps between clock nets before, $hops_after after"
