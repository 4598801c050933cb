# Flat timing of the top with its hardened blocks linked in, one mode and corner a session

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set figures_file $::env(FLAT_FIGURES)
set library_dir $::env(FLAT_LIBRARY_DIR)

# cell and macro views of the corner
foreach vt {LVT RVT SLVT} {
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach view $::env(FLAT_MACRO_LIBS) {
  read_liberty $view
}

# The blocks' netlists come first, so that linking the top takes them as
# modules. Their own timing views must not be read here, or they would be
# linked in their place.
foreach netlist $::env(FLAT_BLOCK_NETLISTS) {
  read_verilog $netlist
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

# FLAT_COUPLING_FACTOR grounds every coupling capacitance with that factor
# for the crosstalk bound; "bound" reads it doubled for late timing and
# removed for early timing. Without it the files are read as they stand.
set readings {{}}
if {[info exists ::env(FLAT_COUPLING_FACTOR)]} {
  if {$::env(FLAT_COUPLING_FACTOR) eq "bound"} {
    set readings {{-max -coupling_reduction_factor 2} {-min -coupling_reduction_factor 0}}
  } else {
    set readings [list [list -coupling_reduction_factor $::env(FLAT_COUPLING_FACTOR)]]
  }
}
proc read_parasitics {} {
  global readings
  foreach reading $readings {
    read_spef {*}$reading $::env(FLAT_TOP_SPEF)
    foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
      read_spef {*}$reading -path $instance $spef
    }
  }
}

# The SDC places port delays at the mean clock arrival, which needs the
# parasitics, and its loads are only timed right once they are read again.
read_parasitics
set ::clock_tree_built 1

# The test modes time each slice's chains from the slice's scan clock pin, a
# pin of the hardened block for sign-off but a module's pin here, where no
# clock arrival is kept. The constraints are read from copies in which that
# -reference_pin takes the first cell pin behind the module's pin instead.
proc leaf_reference_pin {args} {
  set leaves {}
  foreach pin [get_pins {*}$args] {
    if {[$pin is_leaf]} {
      lappend leaves $pin
      continue
    }
    set loads [get_pins -quiet -of_objects [[$pin term] net] -filter "direction == input"]
    if {[llength $loads] == 0} {
      error "no cell pin behind [get_full_name $pin]"
    }
    set leaf [lindex $loads 0]
    puts "reference pin [get_full_name $pin] taken at [get_full_name $leaf]"
    lappend leaves $leaf
  }
  return $leaves
}

# Mean of the early and late arrival at a register's clock pin for the clock
# edge that triggers it, a falling edge moved onto the rising one; empty where
# no clock arrives. The pin's transition does not follow the edge, because a
# falling-edge register can be a rising-edge cell behind an inverter (the
# TAP's). Every tree here is far shorter than half a period, so the rising
# edge's transition is the earlier of the two.
proc clock_pin_arrival {pin active fall_shift} {
  set transitions {}
  foreach transition {rise fall} {
    set early [get_property $pin arrival_min_$transition]
    set late [get_property $pin arrival_max_$transition]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} {
      return {}
    }
    lappend transitions [list $late $early]
  }
  set transitions [lsort -real -index 0 $transitions]
  if {$active eq "rise"} {
    lassign [lindex $transitions 0] late early
    return [expr {($early + $late) / 2.0}]
  }
  lassign [lindex $transitions 1] late early
  return [expr {($early + $late) / 2.0 - $fall_shift}]
}

