source [file dirname [info script]]/common.tcl
load_stage

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock root of a register is found by walking back from its clock pin
# through buffers, inverters and clock gates. An odd number of inverters
# marks a falling-edge group, which is kept apart.
proc clock_root {net} {
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list [$net getName] $inverted]
    }
    set master [[$driver getInst] getMaster]
    set cell [$master getName]
    if {[regexp {^(BUF|HB)} $cell]} {
      set input A
    } elseif {[regexp {^(INV|CKINV)} $cell]} {
      set input A
      set inverted [expr {!$inverted}]
    } elseif {[regexp {^ICG} $cell]} {
      set input CLK
    } else {
      return [list [$net getName] $inverted]
    }
    set net [[[$driver getInst] findITerm $input] getNet]
    if {$net eq "NULL"} {
      return [list unconnected $inverted]
    }
  }
}

set scan_enable [[[block] findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create [block] $scan_enable_port]
  [[block] findBTerm $scan_enable_port] connect $scan_enable
}

# registers by clock root
set registers [dict create]
foreach inst [instances_of DFFHQNx*] {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend registers $root $inst
}
set scan_root {}
set largest 0
dict for {root insts} $registers {
  if {[llength $insts] > $largest} {
    set largest [llength $insts]
    set scan_root $root
  }
}

set log [open $reports/scan_swap.txt w]
dict for {root insts} $registers {
  puts $log "clock root [lindex $root 0] inverted [lindex $root 1]: [llength $insts] registers"
}
puts $log "scanned root: [lindex $scan_root 0]"

# swap to the scan twin, same name and nets
set swapped 0
foreach inst [dict get $registers $scan_root] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  regsub {^DFFHQN} $cell SDFH scan_cell
  set scan_master [[ord::get_db] findMaster $scan_cell]
  if {$scan_master eq "NULL"} {
    error "no scan twin $scan_cell for $cell"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create [block] $scan_master $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts $log "swapped $swapped"

# Inferred clock gates on the scanned root come with their test enable tied
# low. They go on scan_en so that every gate is open in shift, as the root
# gate is.
set opened 0
foreach gate [instances_of ICG*] {
  if {[clock_root [[$gate findITerm CLK] getNet]] ne $scan_root} {
    continue
  }
  set test_enable [$gate findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      puts $log "clock gate [$gate getName]: test enable on [$net getName], left"
      continue
    }
    $test_enable disconnect
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
  $test_enable connect $scan_enable
  incr opened
}
puts $log "clock gates put on $scan_enable_port: $opened"
close $log

global_connect
save_stage
