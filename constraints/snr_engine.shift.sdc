# snr_engine in scan shift

# scan clocks
# The tester staggers the five groups by 2 ns, so that their shift edges do not
# load the shared grid at once.
create_clock -name scan_clk_top -period 10000 -waveform {0 5000} [get_ports scan_clk_top]
foreach slice {0 1 2 3} {
  set rise [expr {2000 * ($slice + 1)}]
  create_clock -name scan_clk_slice$slice -period 10000 -waveform [list $rise [expr {$rise + 5000}]] \
    [get_ports scan_clk_slice$slice]
}
set_clock_uncertainty -setup 300 [get_clocks scan_clk_*]
set_clock_uncertainty -hold 10 [get_clocks scan_clk_*]

# test controls
# test_mode selects the scan clocks at every root and scan_en holds every flop on
# its scan input for the whole of shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The fabric clock is held low in test. Synthesis builds the clock mux with a
# consensus term against glitches, and the slices' clk pins are seen through
# their timing view, so test_mode alone does not stop it.
set_case_analysis 0 [get_ports clk]

source [file join [file dirname [info script]] snr_engine.test.sdc]

# between groups
# No chain crosses a group, so in shift every path from one group to another ends
# at a functional D pin or clock gate enable that shift does not use. Their hold
# checks are released here and kept in capture.
foreach slice {0 1 2 3} {
  set_false_path -hold -from [get_clocks scan_clk_top] -to [get_clocks scan_clk_slice$slice]
  set_false_path -hold -from [get_clocks scan_clk_slice$slice] -to [get_clocks scan_clk_top]
}
