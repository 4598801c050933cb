# Shared by every mode of snr_engine, read after the mode's clocks and case analysis

source /opt/signoff/sdc.tcl

# TAP clock
create_clock -name tck -period 40000 [get_ports jtag_tck]
set_clock_uncertainty -setup 300 [get_clocks tck]
set_clock_uncertainty -hold 10 [get_clocks tck]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays carry 10% each way.
foreach sram {fakeregfile_128x64 fakeram7_64x28 fakeram7_256x34} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# TAP pins
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 16000 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tap -min 0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tap -max 16000 [get_ports jtag_tdo]
set_output_delay {*}$tap -min 0 [get_ports jtag_tdo]

# TAP reset
# jtag_trst_n is asserted at any time and released while TMS is high, which keeps
# the controller in Test-Logic-Reset. Bound it like the other TAP pins, without a
# hold check, since no TCK edge has to see its release in a given cycle.
set_max_delay 16000 -ignore_clock_latency -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]
