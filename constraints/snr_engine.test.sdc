# Shared by shift and capture of snr_engine, read after their clocks and case analysis

source [file join [file dirname [info script]] snr_engine.common.sdc]

# functional pins
# The tester drives and strobes every pin on the scan period, so the functional
# pins take the test pins' 40% against the top's scan clock.
set top_group [at_mean_arrival scan_clk_top]
set functional {contrib_* partial_* nack_* ahb_*}
set functional_inputs [get_ports -filter "direction == input" $functional]
set functional_outputs [get_ports -filter "direction == output" $functional]
set_input_delay {*}$top_group -max 4000 $functional_inputs
set_input_delay {*}$top_group -min 0 $functional_inputs
set_output_delay {*}$top_group -max 4000 $functional_outputs
set_output_delay {*}$top_group -min 0 $functional_outputs

# scan chains, eight to each group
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
  set_input_delay {*}$group -max 4000 $chain_inputs
  set_input_delay {*}$group -min 0 $chain_inputs
  set_output_delay {*}$group -max 4000 $chain_outputs
  set_output_delay {*}$group -min 0 $chain_outputs
}

# reset
# In test mode rst_n bypasses the reset synchronizers and reaches the flops of all
# five groups. The tester moves it only between capture pulses, so it is bounded
# to 40% of the scan period like a test pin, without a hold check.
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Through the bypass rst_n also forces the ready and valid outputs, with no
# register between. The tester drives it like a test input at 40% of the
# period and strobes the outputs 40% before the next edge, which leaves 2 ns
# from pin to pin. The bound above stops at 4 ns and then lost the whole output
# delay, so the paths to the outputs get the 4 ns of the input plus those 2 ns.
set_max_delay 6000 -ignore_clock_latency -from [get_ports rst_n] -to [all_outputs]

# TAP and the top's group
# The fabric side of the snr_sync stages runs on scan_clk_top in test mode. They
# keep the bound of function, and the hold checks are dropped as there.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks scan_clk_top]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks scan_clk_top] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks scan_clk_top]
set_false_path -hold -from [get_clocks scan_clk_top] -to [get_clocks tck]
