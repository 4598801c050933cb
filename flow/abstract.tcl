source [file dirname [info script]]/common.tcl

# Views of a routed level, one corner a session: a session with several
# corners writes the slow clock-to-output into every view, which hides hold
# misses a level up. The abstract blocks every layer that the level uses,
# so the top routes over a slice on M7 only.
read_db $stage_input

# At TT and FF a hardened block is read in its own view of that corner,
# which stands beside the slow one with the corner in its name.
if {$corner ne "SS"} {
  rename macro_lib slow_macro_lib
  proc macro_lib {cell} {
    global corner
    set view [slow_macro_lib $cell]
    if {[string match */views/$cell.lib $view]} {
      set view [file rootname $view]_[dict get {TT typical FF fast} $corner].lib
    }
    return $view
  }
}
read_timing_views

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef [file dirname $stage_input]/final.spef

file mkdir [file dirname $stage_output]
if {[string match *.lef $stage_output]} {
  write_abstract_lef -bloat_occupied_layers $stage_output
  set timing_model [file rootname $stage_output].lib
} else {
  set timing_model $stage_output
}

# Bump footprints
# The abstract gives the M9 straps as supply pins, but not where the bumps
# land. Each bump of the power grid's table is added as a port of its net:
# every strap of that net whose centre line lies under the pad, as wide as
# the strap and as tall as the pad. These are the straps of its feed points.
if {[info exists bump_size] && [string match *.lef $stage_output]} {
  set straps {VDD {} VSS {}}
  foreach net {VDD VSS} {
    foreach wire [[[block] findNet $net] getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
          dict lappend straps $net [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }

  set half [dbu [expr {$bump_size / 2.0}]]
  set ports {VDD {} VSS {}}
  set count 0
  set table [open $reports/bumps.txt]
  foreach line [split [read $table] "\n"] {
    if {![regexp {^(VDD|VSS)\s+(\S+)\s+(\S+)} $line -> net x y]} {
      continue
    }
    set x [dbu $x]
    set y [dbu $y]
    set port "    PORT\n      LAYER M9 ;\n"
    set rects 0
    foreach strap [dict get $straps $net] {
      lassign $strap x0 y0 x1 y1
      set y0 [expr {max($y0, $y - $half)}]
      set y1 [expr {min($y1, $y + $half)}]
      if {abs(($x0 + $x1) / 2 - $x) <= $half && $y0 < $y1} {
        append port "        RECT  [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;\n"
        incr rects
      }
    }
    if {$rects == 0} {
      error "bump at [microns $x] [microns $y] has no $net strap on M9 under it"
    }
    dict append ports $net "$port    END\n"
    incr count
  }
  close $table
  if {$count == 0} {
    error "no bumps in $reports/bumps.txt"
  }

  set file [open $stage_output]
  set lef [read $file]
  close $file
  foreach net {VDD VSS} {
    set end [string first "\n  END $net\n" $lef]
    if {$end < 0} {
      error "the abstract has no pin $net"
    }
    set lef [string replace $lef $end $end "\n[dict get $ports $net]"]
  }
  set file [open $stage_output w]
  puts -nonewline $file $lef
  close $file
  puts "bump footprints: $count, on M9"
}

write_timing_model -library_name $level $timing_model

# Mean clock arrival at the level's registers for each clock, at this
# corner, beside the model. The level above balances its tree against it.
# The model's clock tree path attributes count the SRAMs' clock pins too,
# which their gates clock ahead of the registers. The arrival is taken, as
# the port budgets of the mode constraints take it, with the inputs driven
# by the same cell as there, which the model had to leave out.
source $::env(SDC_HELPER)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set arrivals [open [file rootname $timing_model].arrival w]
# A hardened block's model counts as a register too, but its clock pins
# are not the level's registers: a clock that reaches only blocks is left out.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers 0
  foreach register [all_registers -edge_triggered -clock $clock] {
    if {![get_property $register is_macro] && ![get_property $register is_memory]} {
      incr registers
    }
  }
  if {$registers > 0} {
    set arrival [mean_clock_arrival $name]
    if {$arrival <= 0} {
      error "no mean clock arrival for $name at $registers registers"
    }
    puts $arrivals [format "%s %.1f" $name $arrival]
  }
}
close $arrivals
report_clock_latency -digits 1
