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
# of the registers, which costs hundreds of hold buffers. Each SRAM clock pin
# has a clock gate of its own, from its wrapper: the gate's clock input
# leaves the net for the build and joins the nearest register leaf after it.
set sram_gates {}
foreach inst [[block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || $net eq "NULL"} {
      continue
    }
    set gate [driver_of $net]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
      error "SRAM clock [$inst getName]/[[$iterm getMTerm] getName] is not on a clock gate of its own"
    }
    set clock_input [$gate findITerm CLK]
    lappend sram_gates $gate [$clock_input getNet] $iterm
    $clock_input disconnect
  }
}

level_clock_roots

set slew_aim {}
if {[info exists clock_leaf_slew]} {
  set slew_aim [list -max_slew $clock_leaf_slew]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -no_inverters -no_gate_clones {*}$slew_aim

# Tree buffers clear of the row ends beside a macro. The core straps stop
# short of a macro, so the rails of a row that ends at its halo are fed from
# one side only: a BUFx12f of the tree's third level there drew the slice's
# worst VDD drop, 0.443% against its 0.4% share (signoff-slice-12), as an
# SRAM clock gate at such a row end had before. A tree buffer that stands
# within the clearance of such a row end moves inward by the clearance, and
# the legalization below places it.
if {$clock_buffer_row_end_clearance ne ""} {
  set clearance [dbu $clock_buffer_row_end_clearance]
  set halo [dbu $macro_halo]
  set macro_boxes {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_boxes [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [[block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    foreach macro $macro_boxes {
      set box [$inst getBBox]
      if {[$box yMax] <= [$macro yMin] - $halo || [$box yMin] >= [$macro yMax] + $halo} {
        continue
      }
      set east [expr {[$macro xMax] + $halo}]
      set west [expr {[$macro xMin] - $halo}]
      lassign [$inst getLocation] x y
      if {[$box xMin] >= $east && [$box xMin] < $east + $clearance} {
        $inst setLocation [expr {$east + $clearance}] $y
        incr moved
      } elseif {[$box xMax] <= $west && [$box xMax] > $west - $clearance} {
        $inst setLocation [expr {$west - $clearance - [$box dx]}] $y
        incr moved
      }
    }
  }
  puts "tree buffers moved off the row ends beside macros: $moved"
}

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

# Each SRAM clock gate goes beside the register leaf nearest to its SRAM
# pin. On the leaf itself the SRAM's 25 fF a pin took the registers' clock
# slew to 75 ps at TT, and a gate left at the SRAM's pin lands at the end of
# a row beside the macro, where the rails are weakest: a buffer there took
# the slice's drop from 0.29% to 0.56%. The gate is fed from the tree
# $sram_clock_lead levels above that leaf's input. It is slower than a leaf
# buffer, and fed at the leaf's input it clocked the SRAMs 30 to 45 ps after
# the registers: with the kit's 50 ps of hold at the SRAMs' inputs, half the
# slice's hold buffers stood there, while the paths into the SRAMs had over
# 50 ps of setup to spare. Both gates of a register file take the leaf of its
# first clock pin, so that its read and write clocks hang on one net.
set sram_leaves [dict create]
foreach {gate root sram_pin} $sram_gates {
  set sram [[$sram_pin getInst] getName]
  if {[dict exists $sram_leaves $sram]} {
    set best [dict get $sram_leaves $sram]
  } else {
    set best NULL
    foreach leaf $leaves {
      if {![feeds_from $leaf $root]} {
        continue
      }
      if {$best eq "NULL" || [distance $leaf $sram_pin] < [distance $best $sram_pin]} {
        set best $leaf
      }
    }
    dict set sram_leaves $sram $best
  }
  set clock_input [$gate findITerm CLK]
  if {$best eq "NULL"} {
    $clock_input connect $root
    puts "SRAM clock gate [$gate getName] stays on [$root getName]"
    continue
  }
  set tap [[$best findITerm A] getNet]
  for {set level 0} {$level < $sram_clock_lead} {incr level} {
    set driver [driver_of $tap]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set tap [[$driver findITerm A] getNet]
  }
  $clock_input connect $tap
  $gate swapMaster [[ord::get_db] findMaster $sram_clock_gate]
  lassign [$best getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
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
