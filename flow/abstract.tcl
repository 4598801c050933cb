source [file dirname [info script]]/common.tcl
load_stage

# Early views of the placed slice for the top, one corner a session, since
# a session with several corners writes the slow clock-to-output into every
# view. The abstract blocks every layer that the slice uses, so the top
# routes over it on M7 only.
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
file mkdir [file dirname $stage_output]
if {[string match *.lef $stage_output]} {
  write_abstract_lef -bloat_occupied_layers $stage_output
  set timing_model [file rootname $stage_output].lib
} else {
  set timing_model $stage_output
}
write_timing_model -library_name $level $timing_model
