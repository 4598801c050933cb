source [file dirname [info script]]/common.tcl

# One mode's constraints as handed off. The mode SDC computes its port
# budgets from the layout's clock arrivals, so it is read on the final
# database with the tree built and every corner loaded, and written back
# with those values in place of the calculation.
read_db $stage_input

# corners
define_corners slow typical fast
foreach {name corner_name suffix} {slow SS "" typical TT _typical fast FF _fast} {
  foreach vt $vt_flavours {
    read_liberty -corner $name $macro_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_name}_nldm_220123.lib
    read_liberty -corner $name $macro_lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_name}_nldm_220122.lib.gz
    read_liberty -corner $name $macro_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_name}_nldm_211120.lib.gz
    read_liberty -corner $name $macro_lib_dir/asap7sc7p5t_AO_${vt}_${corner_name}_nldm_211120.lib.gz
    read_liberty -corner $name $macro_lib_dir/asap7sc7p5t_OA_${vt}_${corner_name}_nldm_211120.lib.gz
  }
  foreach cell $macro_cells {
    set view [macro_lib $cell]
    if {[string match */views/$cell.lib $view]} {
      set view [file rootname $view]$suffix.lib
    }
    read_liberty -corner $name $view
  }
}
read_spef [file dirname $stage_input]/final.spef

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

file mkdir [file dirname $stage_output]
write_sdc -digits 3 $stage_output
