# Slice settings

set macro_cells {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}

# outline
# The core held the synthesized cells and the six macros at 54% at RTL
# freeze, with its width the height plus 21 um, so that four slices 12 um
# apart, 6 um from three die edges and under a 48 um band give a square top
# die. That gave 132.192 x 111.24 um, which stays as RTL changes: derived
# again from a later netlist, the core moved by a few tracks, the SRAM
# grid's straps with it, and the wheel's pins no longer routed.
set core_size {132.192 111.24}
set utilization_band {0.52 0.64}
set core_margin 1.08

# macros
# The four partial-store SRAMs stand on the south edge as two facing pairs,
# with the pair's merge lanes in the channel between them. Bitmap and wheel
# face each other across the slot table in the north half.
set macro_orientations {
  fakeram_256x64 {MY R0 MY R0}
  fakeregfile_64x64 {MY}
  fakeregfile_128x64 {R0}
}
set store_channel 20.0
set table_channel 24.0
set north_clearance 14.0
set macro_halo 2.0

# pins by port pattern, the first that fits
set pin_sides {
  scan_in*   bottom {M3 M5}
  scan_out*  bottom {M3 M5}
  scan_clk   bottom {M3 M5}
  test_mode  bottom {M3 M5}
  scan_en    bottom {M3 M5}
  *          top    {M3 M5}
}

# placement
set placement_density 0.60
# The placer's seed is a draw. The slice's cell count and area move by about
# 300 cells and 30 um2 from one draw to the next (record of the fourth
# closure), more than the goals leave, and the spare plan's cluster count
# with them. Of the draws 1 to 6 on the settings of this commit, 2, 4 and 6
# planned 28 clusters against the 27 of the goals, and 1, 3 and 5 routed
# with 32,694, 32,410 and 32,756 cells and 5,666.1, 5,651.2 and 5,672.3 um2
# (record of the second slice layouts with spare cells); seed 3 meets both.
set placement_seed 3
set max_fanout 24

# The lower slices' outputs cross the upper slice on M7, about 140 um with no
# row on the way, before the band's first cell. Small port buffers left 156
# pins at the top over the slew limit, so every output port gets a strong
# buffer, which the repairs keep. BUFx6f drove that wire within the limit in
# half the area of the BUFx12f used before; BUFx5, with five sixths of its
# drive, takes 10 um2 less over the 344 outputs, which the area goal needs.
set output_port_buffer BUFx5_ASAP7_75t_L
# The 256 in_data registers stand at the slice's edge, where the tree clocks
# them about 23 ps after the mean that the port budgets count from (in_data
# to input_beat: +4.5 ps of hold in signoff-slice-12, and 245 hold buffers
# behind the port buffers once the repairs read it as sign-off does). Their
# port buffers are hold cells instead.
set input_port_delay_cells {in_data* HB3xp67_ASAP7_75t_R}
set max_wire_length 0

# routing and power
set signal_layers M2-M6
set clock_layers M4-M6
set core_pin_layers M6

# scan
set scan_chains 8
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_chain_end_avoid *stage_first*

proc level_outline {cell_area macro_area} {
  global core_size core_margin
  lassign $core_size width height
  return [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
}

proc level_die {core} {
  global core_margin
  lassign $core x0 y0 x1 y1
  return [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]]
}

proc place_level_macros {core} {
  global store_channel table_channel north_clearance
  lassign $core x0 y0 x1 y1

  # partial store, pairs at the west and east ends of the south edge
  set stores [instances_of fakeram_256x64]
  set width [microns [[[lindex $stores 0] getMaster] getWidth]]
  set pair_width [expr {2 * $width + $store_channel}]
  set origins [list $x0 [expr {$x1 - $pair_width}]]
  foreach {west east} $stores origin $origins {
    place_macro -macro_name [$west getName] -location [list $origin $y0] \
      -orientation [macro_orientation $west]
    place_macro -macro_name [$east getName] -orientation [macro_orientation $east] \
      -location [list [expr {$origin + $width + $store_channel}] $y0]
  }

  # bitmap west and wheel east of the slot table, pins towards it
  set bitmap [instances_of fakeregfile_64x64]
  set wheel [instances_of fakeregfile_128x64]
  set middle [expr {($x0 + $x1) / 2.0}]
  set bitmap_width [microns [[$bitmap getMaster] getWidth]]
  set bitmap_height [microns [[$bitmap getMaster] getHeight]]
  set wheel_height [microns [[$wheel getMaster] getHeight]]
  place_macro -macro_name [$bitmap getName] -orientation [macro_orientation $bitmap] \
    -location [list [expr {$middle - $table_channel / 2.0 - $bitmap_width}] \
                    [expr {$y1 - $north_clearance - $bitmap_height}]]
  place_macro -macro_name [$wheel getName] -orientation [macro_orientation $wheel] \
    -location [list [expr {$middle + $table_channel / 2.0}] \
                    [expr {$y1 - $north_clearance - $wheel_height}]]
}

proc place_level_pins {core} {
  lassign $core x0 y0 x1 y1

  # test pins in the gap between the two SRAM pairs
  set stores [instances_of fakeram_256x64]
  set gap_start [expr {[microns [[[lindex $stores 1] getBBox] xMax]] + 1.0}]
  set gap_end [expr {[microns [[[lindex $stores 2] getBBox] xMin]] - 1.0}]
  foreach {edge ports} [ports_by_edge] {
    if {$edge eq "bottom"} {
      set_io_pin_constraint -pin_names $ports -region bottom:$gap_start-$gap_end
    } else {
      set_io_pin_constraint -pin_names $ports -region $edge:*
    }
  }
  place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 2.0
}

