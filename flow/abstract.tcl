source [file dirname [info script]]/common.tcl

# Views of the routed slice for the top, one corner a session: a session
# with several corners writes the slow clock-to-output into every view,
# which hides hold misses at the top. The abstract blocks every layer that
# the slice uses, so the top routes over it on M7 only.
read_db $stage_input
read_timing_views
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef [file dirname $stage_input]/final.spef

file mkdir [file dirname $stage_output]
if {[string match *.lef $stage_output]} {
  write_abstract_lef -bloat_occupied_layers $stage_output
  set timing_model [file rootname $stage_output].lib
} else {
  set timing_model $stage_output
}
write_timing_model -library_name $level $timing_model
report_clock_latency -digits 1
