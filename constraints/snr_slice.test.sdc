# Shared by shift and capture of snr_slice, read after their clock and case analysis

source [file join [file dirname [info script]] snr_slice.common.sdc]

# boundary with the top
# The top's side of each port is on the scan clock too in test mode. The tester
# strobes every pin on the scan period, so all ports take the test pins' 40%.
set group [at_mean_arrival scan_clk]
set_input_delay {*}$group -max 4000 $functional_inputs
set_input_delay {*}$group -min 0 $functional_inputs
set_output_delay {*}$group -max 4000 $functional_outputs
set_output_delay {*}$group -min 0 $functional_outputs

# scan chains
set_input_delay {*}$group -max 4000 [get_ports scan_in*]
set_input_delay {*}$group -min 0 [get_ports scan_in*]
set_output_delay {*}$group -max 4000 [get_ports scan_out*]
set_output_delay {*}$group -min 0 [get_ports scan_out*]

# reset
# In test mode rst_n bypasses the reset synchronizer and reaches every flop. The
# tester moves it only between capture pulses, so it is bounded to 40% of the
# scan period like a test pin, without a hold check.
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
