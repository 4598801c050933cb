source [file dirname [info script]]/common.tcl
load_routed_stage

# The database and DEF go out before extraction, which drops the router's
# patches from the session.
set final [file dirname $stage_output]/final
save_stage
write_def $final.def
write_verilog $final.v

# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef

report_corner_summary final
report_clock_skew -digits 1 > $reports/final_clocks.txt
report_clock_latency -digits 1 >> $reports/final_clocks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area
