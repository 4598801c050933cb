# Shared by every mode of snr_slice, read after the mode's clocks and case analysis

source /opt/signoff/sdc.tcl

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays carry 10% each way.
foreach sram {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# boundary with the top
set functional_inputs [get_ports -filter "direction == input" {in_* tick cfg_* req_* ans_* out_* bist_* clk_enable}]
set functional_outputs [get_ports -filter "direction == output" {in_* req_* accept_* out_* event_* occupied busy bist_*}]
