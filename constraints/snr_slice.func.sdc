# snr_slice in function

# fabric clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# test controls
# Both are low outside test, which selects clk at the root and closes the scan path.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan clock is held low outside test. Synthesis builds the clock mux with a
# consensus term against glitches, so test_mode alone does not keep scan_clk out
# of the tree.
set_case_analysis 0 [get_ports scan_clk]

source [file join [file dirname [info script]] snr_slice.common.sdc]

# boundary with the top
# Every functional port is registered on both sides. Of the 1210 ps left after
# uncertainty, the top's side holds its clock-to-output and up to about 130 um of
# channel and M7 wire to a lower slice, so each side gets about half.
set fabric [at_mean_arrival clk]
set_input_delay {*}$fabric -max 600 $functional_inputs
set_input_delay {*}$fabric -min 0 $functional_inputs
set_output_delay {*}$fabric -max 600 $functional_outputs
set_output_delay {*}$fabric -min 0 $functional_outputs

# scan pins
# The chains shift only in test mode, but their end pins still reach the first
# and last flop of each chain. They are timed like test pins, at 40% of the
# period, so that no port is cut.
set_input_delay {*}$fabric -max 500 [get_ports scan_in*]
set_input_delay {*}$fabric -min 0 [get_ports scan_in*]
set_output_delay {*}$fabric -max 500 [get_ports scan_out*]
set_output_delay {*}$fabric -min 0 [get_ports scan_out*]

# reset
# rst_n is asserted asynchronously and released through the slice's own reset
# synchronizer. Bound it to one fabric period and drop its hold check, since the
# synchronizer takes its release in any cycle.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
