# snr_engine for its LEF and timing views

# clocks
# Every clock is defined and test_mode and scan_en are left free, so that the
# views carry the arcs of function, of both scan modes and of the TAP. clk and
# the scan clocks share the roots through the test clock muxes and never run
# together. TCK is asynchronous to all of them.
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name scan_clk_top -period 10000 [get_ports scan_clk_top]
foreach slice {0 1 2 3} {
  create_clock -name scan_clk_slice$slice -period 10000 [get_ports scan_clk_slice$slice]
}
create_clock -name tck -period 40000 [get_ports jtag_tck]
set_clock_groups -logically_exclusive -group [get_clocks clk] -group [get_clocks scan_clk_*]
set_clock_groups -asynchronous -group [get_clocks tck] -group [get_clocks {clk scan_clk_*}]

# variation, as in every mode
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach sram {fakeregfile_128x64 fakeram7_64x28 fakeram7_256x34} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram]
}

# No driving cell: the model would count its delay into every arc from a
# clock port, and the integrator drives these pins with its own tree.
set_load 4.0 [all_outputs]

# resets, as in function
set_false_path -hold -from [get_ports rst_n]
set_false_path -hold -from [get_ports jtag_trst_n]
