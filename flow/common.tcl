# Shared by every stage: level settings, views and the stage's input

set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set stage_input $::env(STAGE_INPUT)
set stage_output $::env(STAGE_OUTPUT)
set reports [file dirname $stage_output]/reports
if {[info exists ::env(REPORTS)]} {
  set reports $::env(REPORTS)
}
file mkdir $reports

set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set vt_flavours {LVT RVT SLVT}
set vt_suffix {LVT L RVT R SLVT SL}
set tap_cell TAPCELL_ASAP7_75t_R
set macro_view_dir $platform/lef
set macro_lib_dir $platform/lib/NLDM

source $::env(LAYOUT_HOOKS)
source [file dirname [info script]]/$level.tcl

proc view_lefs {} {
  global platform vt_flavours vt_suffix macro_cells
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt $vt_flavours {
    lappend lefs $platform/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
  }
  foreach cell $macro_cells {
    lappend lefs [macro_lef $cell]
  }
  return $lefs
}

proc read_views {} {
  foreach lef [view_lefs] {
    read_lef $lef
  }
}

# One corner a session: SS unless CORNER says TT or FF
proc read_timing_views {} {
  global platform vt_flavours macro_cells corner
  set dir $platform/lib/NLDM
  foreach vt $vt_flavours {
    read_liberty $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  foreach cell $macro_cells {
    read_liberty [macro_lib $cell]
  }
}

proc macro_lef {cell} {
  global macro_view_dir
  if {[info exists ::env(BLOCK_VIEWS)] && [file exists $::env(BLOCK_VIEWS)/$cell.lef]} {
    return $::env(BLOCK_VIEWS)/$cell.lef
  }
  return $macro_view_dir/$cell.lef
}

proc macro_lib {cell} {
  global macro_lib_dir
  if {[info exists ::env(BLOCK_VIEWS)] && [file exists $::env(BLOCK_VIEWS)/$cell.lib]} {
    return $::env(BLOCK_VIEWS)/$cell.lib
  }
  return $macro_lib_dir/$cell.lib
}

# Constraints, wire values and derates for every stage: 5% on cells and
# nets, 10% on the SRAMs, whose views are typical-only. They repeat the
# SDC's own, so that a stage times the same with an SDC that lacks them.
proc read_constraints {} {
  global platform macro_cells
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  foreach cell $macro_cells {
    if {[string match fake* $cell]} {
      set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$cell]
      set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$cell]
    }
  }
}

# New nets take over the layers of the net that they were cut from, so the
# layers are given again by pin at each stage and after each repair.
proc apply_net_layers {} {
  set names {}
  foreach net [[block] getNets] {
    if {![$net isSpecial]} {
      lappend names [$net getName]
    }
  }
  release_net_layers [get_nets $names]
  foreach {layers nets} [level_net_layers] {
    hold_net_layers $layers $nets
  }
}

# Routed parasitics come from OpenROAD's extraction (flow/extract.tcl) on
# a DEF of the session, the same engine that sign-off runs. The session's
# own extraction spread a long clock wire's capacitance evenly along it and
# kept no coupling, and read a capture hold path 31 ps better than sign-off.
proc extract_routed_parasitics {spef} {
  set def [file rootname $spef]_extract.def
  write_def $def
  exec env EXTRACT_LEFS=[view_lefs] EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
    {*}$::env(EXTRACTOR) > [file rootname $spef]_extract.log 2>@1
  file delete $def
  read_spef $spef
}

proc load_stage {} {
  global stage_input level
  if {[string match *.v $stage_input]} {
    read_views
    read_timing_views
    read_verilog $stage_input
    link_design $level
  } else {
    read_db $stage_input
    read_timing_views
  }
  if {[info exists ::env(DONT_USE)]} {
    set_dont_use $::env(DONT_USE)
  }
  read_constraints
  layout_policies
  apply_net_layers
}

