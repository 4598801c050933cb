# snr_slice in scan shift

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# test controls
# test_mode selects scan_clk at the root and scan_en holds every flop on its scan
# input for the whole of shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The fabric clock is held low in test. Synthesis builds the clock mux with a
# consensus term against glitches, so test_mode alone does not keep clk out of
# the tree.
set_case_analysis 0 [get_ports clk]

source [file join [file dirname [info script]] snr_slice.test.sdc]
