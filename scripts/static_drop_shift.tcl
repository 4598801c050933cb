# Static drop of one level in scan shift, with every clock gate open

set level $::env(DROP_LEVEL)
set work $::env(DROP_WORK)
set corner $::env(DROP_CORNER)
set library_dir $::env(DROP_LIBRARY_DIR)
file mkdir $work

# activity source
# A simulated level without its activity file fails here, before any other
# activity could stand in for it.
set source $::env(DROP_ACTIVITY)
if {$source ni {simulated bound}} {
  error "unknown activity source $source"
}
if {$source eq "simulated"} {
  set saif $::env(DROP_SAIF)
  if {![file isfile $saif]} {
    puts "FAIL $level simulated: no activity file $saif"
    exit 1
  }
  if {[file size $saif] == 0} {
    puts "FAIL $level simulated: empty activity file $saif"
    exit 1
  }
}

# views and database
foreach vt {LVT RVT SLVT} {
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach view $::env(DROP_MACRO_LIBS) {
  read_liberty $view
}
read_db $::env(DROP_DATABASE)

# Without parasitics, as on a placed or globally routed database while the
# grid is still being judged, the wires are estimated from placement.
if {$::env(DROP_SPEF) ne ""} {
  read_spef $::env(DROP_SPEF)
} else {
  source $::env(DROP_PLATFORM)/setRC.tcl
  estimate_parasitics -placement
}

# The SDC is read without the clock tree flag, so its port delays stay on
# the ideal clock. Port timing plays no part in power, and the mean arrival
# would cost a report for every register.
read_sdc $::env(DROP_SDC)

# wire and via resistance for the grid
source $::env(DROP_PLATFORM)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# shift activity
# The bound gives every register output and input a change on every shift
# cycle. The power engine does not take case analysis as a constant, so the
# test controls and the fabric clock get their held values under both
# sources, and the resets stay released.
set shift_clock $::env(DROP_SHIFT_CLOCK)
if {$source eq "simulated"} {
  read_saif -scope $::env(DROP_SAIF_SCOPE) $saif
} else {
  set bound $::env(DROP_BOUND_ACTIVITY)
  set_power_activity -input -activity $bound -duty 0.5 -clock $shift_clock
  set_power_activity -pins [all_registers -edge_triggered -output_pins] -activity $bound -duty 0.5 -clock $shift_clock
}
foreach {port value} $::env(DROP_HELD_INPUTS) {
  set_power_activity -input_ports [get_ports $port] -activity 0 -duty $value
}

# Every register output of the level's own cells must take its activity from
# the file. The mean tells how busy the simulated chains were.
set block_cell ""
if {[info exists ::env(DROP_BLOCK_CELL)]} {
  set block_cell $::env(DROP_BLOCK_CELL)
}
set shift_period [sta::time_ui_sta [get_property [get_clocks $shift_clock] period]]
set register_outputs 0
set unannotated 0
set transitions 0.0
foreach pin [all_registers -edge_triggered -output_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell ref_name] eq $block_cell} {
    continue
  }
  set activity [get_property $pin activity]
  incr register_outputs
  if {[lindex $activity 2] ne "saif"} {
    incr unannotated
  }
  set transitions [expr {$transitions + [lindex $activity 0] * $shift_period}]
}
if {$register_outputs == 0} {
  error "no register outputs in $level"
}
set mean_activity [expr {$transitions / $register_outputs}]
puts [format "NOTE %s %s: %d register outputs, %.3f transitions per shift cycle on average" \
  $level $source $register_outputs $mean_activity]
if {$source eq "simulated" && $unannotated > 0} {
  puts "FAIL $level simulated: $unannotated of $register_outputs register outputs without activity from $saif"
  exit 1
}

