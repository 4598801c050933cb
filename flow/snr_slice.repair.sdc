# snr_slice for the repairs after the clock tree, function and test at once

# clocks
# Both reach the tree through the test clock mux and never run together.
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_groups -logically_exclusive -group [get_clocks clk] -group [get_clocks scan_clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# test controls
# test_mode and scan_en are left free, so that the shift paths into SI and
# the capture paths from scan_en get their hold repaired too. Sign-off's
# modes hold them by case analysis.

source [file join [file dirname [info script]] .. constraints snr_slice.common.sdc]

# function, as in the function constraints
set fabric [at_mean_arrival clk]
set_input_delay {*}$fabric -max 600 $functional_inputs
# The register that the repairs count from is picked on placement's wire
# estimate and at two corners, and on the routed slice of signoff-slice-12
# it was clocked 2.3 ps after the one that sign-off picks at the fast
# corner. The input ports' hold is therefore repaired as if their data came
# 3 ps early. Sign-off keeps 0.
set_input_delay {*}$fabric -min -3 $functional_inputs
set_output_delay {*}$fabric -max 600 $functional_outputs
set_output_delay {*}$fabric -min 0 $functional_outputs
set_input_delay {*}$fabric -max 500 [get_ports scan_in*]
set_input_delay {*}$fabric -min 0 [get_ports scan_in*]
set_output_delay {*}$fabric -max 500 [get_ports scan_out*]
set_output_delay {*}$fabric -min 0 [get_ports scan_out*]

# test pins, as in shift and capture
set group [at_mean_arrival scan_clk]
set_input_delay {*}$group -max 4000 -add_delay [get_ports scan_in*]
set_input_delay {*}$group -min 0 -add_delay [get_ports scan_in*]
set_output_delay {*}$group -max 4000 -add_delay [get_ports scan_out*]
set_output_delay {*}$group -min 0 -add_delay [get_ports scan_out*]
set_input_delay {*}$group -max 4000 [get_ports scan_en]
set_input_delay {*}$group -min 0 [get_ports scan_en]

# reset
# Bound to one fabric period without a hold check, as in function.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
