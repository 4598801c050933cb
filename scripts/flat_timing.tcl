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

proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
    read_spef -path $instance $spef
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
    set stream [open [file join $sdc_copies [file tail $source]] w]
    puts -nonewline $stream $text
    close $stream
  }
  lappend flat_sdcs [file join $sdc_copies [file tail $sdc]]
}
foreach sdc $flat_sdcs {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_parasitics

set figures [open $figures_file w]
proc figure {name value} {
  global figures mode corner
  puts $figures "$mode $corner $name $value"
}

# slack between registers and memories
# Port delays count from the mean clock arrival, which here takes in every
# register of the slices too, so the ports' paths are judged against another
# edge than in sign-off, where each slice is a macro. Sign-off judges them,
# and here they are only reported.
puts [format "all paths: setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
set sequential_starts [all_registers -clock_pins]
set sequential_ends [all_registers -data_pins]
foreach {check delay} {setup max hold min} {
  set worst 1e9
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -from $sequential_starts -to $sequential_ends \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  if {$worst == 1e9} {
    foreach path [find_timing_paths -path_delay $delay -from $sequential_starts -to $sequential_ends \
                    -group_path_count 1 -sort_by_slack] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  figure ${check}_wns_ps [format %.1f $worst]
  figure ${check}_tns_ps [format %.1f $total]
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
      set early [get_property $pin arrival_min_$active]
      set late [get_property $pin arrival_max_$active]
      if {![string is double -strict $early] || ![string is double -strict $late]
          || abs($early) > 1e6 || abs($late) > 1e6} {
        incr unclocked
        continue
      }
      set arrival [expr {($early + $late) / 2.0}]
      if {$active eq "fall"} {
        set arrival [expr {$arrival - $fall_shift}]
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
