source [file dirname [info script]]/common.tcl
load_stage

set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wire at 51 ohm/um, which builds a tree for far
# worse wire than the M5 and M6 that clocks route on.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The tree builder clocks the SRAMs on a macro tree of their own, well ahead
# of the registers, which costs hundreds of hold buffers. Their clock pins
# leave the net for the build and join the nearest register leaf after it.
set sram_clocks {}
foreach inst [[block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] in {clk wclk rclk} && $net ne "NULL"} {
      lappend sram_clocks $iterm $net
      $iterm disconnect
    }
  }
}

level_clock_roots

set slew_aim {}
if {[info exists clock_leaf_slew]} {
  set slew_aim [list -max_slew $clock_leaf_slew]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -no_inverters -no_gate_clones {*}$slew_aim

# register leaves: tree buffers that drive register clock pins, with the
# net that feeds each tree
set leaves {}
foreach inst [[block] getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}

proc feeds_from {inst root} {
  while {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    if {$net eq $root} {
      return 1
    }
    set inst [driver_of $net]
  }
  return 0
}

proc distance {inst iterm} {
  set box [$iterm getBBox]
  lassign [$inst getLocation] x y
  return [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
}

# Each SRAM's clock pins take a buffer of their own beside the nearest
# register leaf, fed from that leaf's input. On the leaf itself their 25 fF a
# pin took the registers' clock slew to 75 ps at TT. Placed at the SRAM's
# pin, the buffer landed at the end of a row beside the macro, where the
# rails are weakest, and the slice's drop rose from 0.29% to 0.56%.
set sram_buffers [dict create]
foreach {iterm root} $sram_clocks {
  set best NULL
  foreach leaf $leaves {
    if {![feeds_from $leaf $root]} {
      continue
    }
    if {$best eq "NULL" || [distance $leaf $iterm] < [distance $best $iterm]} {
      set best $leaf
    }
  }
  if {$best eq "NULL"} {
    $iterm connect $root
    puts "SRAM clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] stays on [$root getName]"
  } else {
    set sram [[$iterm getInst] getName]
    if {![dict exists $sram_buffers $sram]} {
      set name [regsub -all {[^A-Za-z0-9_]} $sram _]_clock
      set buffer [odb::dbInst_create [block] [$best getMaster] ${name}_buffer]
      set net [odb::dbNet_create [block] $name]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [[$best findITerm A] getNet]
      [$buffer findITerm Y] connect $net
      lassign [$best getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      dict set sram_buffers $sram $net
    }
    $iterm connect [dict get $sram_buffers $sram]
  }
}

set_propagated_clock [all_clocks]
level_after_tree
detailed_placement
estimate_parasitics -placement

report_clock_skew -digits 1 > $reports/cts_clocks.txt
report_clock_latency -digits 1 >> $reports/cts_clocks.txt
report_clock_skew -digits 1
report_clock_latency -digits 1
report_timing_summary cts
save_stage
