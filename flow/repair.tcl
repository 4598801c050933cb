source [file dirname [info script]]/common.tcl
load_stage

set_routing_layers -signal $signal_layers -clock $clock_layers
level_before_repair
estimate_parasitics -placement

# A buffer on every switching port, as the electrical check wants, and
# fan-out trees for the scan enable and the wide broadcast nets.
if {$output_port_buffer eq ""} {
  buffer_ports
} else {
  buffer_ports -inputs
  buffer_ports -outputs -buffer_cell $output_port_buffer
  foreach port [[block] getBTerms] {
    if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $output_port_buffer} {
        set_dont_touch [get_cells [[$iterm getInst] getName]]
      }
    }
  }
}

# Inputs whose capture registers the tree clocks well after the mean get a
# hold cell as their port buffer, held through the repairs, in place of a
# buffer and a hold cell behind it.
foreach {pattern cell} $input_port_delay_cells {
  set master [[ord::get_db] findMaster $cell]
  set swapped 0
  foreach port [get_ports $pattern] {
    set net [[[block] findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        $inst swapMaster $master
        set_dont_touch [get_cells [$inst getName]]
        incr swapped
      }
    }
  }
  puts "port buffers of $pattern made $cell: $swapped"
}

# buffer_ports leaves out ports under case analysis, and function holds
# scan_en at 0. Its port buffer goes in by hand and is kept through the
# repairs; repair_design builds the tree behind it.
set scan_enable [[[block] findBTerm $scan_enable_port] getNet]
set scan_enable_buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$scan_enable getName] \
  -buffer_name scan_enable_port -net_name scan_enable_tree]
set_dont_touch $scan_enable_buffer

set_max_fanout $max_fanout [current_design]
repair_design -max_wire_length $max_wire_length

repair_timing -setup
level_after_repairs
report_timing_summary repair
save_stage