# Port delays are placed at the mean clock arrival. Sign-off times the top
# with each slice as a timing view that holds no register, so there the mean
# counts the top's own registers only. Here at_mean_arrival would count the
# slices' registers and memories too, so the copies of the constraints call
# this instead. It takes the rising-edge register of the top nearest that
# mean as the reference pin, as at_mean_arrival does.
set block_instances [dict keys $::env(FLAT_BLOCK_SPEFS)]
proc top_mean_arrival {clock} {
  global block_instances port_references
  set_propagated_clock [all_clocks]
  set clock_object [get_clocks $clock]
  set waveform [$clock_object waveform]
  set fall_shift [expr {1e12 * ([lindex $waveform 1] - [lindex $waveform 0])}]

  set arrivals {}
  foreach {active pins} [list rise [all_registers -edge_triggered -clock_pins -rise_clock $clock] \
                           fall [all_registers -edge_triggered -clock_pins -fall_clock $clock]] {
    foreach pin $pins {
      # no slice registers, memories or clock dividers
      set instance [$pin instance]
      set name [get_full_name $instance]
      if {[lindex [split $name /] 0] in $block_instances} {
        continue
      }
      if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
        continue
      }
      set drives_clock 0
      foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          set drives_clock 1
        }
      }
      if {$drives_clock} {
        continue
      }
      set arrival [clock_pin_arrival $pin $active $fall_shift]
      if {$arrival ne ""} {
        lappend arrivals [list $arrival [get_full_name $pin] $pin $active]
      }
    }
  }
  if {[llength $arrivals] == 0} {
    puts "$clock reaches no register of the top and gets no reference pin"
    return [list -clock $clock]
  }

  set total 0.0
  foreach item $arrivals {
    set total [expr {$total + [lindex $item 0]}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  set ranked {}
  foreach item $arrivals {
    if {[lindex $item 3] eq "rise"} {
      lappend ranked [list [expr {abs([lindex $item 0] - $mean)}] {*}$item]
    }
  }
  if {[llength $ranked] == 0} {
    error "$clock reaches every register of the top on its falling edge"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 2 $ranked]] 0] offset arrival label pin
  set port_references($clock) [list $mean $arrival $label [llength $arrivals]]
  puts [format "%s port delays at %s, %.1f ps, against a mean of %.1f ps over %d registers of the top" \
          $clock $label $arrival $mean [llength $arrivals]]
  return [list -clock $clock -reference_pin $pin]
}

set sdc_copies [file rootname $figures_file].constraints
file mkdir $sdc_copies
set flat_sdcs {}
foreach sdc $::env(FLAT_SDC) {
  foreach source [glob -directory [file dirname $sdc] $::env(FLAT_TOP).*.sdc] {
    set stream [open $source]
    set text [read $stream]
    close $stream
    set count [regsub -all -- {-reference_pin \[get_pins } $text {-reference_pin [leaf_reference_pin } text]
    if {$count > 0} {
      puts "[file tail $source]: $count reference pins taken inside the blocks"
    }
    set count [regsub -all -- {\[at_mean_arrival } $text {[top_mean_arrival } text]
    if {$count > 0} {
      puts "[file tail $source]: $count mean arrivals taken over the top's own registers"
    }
    set stream [open [file join $sdc_copies [file tail $source]] w]
    puts -nonewline $stream $text
    close $stream
  }
  lappend flat_sdcs [file join $sdc_copies [file tail $sdc]]
}
foreach sdc $flat_sdcs {
  read_sdc $sdc
}
if {![array exists port_references]} {
  error "the constraints placed no port delay at a mean clock arrival"
}
set_propagated_clock [all_clocks]
read_parasitics

set figures [open $figures_file w]
proc figure {name value} {
  global figures mode corner
  puts $figures "$mode $corner $name $value"
}

# Worst and total negative slack over the endpoints that the selections
# reach, one path an endpoint, with the ends of the worst path. A check
# that finds no path at all writes no figure, and the judge fails it.
proc slack_figures {prefix delay selections} {
  set failing {}
  foreach selection $selections {
    foreach path [find_timing_paths -path_delay $delay {*}$selection \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
      set slack [get_property $path slack]
      set end [get_full_name [get_property $path endpoint]]
      if {![dict exists $failing $end] || $slack < [lindex [dict get $failing $end] 0]} {
        dict set failing $end [list $slack [get_full_name [get_property $path startpoint]] $end]
      }
    }
  }
  set total 0.0
  set worst {}
  dict for {end item} $failing {
    set total [expr {$total + [lindex $item 0]}]
    if {$worst eq "" || [lindex $item 0] < [lindex $worst 0]} {
      set worst $item
    }
  }
  if {$worst eq ""} {
    foreach selection $selections {
      foreach path [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path startpoint]] \
                       [get_full_name [get_property $path endpoint]]]
        }
      }
    }
  }
  if {$worst eq ""} {
    puts "no $delay path for ${prefix}figures"
    return
  }
  figure ${prefix}wns_ps [format %.1f [lindex $worst 0]]
  figure ${prefix}tns_ps [format %.1f $total]
  figure ${prefix}start_pin [lindex $worst 1]
  figure ${prefix}end_pin [lindex $worst 2]
}

