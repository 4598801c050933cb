source [file dirname [info script]]/common.tcl
load_routed_stage

set final [file dirname $stage_output]/final
save_stage
write_def $final.def
write_verilog $final.v

extract_routed_parasitics $final.spef

report_corner_summary final
report_clock_skew -digits 1 > $reports/final_clocks.txt
report_clock_latency -digits 1 >> $reports/final_clocks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area