# Every clock gate of the shift clock is open, since scan_en drives its test
# enable. The power engine reads a gate's output as gated by its enable even
# so, so each such gate's output gets the full clock. Gates on another clock
# (the TAP's, on TCK) keep their enables.
proc full_clock {clock} {
  return [expr {2.0 / [sta::time_ui_sta [get_property [get_clocks $clock] period]]}]
}
set shift_density [full_clock $shift_clock]
set gates [get_cells -hierarchical -filter "ref_name =~ $::env(DROP_CLOCK_GATES)"]
set open_gates {}
set other_gates {}
foreach gate $gates {
  set test_enable [get_pins -of_objects $gate -filter "lib_pin_name == $::env(DROP_GATE_TEST_PIN)"]
  if {[llength $test_enable] == 1 && [lindex [get_property $test_enable activity] 1] == 1.0} {
    lappend open_gates $gate
  } else {
    lappend other_gates $gate
  }
}
if {[llength $open_gates]} {
  set_power_activity -pins [get_pins -of_objects $open_gates -filter "direction == output"] \
    -activity 2 -duty 0.5 -clock $shift_clock
}

# A gate that the shift clock reaches at full rate, with its test enable not
# held high, would stop its registers in shift.
set closed_gates 0
foreach gate $other_gates {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[sta::is_clock $pin] && [lindex [get_property $pin activity] 0] >= 0.99 * $shift_density} {
      incr closed_gates
      break
    }
  }
}

# Register clock pins that still see less than the full shift clock point to
# a gate or a clock path that the settings above miss. Registers that only
# another clock reaches are left out, and so are the hardened blocks, whose
# own run counts their registers.
set other_clock_pins {}
foreach clock [all_clocks] {
  if {[get_name $clock] ne $shift_clock} {
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
      dict set other_clock_pins [get_full_name $pin] 1
    }
  }
}
foreach pin [all_registers -edge_triggered -clock_pins -clock $shift_clock] {
  dict unset other_clock_pins [get_full_name $pin]
}
# Spare flip-flops (spare_cNN_flop_N) have their clocks tied low by design
# (plan, section "Spare cells"): they are counted apart, and one whose clock
# pin toggles at all counts as a register below the full clock, since it
# would no longer be tied. A spare that a change has put to use
# (DROP_USED_SPARES) is counted as a register.
set used_spares [split [string trim $::env(DROP_USED_SPARES)]]
set slow_clocks 0
set spare_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] ref_name] eq $block_cell || [dict exists $other_clock_pins [get_full_name $pin]]} {
    continue
  }
  set activity [lindex [get_property $pin activity] 0]
  set name [get_full_name [$pin instance]]
  if {[regexp {^spare_c\d+_flop_\d+$} $name] && $name ni $used_spares} {
    incr spare_flops
    if {$activity > 0} {
      incr slow_clocks
    }
    continue
  }
  if {$activity < 0.99 * $shift_density} {
    incr slow_clocks
  }
}

# Power by instance
# Every SRAM is clocked in shift through its level's open gate, and its
# enables come from scan flip-flops, so it counts as accessed. A hardened
# block takes the power of its own shift run.
set sram_watts [expr {$::env(DROP_SRAM_MW) * 1e-3}]
set scene [sta::cmd_scene]
set shift_watts [lindex [sta::design_power $scene] 3]
set sram_count 0
foreach inst [get_cells -hierarchical -filter "is_memory == true"] {
  set shift_watts [expr {$shift_watts - [lindex [sta::instance_power $inst $scene] 3] + $sram_watts}]
  set_pdnsim_inst_power -inst [get_full_name $inst] -power $sram_watts
  incr sram_count
}

set blocks {}
set block_watts 0.0
if {$block_cell ne ""} {
  set stream [open $::env(DROP_BLOCK_POWER)]
  set block_watts [lindex [read $stream] 1]
  close $stream
  foreach inst [get_cells -hierarchical -filter "ref_name == $block_cell"] {
    set shift_watts [expr {$shift_watts - [lindex [sta::instance_power $inst $scene] 3] + $block_watts}]
    set_pdnsim_inst_power -inst [get_full_name $inst] -power $block_watts
    lappend blocks [get_full_name $inst]
  }
  if {![llength $blocks]} {
    error "no instance of $block_cell"
  }
}

