# Parasitics of a routed DEF, for the flow's ECO and final stages

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, so the extraction would
# take every via as a short. The cuts take the kit's via values from its wire
# settings, which give them in kilohms. V9 carries no signal.
set settings [open $platform/setRC.tcl]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $settings

# ASAP7 has one set of rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
