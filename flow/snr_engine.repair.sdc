# snr_engine for the repairs after the clock tree, function and test at once

# clocks
# clk and the scan clocks share the roots through the test clock muxes and
# never run together. The scan clocks pulse together, as in capture, where
# the hold checks between the five groups are kept.
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set scan_clocks {scan_clk_top scan_clk_slice0 scan_clk_slice1 scan_clk_slice2 scan_clk_slice3}
foreach clock $scan_clocks {
  create_clock -name $clock -period 10000 -waveform {0 5000} [get_ports $clock]
}
set_clock_uncertainty -setup 300 [get_clocks scan_clk_*]
set_clock_uncertainty -hold 10 [get_clocks scan_clk_*]
set_clock_groups -logically_exclusive -group [get_clocks clk] -group [get_clocks scan_clk_*]

# test controls
# test_mode and scan_en are left free, so that the shift paths into SI and
# the capture paths from scan_en get their hold repaired too. Sign-off's
# modes hold them by case analysis.

source [file join [file dirname [info script]] .. constraints snr_engine.common.sdc]

# function, as in the function constraints, with setup margins for the
# crosstalk bound
# A port's budget counts from the clock's mean arrival at the registers, and
# the register at the other end of the path has a clock of its own; the two
# share no path that timing can take back. Under the crosstalk bound (plan,
# section "Crosstalk") the one arrival takes every coupling capacitance
# doubled and the other none, which on the top of release 1.4 moved them
# about 60 ps apart at the slow corner, with the data's own coupling on top:
# the partial outputs missed setup by up to 68.0 ps, partial_ready by 51.4
# and the AHB inputs by 5.7, while the same paths met sign-off's constraints
# by 39 ps and more (record of the second crosstalk bound). The repairs
# therefore take those setup budgets tighter by the miss and 10 ps more.
# Holds under the bound are brought up to a floor in the ECO stage.
# Sign-off's constraints stay as they are.
set fabric [at_mean_arrival clk]
set contribution_inputs [get_ports -filter "direction == input" contrib_*]
set_input_delay {*}$fabric -max 500 $contribution_inputs
set_input_delay {*}$fabric -min 0 $contribution_inputs
set_output_delay {*}$fabric -max 500 [get_ports contrib_ready]
set_output_delay {*}$fabric -min 0 [get_ports contrib_ready]
set partial_outputs [get_ports -filter "direction == output" partial_*]
set_output_delay {*}$fabric -max 638 $partial_outputs
set_output_delay {*}$fabric -min 0 $partial_outputs
set_input_delay {*}$fabric -max 622 [get_ports partial_ready]
set_input_delay {*}$fabric -min 0 [get_ports partial_ready]
set nack_outputs [get_ports -filter "direction == output" nack_*]
set_output_delay {*}$fabric -max 680 $nack_outputs
set_output_delay {*}$fabric -min 0 $nack_outputs
set_input_delay {*}$fabric -max 680 [get_ports nack_ready]
set_input_delay {*}$fabric -min 0 [get_ports nack_ready]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 641 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 625 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs
set_input_delay {*}$fabric -max 500 [get_ports scan_in*]
set_input_delay {*}$fabric -min 0 [get_ports scan_in*]
set_output_delay {*}$fabric -max 500 [get_ports scan_out*]
set_output_delay {*}$fabric -min 0 [get_ports scan_out*]

# scan chains, eight to each group, as in shift and capture
# A slice group's registers lie inside the slice, where the mean arrival
# cannot see them, and its chains then counted from the port's edge, some
# 440 ps ahead of the registers behind the trunk and the slice's own tree.
# They count from the slice's scan clock pin, the nearest point to them that
# the top can time.
foreach {clock first} {scan_clk_top 0 scan_clk_slice0 8 scan_clk_slice1 16 scan_clk_slice2 24 scan_clk_slice3 32} {
  set group [at_mean_arrival $clock]
  if {[string match scan_clk_slice* $clock]} {
    set group [list -clock $clock -reference_pin [get_pins u_slice[string index $clock end]/scan_clk]]
  }
  set chain_inputs {}
  set chain_outputs {}
  for {set chain $first} {$chain < $first + 8} {incr chain} {
    lappend chain_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend chain_outputs {*}[get_ports "scan_out\[$chain\]"]
  }
  set_input_delay {*}$group -max 4000 -add_delay $chain_inputs
  set_input_delay {*}$group -min 0 -add_delay $chain_inputs
  set_output_delay {*}$group -max 4000 -add_delay $chain_outputs
  set_output_delay {*}$group -min 0 -add_delay $chain_outputs
}
set top_group [at_mean_arrival scan_clk_top]
set_input_delay {*}$top_group -max 4000 [get_ports scan_en]
set_input_delay {*}$top_group -min 0 [get_ports scan_en]

# functional inputs in test, as in shift and capture: the tester drives them
# at 40% of the scan period against the top's scan clock. Their hold in test
# counts from a register behind the scan clock's trunk, and under the
# crosstalk bound it read up to 42 ps worse than in function, which the ECO
# stage's hold repair under the bound must see. The outputs keep their
# functional budgets alone, since the reset's bound of one fabric period
# would otherwise meet the test's output budget.
set test_inputs [get_ports -filter "direction == input" {contrib_* partial_* nack_* ahb_*}]
set_input_delay {*}$top_group -max 4000 -add_delay $test_inputs
set_input_delay {*}$top_group -min 0 -add_delay $test_inputs

# reset
# Bound to one fabric period without a hold check, as in function.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# TAP and fabric
# The synchronizers' fabric side runs on clk in function and on scan_clk_top
# in test. Both keep the bound of function without hold checks.
foreach clock {clk scan_clk_top} {
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks $clock]
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks tck]
  set_false_path -hold -from [get_clocks tck] -to [get_clocks $clock]
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks tck]
}
