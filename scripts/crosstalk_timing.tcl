# Slack of one level with its coupling capacitances scaled, one mode, corner and factor a session

source [file join [file dirname [info script]] .. flow common.tcl]

set mode $::env(CROSSTALK_MODE)
set factor $::env(CROSSTALK_FACTOR)
set spef $::env(CROSSTALK_SPEF)
set figures_file $::env(CROSSTALK_FIGURES)

read_db $stage_input

# At TT and FF a hardened block is read in its own view of that corner.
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

# Every coupling capacitance is grounded with the factor. The bound reads
# it doubled for late timing and removed for early timing, so that the
# launch clock and data slow down while the capture clock speeds up for
# setup, and the other way round for hold. Path pessimism removal takes
# back the clock path that both share.
proc read_parasitics {} {
  global spef factor
  if {$factor eq "bound"} {
    read_spef -max -coupling_reduction_factor 2 $spef
    read_spef -min -coupling_reduction_factor 0 $spef
  } else {
    read_spef -coupling_reduction_factor $factor $spef
  }
}

# The SDC places port delays at the mean clock arrival, which needs the
# parasitics, so they are read before it and again after it.
read_parasitics
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_parasitics

set figures [open $figures_file w]
proc figure {name value} {
  global figures mode corner
  puts $figures "$mode $corner $name $value"
}

# worst paths over every group, one an endpoint
foreach {check delay} {setup max hold min} {
  set paths {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                     [get_full_name [get_property $path endpoint]]]
  }
  set paths [lrange [lsort -real -index 0 $paths] 0 4]
  if {[llength $paths] == 0} {
    puts "no $delay path in $mode $corner"
    continue
  }
  figure ${check}_wns_ps [format %.1f [lindex $paths 0 0]]
  set rank 0
  foreach item $paths {
    lassign $item slack start end
    figure ${check}_path[incr rank] [format "%.1f %s %s" $slack $start $end]
  }
}

# Fastest transition and clock flag of every driven net, for the glitch
# estimate. A net held by case analysis has no transition and is left out.
if {[info exists ::env(CROSSTALK_SLEWS)]} {
  set slews [open $::env(CROSSTALK_SLEWS) w]
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set drivers [concat [get_pins -hierarchical -filter "direction == output" *] [all_inputs]]
  foreach pin $drivers {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set fastest {}
    foreach transition {rise fall} {
      # a pin with no timing arc to it, such as a tie cell's, has no slew
      if {[catch {get_property $pin slew_min_$transition} slew]} {
        continue
      }
      if {[string is double -strict $slew] && $slew > 0 && $slew < 1e6 && ($fastest eq "" || $slew < $fastest)} {
        set fastest $slew
      }
    }
    if {[get_full_name $pin] in $sources} {
      set clock clock
    } elseif {[catch {sta::is_clock $pin} is_clock]} {
      set clock data
    } else {
      set clock [expr {$is_clock ? "clock" : "data"}]
    }
    # an output pin of a spare cell is left open, and its net has no name
    if {[catch {get_full_name $net} name]} {
      continue
    }
    puts $slews "$name [expr {$fastest eq "" ? "-" : [format %.2f $fastest]}] $clock"
  }
  puts $slews "# complete"
  close $slews
}

figure complete 1
close $figures

report_checks -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -sort_by_slack -group_path_count 5 -endpoint_path_count 1 -digits 1