set summary [open $work/$level.power w]
puts $summary [format "shift_power_w %.6e" $shift_watts]
puts $summary "activity $source"
puts $summary [format "register_outputs %d at %.4f transitions per cycle" $register_outputs $mean_activity]
puts $summary "srams $sram_count"
puts $summary [format "blocks %d at %.6e W" [llength $blocks] $block_watts]
puts $summary "clock_gates [llength $gates], [llength $open_gates] held open, $closed_gates on the shift clock not held open"
puts $summary "register_clock_pins_below_full_clock $slow_clocks"
close $summary

# sources
# A block is fed at its own pins. A level with a bump table is fed at each
# bump's points on its own rail's M9 straps.
set supply $::env(DROP_SUPPLY)
proc source_options {net} {
  global work supply
  if {![info exists ::env(DROP_BUMPS)]} {
    return {}
  }
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set file $work/$net.vsrc
  set output [open $file w]
  set input [open $::env(DROP_BUMPS)]
  set points 0
  while {[gets $input line] >= 0} {
    if {[string match "#*" $line] || [lindex $line 0] ne $net} {
      continue
    }
    foreach {x y} [lrange $line 3 end] {
      puts $output [format "%.3f, %.3f, %.3f, %.3f" $x $y $::env(DROP_FEED_SIZE) $volts]
      incr points
    }
  }
  close $input
  close $output
  if {$points == 0} {
    error "no feed points for $net in $::env(DROP_BUMPS)"
  }
  return [list -vsrc $file]
}

# drop per rail
# Every pin on the rail counts, the blocks' supply pins too. The worst of
# those is also printed, as the share of the path that ends at a block.
set share_pct $::env(DROP_SHARE_PCT)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set failed [expr {$slow_clocks > 0 || $closed_gates > 0}]
set results [open $work/$level.drop w]
proc report_line {line} {
  global results
  puts $results $line
  puts $line
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net {*}[source_options $net] -voltage_file $work/$net.voltage.csv

  set stream [open $work/$net.voltage.csv]
  gets $stream
  set worst -1
  set block_worst -1
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set place [format "%s/%s (%s, %s)" {*}[lrange $fields 0 1] {*}[lrange $fields 3 4]]
    }
    if {[lindex $fields 0] in $blocks && $drop > $block_worst} {
      set block_worst $drop
    }
  }
  close $stream
  if {$worst < 0} {
    error "no pin voltages for $net in $work/$net.voltage.csv"
  }

  set percent [expr {100.0 * $worst / $supply}]
  set verdict [expr {$percent <= $share_pct ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    set failed 1
  }
  report_line [format "%s %s %s (%s): worst drop %.2f mV, %.3f%% of %.2f V, share %.2f%%, %.2f mW in shift, at %s" \
    $verdict $level $net $source [expr {1e3 * $worst}] $percent $supply $share_pct [expr {1e3 * $shift_watts}] $place]
  if {$block_worst >= 0} {
    report_line [format "NOTE %s %s (%s): worst drop at the %s pins %.2f mV, %.3f%%" \
      $level $net $source $block_cell [expr {1e3 * $block_worst}] [expr {100.0 * $block_worst / $supply}]]
  }
}
report_line "NOTE $level $source: $spare_flops spare flip-flops with their clocks tied low, left out of the clock count"
if {$slow_clocks > 0} {
  report_line "FAIL $level $source: $slow_clocks register clock pins below the full clock"
}
if {$closed_gates > 0} {
  report_line "FAIL $level $source: $closed_gates clock gates on $shift_clock without their test enable held high"
}
close $results
exit $failed
