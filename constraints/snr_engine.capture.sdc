# snr_engine in scan capture

# scan clocks
# The five groups pulse together in capture.
create_clock -name scan_clk_top -period 10000 -waveform {0 5000} [get_ports scan_clk_top]
foreach slice {0 1 2 3} {
  create_clock -name scan_clk_slice$slice -period 10000 -waveform {0 5000} [get_ports scan_clk_slice$slice]
}
set_clock_uncertainty -setup 300 [get_clocks scan_clk_*]
set_clock_uncertainty -hold 10 [get_clocks scan_clk_*]

# test controls
# test_mode selects the scan clocks at every root. scan_en is left free and timed.
set_case_analysis 1 [get_ports test_mode]

# The fabric clock is held low in test. Synthesis builds the clock mux with a
# consensus term against glitches, and the slices' clk pins are seen through
# their timing view, so test_mode alone does not stop it.
set_case_analysis 0 [get_ports clk]

source [file join [file dirname [info script]] snr_engine.test.sdc]

# scan enable
set_input_delay {*}$top_group -max 4000 [get_ports scan_en]
set_input_delay {*}$top_group -min 0 [get_ports scan_en]
