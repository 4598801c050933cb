# snr_slice for its LEF and timing views

# Both clocks are defined and test_mode and scan_en are left free, so that
# the views carry the scan clock's arcs for the top's shift and capture
# modes as well as the fabric clock's. The two share the root through the
# test clock mux and never run together.
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_groups -logically_exclusive -group [get_clocks clk] -group [get_clocks scan_clk]

# variation, as in every mode
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach sram {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram]
}

# No driving cell: the model would count its delay into every arc from the
# clock port, and the top drives these pins with its own tree.
set_load 4.0 [all_outputs]

# reset, as in function
set_false_path -hold -from [get_ports rst_n]
