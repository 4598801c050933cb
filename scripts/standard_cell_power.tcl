# Power of the routed top with its slices linked in, under one activity file

set corner $::env(POWER_CORNER)
set library_dir $::env(POWER_LIBRARY_DIR)

foreach vt {LVT RVT SLVT} {
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach view $::env(POWER_MACRO_LIBS) {
  read_liberty $view
}
foreach netlist $::env(POWER_BLOCK_NETLISTS) {
  read_verilog $netlist
}
read_verilog $::env(POWER_TOP_NETLIST)
link_design $::env(POWER_TOP)

proc read_parasitics {} {
  read_spef $::env(POWER_TOP_SPEF)
  foreach {instance spef} $::env(POWER_BLOCK_SPEFS) {
    read_spef -path $instance $spef
  }
}

read_parasitics
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_parasitics

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 6 > $::env(POWER_REPORT)
