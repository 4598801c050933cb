# snr_engine in function

# fabric clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# test controls
# Both are tied low on the board outside test, which selects clk at every clock
# root and closes the scan path.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan clocks are held low outside test. Synthesis builds the clock mux with
# a consensus term against glitches, and the slices' scan clock pins are seen
# through their timing view, so test_mode alone does not stop them.
set_case_analysis 0 [get_ports scan_clk_*]

source [file join [file dirname [info script]] snr_engine.common.sdc]

# contribution in
set fabric [at_mean_arrival clk]
set contribution_inputs [get_ports -filter "direction == input" contrib_*]
set_input_delay {*}$fabric -max 500 $contribution_inputs
set_input_delay {*}$fabric -min 0 $contribution_inputs
set_output_delay {*}$fabric -max 500 [get_ports contrib_ready]
set_output_delay {*}$fabric -min 0 [get_ports contrib_ready]

# partial out
set partial_outputs [get_ports -filter "direction == output" partial_*]
set_output_delay {*}$fabric -max 560 $partial_outputs
set_output_delay {*}$fabric -min 0 $partial_outputs
set_input_delay {*}$fabric -max 560 [get_ports partial_ready]
set_input_delay {*}$fabric -min 0 [get_ports partial_ready]

# NACK out
set nack_outputs [get_ports -filter "direction == output" nack_*]
set_output_delay {*}$fabric -max 680 $nack_outputs
set_output_delay {*}$fabric -min 0 $nack_outputs
set_input_delay {*}$fabric -max 680 [get_ports nack_ready]
set_input_delay {*}$fabric -min 0 [get_ports nack_ready]

# AHB-Lite slave
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 625 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 625 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan pins
# The chains shift only in test mode, but their end pins still reach the first
# and last flop of each chain. They are timed like test pins, at 40% of the
# period, so that no port is cut.
set_input_delay {*}$fabric -max 500 [get_ports scan_in*]
set_input_delay {*}$fabric -min 0 [get_ports scan_in*]
set_output_delay {*}$fabric -max 500 [get_ports scan_out*]
set_output_delay {*}$fabric -min 0 [get_ports scan_out*]

# reset
# rst_n is asserted asynchronously and released through each level's reset
# synchronizer. Bound it to one fabric period and drop its hold check, since the
# synchronizer takes its release in any cycle.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# TAP and fabric
# tck and clk are asynchronous and meet only in snr_sync stages, with the MBIST
# status held until its synchronized done. Bound both ways to one fabric period
# to keep the skew between bits small, and drop the hold checks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
