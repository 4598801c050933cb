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
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_parasitics

set figures [open $figures_file w]
proc figure {name value} {
  global figures mode corner
  puts $figures "$mode $corner $name $value"
}

# slack
figure setup_wns_ps [format %.1f [sta::worst_slack -max]]
figure setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
figure hold_wns_ps [format %.1f [sta::worst_slack -min]]
figure hold_tns_ps [format %.1f [sta::total_negative_slack -min]]

# Clock arrival at every flip-flop of each clock, less the edge that
# launches it, so that the tester's offsets in shift stay in the figures.
foreach clock $::env(FLAT_CLOCKS) {
  set clock_object [get_clocks -quiet $clock]
  if {$clock_object eq ""} {
    figure ${clock}_registers 0
    continue
  }
  # the timer's own clock object answers in seconds
  set edge [expr {1e12 * [lindex [$clock_object waveform] 0]}]
  set arrivals {}
  set unclocked 0
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr unclocked
      continue
    }
    lappend arrivals $arrival
  }
  figure ${clock}_registers [llength $arrivals]
  figure ${clock}_unclocked $unclocked
  figure ${clock}_edge_ps [format %.1f $edge]
  figure ${clock}_period_ps [format %.1f [expr {1e12 * [$clock_object period]}]]
  if {[llength $arrivals] == 0} {
    continue
  }
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  figure ${clock}_arrival_min_ps [format %.1f [lindex $sorted 0]]
  figure ${clock}_arrival_max_ps [format %.1f [lindex $sorted end]]
  figure ${clock}_arrival_mean_ps [format %.1f $mean]
}
figure complete 1
close $figures

# worst paths over every group
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -digits 1