# where the port delays were placed
foreach clock [lsort [array names port_references]] {
  lassign $port_references($clock) mean arrival pin count
  figure ${clock}_port_mean_ps [format %.1f $mean]
  figure ${clock}_port_reference_ps [format %.1f $arrival]
  figure ${clock}_port_reference_pin $pin
  figure ${clock}_port_registers $count
}

# slack between registers and memories, and on port paths
puts [format "all paths: setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
set sequential [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
set ports [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]]
foreach {check delay} {setup max hold min} {
  slack_figures ${check}_ $delay [list $sequential]
  slack_figures port_${check}_ $delay $ports
}

# Clock arrival at every flip-flop of each clock, less the edge that
# launches it, so that the tester's offsets in shift stay in the figures.
# A pin's arrival is the mean of its early and late arrival, as for the port
# budgets. A falling-edge register is moved onto the rising edge. Memories
# are counted apart, since their clock pins are no sinks of the tree.
foreach clock $::env(FLAT_CLOCKS) {
  set clock_object [get_clocks -quiet $clock]
  if {$clock_object eq ""} {
    figure ${clock}_registers 0
    continue
  }

  # the timer's own clock object answers in seconds
  set waveform [$clock_object waveform]
  set edge [expr {1e12 * [lindex $waveform 0]}]
  set fall_shift [expr {1e12 * ([lindex $waveform 1] - [lindex $waveform 0])}]

  set arrivals {}
  set unclocked 0
  set falling 0
  set memories 0
  foreach {active pins} [list rise [all_registers -edge_triggered -clock_pins -rise_clock $clock] \
                           fall [all_registers -edge_triggered -clock_pins -fall_clock $clock]] {
    foreach pin $pins {
      set instance [$pin instance]
      if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
        incr memories
        continue
      }
      set arrival [clock_pin_arrival $pin $active $fall_shift]
      if {$arrival eq ""} {
        incr unclocked
        continue
      }
      if {$active eq "fall"} {
        incr falling
      }
      lappend arrivals [list $arrival $pin]
    }
  }
  figure ${clock}_registers [llength $arrivals]
  figure ${clock}_unclocked $unclocked
  figure ${clock}_falling $falling
  figure ${clock}_memories $memories
  figure ${clock}_edge_ps [format %.1f $edge]
  figure ${clock}_period_ps [format %.1f [expr {1e12 * [$clock_object period]}]]
  if {[llength $arrivals] == 0} {
    continue
  }

  set sorted [lsort -real -index 0 $arrivals]
  set total 0.0
  foreach item $arrivals {
    set total [expr {$total + [lindex $item 0]}]
  }
  figure ${clock}_arrival_min_ps [format %.1f [lindex $sorted 0 0]]
  figure ${clock}_arrival_max_ps [format %.1f [lindex $sorted end 0]]
  figure ${clock}_arrival_mean_ps [format %.1f [expr {$total / [llength $arrivals]}]]
  figure ${clock}_earliest_pin [get_full_name [lindex $sorted 0 1]]
  figure ${clock}_latest_pin [get_full_name [lindex $sorted end 1]]

  # the clock paths to the earliest and latest registers, for the log
  foreach item [list [lindex $sorted 0] [lindex $sorted end]] {
    set pin [lindex $item 1]
    puts "$clock register clock pin [get_full_name $pin] at [format %.1f [lindex $item 0]] ps"
    report_arrival $pin
    set data_pins {}
    foreach other [get_pins -of_objects [$pin instance] -filter "direction == input"] {
      if {$other ne $pin} {
        lappend data_pins $other
      }
    }
    report_checks -path_delay max -to $data_pins -format full_clock_expanded -digits 1
  }
}
figure complete 1
close $figures

# worst paths over every group
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -digits 1