proc level_net_layers {} {
  return {}
}

proc level_soft_blockages {core} {
  return {}
}

proc level_rowless_areas {core} {
  return {}
}

proc level_strap_keepouts {} {
  return {}
}

proc level_upper_grid {} {
}

# Each SRAM draws 4 to 6 mW through the M4 pins along its rows. The core's M5
# straps cross the 8.4 um bitmap once a rail, and its drop was 1.2% against the
# slice's 0.4%. Straps of the SRAM grid at 1.08 um land on every M4 pin seven
# times or more and take the M6 pins at each crossing. The grid's halo stays
# under the 2 um of the placement halo, so that the rails beside a macro keep
# the core straps' vias.
set sram_grid_halo 1.0

proc level_sram_grid {} {
  add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3
  add_pdn_connect -grid sram -layers {M5 M6}
}

proc level_after_grid {} {
}

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Each SRAM clock pin's gate, once it stands in for a register leaf, which
# drives 5 to 16 um to the pin
set sram_clock_gate ICGx5_ASAP7_75t_L
# Tree levels above the nearest register leaf that feed each SRAM clock
# gate: two clock the SRAMs with the registers or ahead of them, and no
# hold buffer is left at an SRAM input (record of the fifth closure)
set sram_clock_lead 2
set clock_max_skew 30
# Tree buffers stand at least one pitch of the core straps (5.4 um) from a
# row end beside a macro, where the rails are fed from one side.
set clock_buffer_row_end_clearance 5.4

# The leaves aimed at 37.5 ps at the slow corner, and after routing two
# register clock pins read 62 ps at the typical corner against sign-off's
# 60 ps, so the leaves aim lower.
set clock_leaf_slew 28

# The test clock mux and the root gate stand at the middle of the registers,
# so that clk from the north edge and scan_clk from the south edge reach the
# same root and the tree below the gate serves both.
proc level_clock_roots {} {
  set x 0
  set y 0
  set count 0
  foreach inst [instances_of SDFH*] {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
    incr count
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set step [dbu 1.08]
  foreach name {u_clock_mux.u_select_inverter u_clock_mux.u_cell u_clock_gate.u_cell} {
    set inst [[block] findInst $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $step
  }
  detailed_placement
}

proc level_after_tree {} {
}

proc level_before_repair {} {
}

proc level_net_rules {} {
}

proc level_after_global_route {} {
}

proc level_after_repairs {} {
}

proc level_scan_trunks {} {
}

# repairs after the tree
# Hold repair leaves setup at least this slack, which sign-off's setup goal
# of 25 ps needs with the routes still to come.
set hold_setup_floor 30
# Hold inside the slice keeps a few ps, since flat timing across the levels
# reads hold in a block 4 to 6 ps worse than the block alone.
set setup_margin 10
set hold_margin 8

# Downsizing of cells with slack to spare, after the tree and on the global
# routes, down to the setup that hold repair keeps: it won back 11 um2 of the
# logic's area in signoff-slice-11, which the area goal needs. It costs the
# crosstalk bound's setup (-22.4 ps in signoff-slice-11, +1.2 ps without in
# signoff-slice-12; record of the first crosstalk bound). Hold did not follow
# it: signoff-slice-12, without it, read +4.5 ps against +5.1 ps.
set recover_setup_margin 30

# ECO on the detailed routes: the slice passes sign-off as routed
set eco_repairs 0
# Crosstalk bound (flow/eco.tcl): no sizing, since the cell and area goals
# leave little room; holds under the bound brought up to -2 ps by these
# constraints, which take the functional inputs 3 ps early. On the base
# layout of release 1.6 the scan and data inputs' holds read down to -7.1 ps
# at the fast corner under the bound.
set eco_bound_sizing 0
set eco_bound_hold_floor -2
set eco_bound_passes 2
set eco_bound_block_pins {}
set eco_bound_block_margin 0
set clock_hold_uncertainty 10

# global route
set repair_slew_margin 0
set routing_adjustments {M2 0.2 M3 0.2 M4 0.2 M5 0.2 M6 0.2}

# spare cells (plan, section "Spare cells"): a cluster within reach of every
# row place; kind, cell and count in each cluster
# The sign-off goals for cell count and area hold 459 spare and tie cells
# (53.538 um2) in 27 clusters.
set spare_clusters 27
set spare_kinds {
  inv   INVx2_ASAP7_75t_R    2
  buf   BUFx2_ASAP7_75t_R    1
  bufx4 BUFx4_ASAP7_75t_R    1
  nand2 NAND2x1_ASAP7_75t_R  2
  nor2  NOR2x1_ASAP7_75t_R   2
  aoi21 AOI21x1_ASAP7_75t_R  1
  oai21 OAI21x1_ASAP7_75t_R  1
  aoi22 AOI22x1_ASAP7_75t_R  1
  xor2  XOR2x2_ASAP7_75t_R   1
  mux   AO22x1_ASAP7_75t_R   1
  flop  DFFHQNx1_ASAP7_75t_R 2
}