# A stage that other tools read also leaves a DEF and a netlist
proc save_stage {{with_views 0}} {
  global stage_output
  write_db $stage_output
  if {$with_views} {
    write_def [file rootname $stage_output].def
    write_verilog [file rootname $stage_output].v
  }
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

# Hold repair with the kit's hold buffers, which give up to twice a BUFx2's delay
# for their area at the fast corner. They stay barred elsewhere, as every
# cell with xp in its name is.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc repair_hold {margin} {
  global hold_cells hold_setup_floor
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin -setup_margin $hold_setup_floor
  set_dont_use $hold_cells
}

# buffers and ties left driving nothing, back from a net that lost its loads
proc remove_unread {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        return
      }
    }
    if {$driver eq "NULL" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      return
    }
    set input NULL
    if {[$driver findITerm A] ne "NULL"} {
      set input [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc report_timing_summary {stage} {
  global reports
  report_worst_slack -max -digits 1 > $reports/${stage}_timing.txt
  report_tns -digits 1 >> $reports/${stage}_timing.txt
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $reports/${stage}_timing.txt
  report_worst_slack -max -digits 1
  report_tns -digits 1
}

# Planned orientation of a macro: by its cell and its place among the
# instances of that cell in name order.
proc macro_orientation {inst} {
  global macro_orientations
  set cell [[$inst getMaster] getName]
  set plan [dict get $macro_orientations $cell]
  set index [lsearch -exact [instances_of $cell] $inst]
  if {$index >= [llength $plan]} {
    error "no planned orientation for [$inst getName]"
  }
  return [lindex $plan $index]
}

proc pin_rule {port} {
  global pin_sides
  foreach {pattern edge layers} $pin_sides {
    if {[string match $pattern $port]} {
      return [list $edge $layers]
    }
  }
  error "no pin rule for $port"
}

proc ports_by_edge {} {
  set edges [dict create]
  foreach port [[block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$port getName]
    dict lappend edges [lindex [pin_rule $name] 0] [get_ports $name]
  }
  return $edges
}

# Slow and fast corners in one session, for the repairs after the tree.
# Each corner takes its own view of a hardened block: the slow one beside
# its LEF, the fast one written in a session of its own.
proc read_corner_timing_views {} {
  global platform vt_flavours macro_cells
  set dir $platform/lib/NLDM
  define_corners slow fast
  foreach {name corner} {slow SS fast FF} {
    foreach vt $vt_flavours {
      read_liberty -corner $name $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
      read_liberty -corner $name $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
      read_liberty -corner $name $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty -corner $name $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty -corner $name $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    foreach cell $macro_cells {
      set view [macro_lib $cell]
      if {$name eq "fast" && [string match */views/$cell.lib $view]} {
        set view [file rootname $view]_fast.lib
      }
      read_liberty -corner $name $view
    }
  }
}

# A stage after the clock tree: both corners, propagated clocks, and the
# SDC read again so that port delays follow the tree.
proc load_routed_stage {} {
  global stage_input
  read_db $stage_input
  read_corner_timing_views
  if {[info exists ::env(DONT_USE)]} {
    set_dont_use $::env(DONT_USE)
  }
  set ::clock_tree_built 1
  # Port budgets count from the register nearest the mean clock arrival,
  # which the constraints pick as they are read. Read with no wires, the
  # slice's pick was clocked 5.6 ps after the mean at the fast corner once
  # routed, and the flow read the input ports' hold that much better than
  # sign-off, which picks on extracted wires (in_data[1]: +10.2 ps in the
  # flow's way, +4.5 ps in sign-off; signoff-slice-12). Placement's wire
  # estimate goes in first.
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  read_constraints
  set_propagated_clock [all_clocks]
  layout_policies
  apply_net_layers
}

proc report_corner_summary {stage} {
  global reports
  # the timer's own calls answer in seconds
  set summary [open $reports/${stage}_summary.txt w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line $corner
    foreach {check side} {setup max hold min} {
      append line [format " %s_wns %.1f %s_tns %.1f" $check [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
        $check [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
    }
    puts $summary $line
    puts $line
  }
  close $summary
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/${stage}_hold.txt
}
