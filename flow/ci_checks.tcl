# Gate for continuous integration on a placed level: constraints that match
# nothing, unconstrained endpoints, illegal macros, unconnected supplies

source [file dirname [info script]]/common.tcl
read_db $stage_input
read_timing_views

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

proc lines_matching {file pattern} {
  set found {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp $pattern $line]} {
      lappend found $line
    }
  }
  close $channel
  return $found
}

# constraints that match nothing
set sdc_messages $reports/ci_read_sdc.txt
sta::redirect_file_begin $sdc_messages
read_sdc $::env(SDC)
sta::redirect_file_end
set unmatched [lines_matching $sdc_messages {not found|does nothing|matches nothing|Error}]
foreach line [lrange $unmatched 0 9] {
  puts "  $line"
}
verdict [expr {[llength $unmatched] == 0}] "every constraint matches ([llength $unmatched] messages)"

# unconstrained endpoints
source $platform/setRC.tcl
estimate_parasitics -placement
set endpoint_report $reports/ci_unconstrained.txt
sta::redirect_file_begin $endpoint_report
check_setup -verbose -unconstrained_endpoints
sta::redirect_file_end
set unconstrained 0
foreach line [lines_matching $endpoint_report {unconstrained endpoints}] {
  regexp {([0-9]+) unconstrained} $line -> unconstrained
}
foreach line [lrange [lines_matching $endpoint_report {^  }] 0 9] {
  puts "  $line"
}
verdict [expr {$unconstrained == 0}] "no unconstrained endpoint ($unconstrained)"

# macros: placed, inside the core, on the grid, apart, in a legal orientation
set core [[block] getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set legal [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set legal [expr {$legal && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]}]
  set legal [expr {$legal && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  lassign [$inst getOrigin] x y
  set legal [expr {$legal && $x % $grid == 0 && $y % $grid == 0}]
  set master [$inst getMaster]
  set symmetric [expr {[$master getSymmetryX] && [$master getSymmetryY]}]
  set legal [expr {$legal && ([$inst getOrient] eq "R0" || $symmetric)}]
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      set legal 0
    }
  }
  verdict $legal "macro $name legal at [microns $x] [microns $y] [$inst getOrient]"
}

# supplies: every supply pin of every instance on its net
set open_pins 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 5} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
      incr open_pins
    }
  }
}
verdict [expr {$open_pins == 0}] "every supply pin connected ($open_pins open)"

# The grid check reads cells on their rows, so the global placement is
# legalized here first. The database on disk is left as it is.
detailed_placement
suppress_message PSM 38
suppress_message PSM 39
foreach net {VDD VSS} {
  verdict [expr {![catch {check_power_grid -net $net} message]}] "power grid of $net reaches every cell"
}

puts "ci_checks: $failures failed"
exit [expr {$failures > 0}]
