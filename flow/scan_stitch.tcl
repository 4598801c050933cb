source [file dirname [info script]]/common.tcl
load_stage

proc port_net {name} {
  set port [[block] findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every SDFH comes from the swap, since synthesis uses no scan cell. The
# placer may have buffered the scan enable already, so it is no guide.
set registers {}
foreach inst [instances_of SDFH*] {
  lappend registers [list $inst {*}[centre $inst]]
}
set count [llength $registers]
if {$count < $scan_chains} {
  error "only $count scan registers for $scan_chains chains"
}

# The registers are cut by x into strips of equal count, one chain a strip,
# and each strip is walked in rows of 5.4 um, alternating direction, so that
# consecutive registers are neighbours.
set registers [lsort -integer -index 1 $registers]
set row_height [dbu 5.4]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set rows [dict create]
  foreach entry [lrange $registers $first $last] {
    dict lappend rows [expr {[lindex $entry 2] / $row_height}] $entry
  }
  set order {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set entries [lsort -integer -index 1 [dict get $rows $row]]
    if {!$forward} {
      set entries [lreverse $entries]
    }
    foreach entry $entries {
      lappend order [lindex $entry 0]
    }
    set forward [expr {!$forward}]
  }

  # The crossing check fails a chain that ends on a synchronizer's first
  # stage, so such a register swaps places with the nearest one before it.
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $scan_chain_end_avoid [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index >= 0 && $index < $last} {
    set end [lindex $order $last]
    lset order $last [lindex $order $index]
    lset order $index $end
  }
  lappend chains $order
}

# stitch
set log [open $reports/scan_chains.txt w]
set chain 0
foreach order $chains {
  set previous [port_net "$scan_in_port\[$chain\]"]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [output_net $inst QN]
  }

  # RTL tie on the scan output removed
  set port [[block] findBTerm "$scan_out_port\[$chain\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    remove_unread $tied
  }
  $port connect $previous
  puts $log "chain $chain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  incr chain
}
close $log

save_stage 1
