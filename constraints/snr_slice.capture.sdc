# snr_slice in scan capture

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# test controls
# test_mode selects scan_clk at the root. scan_en is left free and timed.
set_case_analysis 1 [get_ports test_mode]

# The fabric clock is held low in test. Synthesis builds the clock mux with a
# consensus term against glitches, so test_mode alone does not keep clk out of
# the tree.
set_case_analysis 0 [get_ports clk]

source [file join [file dirname [info script]] snr_slice.test.sdc]

# scan enable
set_input_delay {*}$group -max 4000 [get_ports scan_en]
set_input_delay {*}$group -min 0 [get_ports scan_en]
