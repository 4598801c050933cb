source [file dirname [info script]]/common.tcl
load_stage

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [level_outline $cell_area $macro_area]
lassign $core core_x0 core_y0 core_x1 core_y1
lassign [level_die $core] die_x0 die_y0 die_x1 die_y1
initialize_floorplan -site asap7sc7p5t \
  -die_area [list $die_x0 $die_y0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set outline [open $reports/floorplan.txt w]
puts $outline [format "cell_area_um2 %.1f" $cell_area]
puts $outline [format "macro_area_um2 %.1f" $macro_area]
puts $outline "die_um [list $die_x0 $die_y0 $die_x1 $die_y1]"
puts $outline "core_um [list $core_x0 $core_y0 $core_x1 $core_y1]"
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts $outline [format "utilization %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
close $outline

# macros and pins
place_level_macros $core

# keep-outs: no rows and no cells within the halo of a macro
set halo [dbu $macro_halo]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create [block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}
cut_rows -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# Areas kept free of logic in global placement. The blockages are soft, so
# repair and the clock tree may still put buffers there.
foreach box [level_soft_blockages $core] {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create [block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
}

# areas without rows, so without cells
foreach box [level_rowless_areas $core] {
  lassign [lmap value $box {dbu $value}] x0 y0 x1 y1
  foreach row [[block] getRows] {
    set extent [$row getBBox]
    if {[$extent xMin] >= $x0 && [$extent xMax] <= $x1 && [$extent yMin] >= $y0 && [$extent yMax] <= $y1} {
      odb::dbRow_destroy $row
    }
  }
}
place_level_pins $core

save_stage
