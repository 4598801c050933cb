# Top settings

set macro_cells {fakeregfile_128x64 fakeram7_64x28 fakeram7_256x34 snr_slice}

# outline
# The slices sit in a 2x2 array, 12 um apart and 6 um from the west, east
# and south die edges, under a band of 48 um along the north edge. Edges and
# channels are multiples of 0.144 um, so the slices' M3 and M5 pins stay on
# the top's tracks; the channel is rounded down, since 12 um is its limit.
set slice_edge 6.048
set slice_channel 11.952
set band_height 48.0
set core_margin 1.08

# macros
# The staging FIFO stands at the west end of the band, as two facing pairs
# beside the contribution pins. Backoff and NACK queue stand below the NACK
# pins at the east end of the band, pins facing west towards the arbiter.
# The queue is 42 of the band's 48 um tall and blocks M1 to M4, so anywhere
# else it would be a wall across the band's east-west buses.
set macro_orientations {
  snr_slice {R0 R0 R0 R0}
  fakeregfile_128x64 {MY R0 MY R0}
  fakeram7_64x28 {R0}
  fakeram7_256x34 {R0}
}
set west_pin_field 24.0
# Each facing pair's 290 pins leave through the channel between them, which
# 10 um did not route clean. The backs of the pairs stand at twice the halo.
set fifo_channel 16.0
set fifo_back_gap 4.0
set ahb_start 0.52
set ahb_end 0.74
set nack_start 0.76
set nack_end 0.98
set nack_channel 8.0
set macro_halo 2.0

# pins by port pattern, the first that fits
set pin_sides {
  contrib_*  left   {M4 M6}
  partial_*  left   {M4 M6}
  nack_*     top    {M3 M5}
  ahb_*      top    {M3 M5}
  clk        top    {M3 M5}
  rst_n      top    {M3 M5}
  *          bottom {M3 M5}
}

# placement
set placement_density 0.55
set max_fanout 24
set output_port_buffer {}
# no input takes a hold cell as its port buffer
set input_port_delay_cells {}

# Cutting long nets before routing (a 150 um limit) buffered the lower
# slices' nets at the band's edge, but the band's side of each net then kept
# their M5 to M7 layers, and detailed routing left 34,000 violations, most of
# them M6 shorts. No limit, until those nets get their layers back.
set max_wire_length 0

# routing and power
# M8 and M9 carry only the bump mesh. Bumps stand on a 50 um pitch with VDD
# and VSS alternating as a checkerboard, each a 16 um pad on M9.
set signal_layers M2-M7
set clock_layers M4-M7
set core_pin_layers M9
set bump_pitch 50.0
set bump_size 16.0

# scan
set scan_chains 8
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_chain_end_avoid *stage_first*

proc slice_size {} {
  set master [[ord::get_db] findMaster snr_slice]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc level_outline {cell_area macro_area} {
  global core_margin
  lassign [level_die {}] x0 y0 x1 y1
  return [list $core_margin $core_margin [expr {$x1 - $core_margin}] [expr {$y1 - $core_margin}]]
}

proc level_die {core} {
  global slice_edge slice_channel band_height
  lassign [slice_size] width height
  set die_width [expr {2 * $slice_edge + 2 * $width + $slice_channel}]
  set die_height [expr {$slice_edge + 2 * $height + $slice_channel + $band_height}]
  set die_height [expr {round($die_height / 0.27) * 0.27}]
  return [list 0 0 $die_width $die_height]
}

proc band_bottom {} {
  global slice_edge slice_channel
  lassign [slice_size] width height
  return [expr {$slice_edge + 2 * $height + $slice_channel}]
}

proc place_level_macros {core} {
  global slice_edge slice_channel west_pin_field fifo_channel fifo_back_gap nack_channel
  lassign $core x0 y0 x1 y1
  lassign [level_die $core] die_x0 die_y0 die_x1 die_y1

  # slices 0 and 1 north-west and north-east, 2 and 3 below them
  lassign [slice_size] width height
  set index 0
  foreach slice [instances_of snr_slice] {
    set column [expr {$index % 2}]
    set row [expr {1 - $index / 2}]
    set x [expr {$slice_edge + $column * ($width + $slice_channel)}]
    set y [expr {$slice_edge + $row * ($height + $slice_channel)}]
    place_macro -macro_name [$slice getName] -location [list $x $y] \
      -orientation [macro_orientation $slice] -exact
    incr index
  }

  # place_macro snaps to the track grid and can lift a macro that is flush
  # with the north core edge a few nm past it, so the band's macros keep
  # 0.1 um below the edge.
  set north [expr {$y1 - 0.1}]

  # staging FIFO along the north core edge past the pin field
  # Each register file has its pins on M4 at one edge, 0.024 um from the
  # ends of its M4 supply stripes, and how the M3 and M5 tracks cross them
  # decides whether the router reaches them cleanly. R0 copies 0.096 and
  # 0.008 um past a multiple of 0.144 um (the M3 and M5 pitches' common
  # multiple) routed with M4 shorts to those stripes at every pin; 0.120 um,
  # the offset of the slice's R0 wheel, and 0.024 um for MY routed clean.
  set fifo [instances_of fakeregfile_128x64]
  set fifo_width [microns [[[lindex $fifo 0] getMaster] getWidth]]
  set fifo_height [microns [[[lindex $fifo 0] getMaster] getHeight]]
  set x [expr {$x0 + $west_pin_field}]
  set y [expr {round(($north - $fifo_height) / 0.048) * 0.048}]
  foreach inst $fifo {
    set orientation [macro_orientation $inst]
    set phase [dict get {R0 0.120 MY 0.024} $orientation]
    set x [expr {floor($x / 0.144) * 0.144 + $phase}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation $orientation -exact
    set gap [dict get [list MY $fifo_channel R0 $fifo_back_gap] $orientation]
    set x [expr {$x + $fifo_width + $gap}]
  }

  # NACK queue against the east core edge, backoff west of it
  set backoff [instances_of fakeram7_64x28]
  set queue [instances_of fakeram7_256x34]
  set backoff_height [microns [[$backoff getMaster] getHeight]]
  set backoff_width [microns [[$backoff getMaster] getWidth]]
  set queue_height [microns [[$queue getMaster] getHeight]]
  set queue_width [microns [[$queue getMaster] getWidth]]
  set x [expr {$x1 - 0.1 - $queue_width}]
  place_macro -macro_name [$queue getName] -orientation [macro_orientation $queue] \
    -location [list $x [expr {$north - $queue_height}]]

  # The backoff memory is only 6 um tall. Flush with the north edge, one pair
  # of the core's M6 straps (offset 0.513 um, pitch 5.4 um) crossed it, and
  # its supply read 15.7 mV of drop where the band around it read 5. It
  # stands low enough for two pairs.
  set pair [expr {floor(($north - $backoff_height + 0.1 - $y0 - 0.513) / 5.4)}]
  set y [expr {$y0 + 0.513 + 5.4 * $pair - 0.1}]
  place_macro -macro_name [$backoff getName] -orientation [macro_orientation $backoff] \
    -location [list [expr {$x - $nack_channel - $backoff_width}] $y]
}

proc place_level_pins {core} {
  global nack_start nack_end ahb_start ahb_end
  lassign [level_die $core] die_x0 die_y0 die_x1 die_y1
  set band [band_bottom]
  foreach {edge ports} [ports_by_edge] {
    if {$edge eq "left"} {
      set_io_pin_constraint -pin_names $ports -region left:[expr {$band + 1.0}]-[expr {$die_y1 - 1.0}]
    } elseif {$edge eq "bottom"} {
      set_io_pin_constraint -pin_names $ports -region bottom:*
    }
  }
  set_io_pin_constraint -pin_names [get_ports nack_*] \
    -region top:[expr {$die_x1 * $nack_start}]-[expr {$die_x1 * $nack_end}]
  set_io_pin_constraint -pin_names [get_ports ahb_*] \
    -region top:[expr {$die_x1 * $ahb_start}]-[expr {$die_x1 * $ahb_end}]
  set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
    -region top:[expr {$die_x1 * 0.45}]-[expr {$die_x1 * 0.50}]
  place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -corner_avoidance 2.0
}

# The top's logic belongs in the band. Lower slices are fed on M7 over the
# upper ones, so logic in the 12 um channels would pull their buses into the
# column channel, which cannot carry them.
proc level_soft_blockages {core} {
  lassign $core x0 y0 x1 y1
  return [list [list $x0 $y0 $x1 [band_bottom]]]
}

# Below the band only the south strip keeps rows, for the test pins' buffers
# and the scan clock trunks. Repair buffers in the channels beside and
# between the slices drew the lower slices' buses into those 6 and 12 um
# gaps, and the west gap and the channel between the rows overflowed.
proc level_rowless_areas {core} {
  global slice_edge slice_channel
  lassign $core x0 y0 x1 y1
  set band [band_bottom]
  set south [expr {$slice_edge - 0.1}]
  return [list [list $x0 $south $x1 $band]]
}

# Nets to the lower slices cross the upper ones on M7, the only layer free
# there, and are held to M5 to M7 so that estimates and repair size them for
# that wire. Nets to the upper slices alone reach their north pins from the
# band directly and keep every layer: held to M6 and M7 as well, the band's
# east-west traffic had only M6, and the band overflowed.
proc level_net_layers {} {
  if {[[block] getDieArea] eq "NULL" || [[[block] getDieArea] dx] == 0} {
    return {}
  }
  set lower [lrange [instances_of snr_slice] 2 3]
  set nets {}
  foreach slice $lower {
    foreach iterm [$slice getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0} {
        lappend nets [$net getName]
      }
    }
  }
  return [list M5-M7 [get_nets [lsort -unique $nets]]]
}

# Crossing buffers
# A lower slice's net runs about 125 um on M7 over the upper slice, with no
# row on the way, and then along the band. Where the band's part is long too,
# the net broke the slew limit at its far end. A net that spans 175 um or
# more (about 300 of the 1,163) gets a buffer in the band's first rows, right
# above the slice's pin: only the short side towards
# the slice keeps the M5 to M7 layers, and the band's side takes every layer
# and later repairs. A buffer on every crossing net (1,163) packed the band's
# edge above the slices' buses, and detailed routing stalled at 5,400 M7
# shorts.
set crossing_buffer BUFx4f_ASAP7_75t_L
set crossing_min_span 175.0

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [microns [$box xCenter]]
    lappend ys [microns [$box yCenter]]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc band_loads_only {net iterm} {
  set band [band_bottom]
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    set inst [$other getInst]
    if {[[$inst getMaster] isBlock]} {
      return 0
    }
    lassign [$inst getLocation] x y
    if {[microns $y] < $band} {
      return 0
    }
  }
  return 1
}

proc level_before_repair {} {
  global crossing_buffer crossing_min_span
  set y [expr {[band_bottom] + 0.3}]
  set count 0
  foreach slice [lrange [instances_of snr_slice] 2 3] {
    set name [$slice getName]
    foreach iterm [$slice getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      if {![band_loads_only $net $iterm] || [net_span $net] < $crossing_min_span} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set x [microns [[$iterm getBBox] xCenter]]
      set label [regsub -all {[^A-Za-z0-9_]} ${name}_$pin _]
      if {[$iterm isOutputSignal]} {
        set buffer [insert_buffer -buffer_cell $crossing_buffer -net [$net getName] -location [list $x $y] \
          -buffer_name ${label}_cross -net_name ${label}_band]
      } else {
        set buffer [insert_buffer -buffer_cell $crossing_buffer -load_pins [get_pins $name/$pin] -location [list $x $y] \
          -buffer_name ${label}_cross -net_name ${label}_cross]
      }
      incr count
    }
  }
  puts "crossing buffers: $count"

  # The band's side takes over the slice's layers from the net it was cut
  # from, so the layers are given again by pin.
  apply_net_layers
}

# The band's west end carries the contribution and partial pins on M4 and
# M6, so the core's M6 straps stop short of the west edge. Stopped at the
# FIFO, 24 um in, they left the cells there to draw their current along the
# rails, and the shift workload's drop at the top reached 2.2 to 2.8%; 12 um
# of free M6 gave 0.7% at global route, with the band's pins still routable.
set pin_field_strap_gap 12.0

proc level_strap_keepouts {} {
  global pin_field_strap_gap
  lassign [level_die {}] die_x0 die_y0 die_x1 die_y1
  return [list M6 [list 0 [band_bottom] $pin_field_strap_gap $die_y1]]
}

# Upper grid: M7 straps land on the slices' M6 pins, M8 and M9 form the
# bump mesh. The via pitches keep the V6 and V8 cut spacing of the kit.
proc level_upper_grid {} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.5
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.5
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  define_pdn_grid -name slices -voltage_domains CORE -macro -cells {snr_slice} -halo 0
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

  # The kit gives M8 and M9 no resistance, which stops drop analysis. These
  # are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# The band's SRAMs take the slice's macro grid: M5 straps at 1.08 um over each
# one, joined to the core's M6 straps. The NACK queue and the backoff memory
# stand in the north-east corner, far from the nearest VSS bumps.
set sram_grid_halo 1.0

proc level_sram_grid {} {
  add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3
  add_pdn_connect -grid sram -layers {M5 M6}
}

# Scan clock trunks
# In capture the five scan clocks pulse together. scan_clk_top reaches the
# top's registers through the long way to the clock root and the top's tree,
# and each slice's clock reached its pin almost at once, so the groups' hold
# paths missed by up to 130 ps and took thousands of hold buffers. Each
# slice's trunk gets buffers at its south pin until its registers, by the
# slice's view, come within half a buffer of the top's at the slow corner.
set scan_trunk_buffer BUFx2_ASAP7_75t_R

set scan_top_buffer BUFx12f_ASAP7_75t_L

proc level_scan_trunks {} {
  global scan_trunk_buffer scan_top_buffer slice_edge

  # The upper slices' scan inputs lie on their south edges, 125 um above the
  # south strip with no row between. Hold cells put at such a pin were moved
  # into the band and drove the net back down 117 um. The nets from the
  # strip's port buffers to slice pins are kept as they are, so that hold
  # cells stand at the ports.
  set strip_top [dbu $slice_edge]
  foreach slice [instances_of snr_slice] {
    foreach iterm [$slice getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match input* [[$driver getInst] getName]]
            && [lindex [[$driver getInst] getLocation] 1] < $strip_top} {
          set_dont_touch [get_nets [$net getName]]
        }
      }
    }
  }

  # scan_clk_top runs about 260 um from its south pin to the clock mux in the
  # band, and undriven it reached the mux at 0.38 ns of slew. A strong buffer
  # at the pin drives the whole trunk.
  set port [[block] findBTerm scan_clk_top]
  set box [[lindex [$port getBPins] 0] getBBox]
  set buffer [insert_buffer -buffer_cell $scan_top_buffer -net [[$port getNet] getName] \
    -location [list [microns [$box xCenter]] [expr {[microns [$box yMin]] + 2.0}]] \
    -buffer_name scan_clk_top_trunk -net_name scan_clk_top_trunk]
  set_dont_touch $buffer
  estimate_parasitics -placement

  set inner [slice_inner_latency scan_clk]
  set top_mean [mean_clock_arrival scan_clk_top slow]
  foreach slice {0 1 2 3} {
    set clock scan_clk_slice$slice
    set port [[block] findBTerm $clock]
    set box [[lindex [$port getBPins] 0] getBBox]
    set location [list [microns [$box xCenter]] [expr {[microns [$box yMin]] + 2.0}]]
    set count 0
    while {$count < 24} {
      set gap [expr {$top_mean - [rise_arrival [get_pins u_slice$slice/scan_clk] $clock slow] - $inner}]
      if {$gap < 12.0} {
        break
      }
      set buffer [insert_buffer -buffer_cell $scan_trunk_buffer -net [[$port getNet] getName] \
        -location $location -buffer_name ${clock}_trunk -net_name ${clock}_trunk]
      set_dont_touch $buffer
      estimate_parasitics -placement
      incr count
    }
    puts [format "%s: %d trunk buffers, %.1f ps short of the top's registers at the slow corner" $clock $count $gap]
  }
}

# Net rules before global routing, after the quiet nets' rule
# The scan_clk_top trunk runs about 243 um on M7 from its buffer at the south
# pin to the clock mux in the band, and is the first stretch of every top
# register's clock in test. The functional inputs' test budgets count from a
# register behind it with no common path to take back, so that under the
# crosstalk bound the trunk's own coupling counts twice over against their
# hold. At twice the spacing it took 4.2 fF of coupling in release 1.6 and
# 8.3 fF in a later layout, where it read 88 ps early and 173 ps late at the
# slow corner, and those inputs' hold under the bound read 42 ps worse in
# shift and capture than in function. It keeps five times the spacing on the
# layers of its long run. Three times the width as well was not routed: the
# router tapered the whole run to the default width and spacing.
proc level_net_rules {} {
  set head [trunk_head scan_clk_top]
  if {$head eq "NULL"} {
    error "no trunk buffer on scan_clk_top"
  }
  set trunk [[$head findITerm Y] getNet]
  create_ndr -name trunk_quiet -spacing {M1:M5 *2 M6:M7 *5 M8:M9 *2}
  assign_ndr -ndr trunk_quiet -net [$trunk getName]
  puts "net rules: [$trunk getName] at five times the spacing on M6 and M7"
}

# Clock balance on global routes
# The tree and the trunks were sized on placement estimates, which put the
# top's own scan tree about 86 ps later at SS than the extracted layout and
# left the lower slices' registers 66 ps ahead of the top's on clk (run
# engine-closure-4). Both are measured again here on the global routes, at
# the slow corner: trunk buffers come off or go on until each slice's scan
# registers lie within half a buffer of the top's, and each slice whose clk
# registers run ahead of the top's gets buffers in front of its clk pin.
set clock_delay_buffer BUFx12f_ASAP7_75t_L
set balance_tolerance 12.0

proc trunk_head {clock} {
  set net [[[block] findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ${clock}_trunk* [$inst getName]]} {
      return $inst
    }
  }
  return NULL
}

proc remove_trunk_head {clock} {
  set head [trunk_head $clock]
  set input [[$head findITerm A] getNet]
  set output [[$head findITerm Y] getNet]
  $head setDoNotTouch 0
  foreach iterm [$output getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $head} {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $inst setDoNotTouch $kept
    }
  }
  odb::dbInst_destroy $head
  odb::dbNet_destroy $output
}

# Delay goes in front of the buffer that drives the slice's clk pin alone,
# so that its long routed wire over the upper slice stays as it is.
proc clock_delay_driver {iterm} {
  set net [$iterm getNet]
  set driver NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} {
    return NULL
  }
  return $driver
}

proc clock_delay_pin {iterm} {
  set driver [clock_delay_driver $iterm]
  if {$driver eq "NULL"} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return [get_pins [$driver getName]/A]
}

proc clock_delay_location {iterm} {
  set driver [clock_delay_driver $iterm]
  if {$driver ne "NULL"} {
    lassign [$driver getLocation] x y
    return [list [microns $x] [microns $y]]
  }
  set box [$iterm getBBox]
  set x [microns [$box xCenter]]
  set y [microns [$box yCenter]]
  if {$y < [band_bottom]} {
    set y [expr {[band_bottom] + 0.3}]
  }
  return [list $x $y]
}

# Repair buffers on a lower slice's input, whose pin lies in the channel
# under the upper slice, were moved to the south strip, the nearest row, and
# the net then ran 243 um down the west gap and 115 um back up (341 ps of
# slew in sign-off). Such a buffer, driven from the band, goes next to its
# driver, and the net crosses the upper slice once. Put at the band's edge
# above the buses, 64 of them stalled detailed routing on M7 shorts.
proc level_after_repairs {} {
  global slice_edge
  set strip_top [dbu $slice_edge]
  set band [dbu [band_bottom]]
  set moved 0
  for {set round 0} {$round < 4} {incr round} {
    set moves 0
    foreach inst [[block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set input [$inst findITerm A]
      set output [$inst findITerm Y]
      if {$y >= $strip_top || $input eq "NULL" || $output eq "NULL"} {
        continue
      }
      set in_net [$input getNet]
      set out_net [$output getNet]
      if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] > 0} {
        continue
      }
      set driver NULL
      foreach iterm [$in_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || [lindex [$driver getLocation] 1] < $band} {
        continue
      }
      set strip_load 0
      foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getBBox] yCenter] < $strip_top} {
          set strip_load 1
        }
      }
      if {$strip_load} {
        continue
      }
      $inst setLocation {*}[$driver getLocation]
      $inst setPlacementStatus PLACED
      incr moves
    }
    incr moved $moves
    if {$moves == 0} {
      break
    }
  }
  puts "buffers moved from the south strip to the band: $moved"
}

proc level_after_global_route {} {
  global scan_trunk_buffer clock_delay_buffer balance_tolerance
  estimate_parasitics -global_routing

  set inner [slice_inner_latency scan_clk]
  set top_mean [mean_clock_arrival scan_clk_top slow]
  foreach slice {0 1 2 3} {
    set clock scan_clk_slice$slice
    set port [[block] findBTerm $clock]
    set box [[lindex [$port getBPins] 0] getBBox]
    set location [list [microns [$box xCenter]] [expr {[microns [$box yMin]] + 2.0}]]
    set removed 0
    set added 0
    while 1 {
      set gap [expr {$top_mean - [rise_arrival [get_pins u_slice$slice/scan_clk] $clock slow] - $inner}]
      if {$gap < -$balance_tolerance && $added == 0 && [trunk_head $clock] ne "NULL"} {
        remove_trunk_head $clock
        incr removed
      } elseif {$gap > $balance_tolerance && $removed == 0 && $added < 24} {
        set buffer [insert_buffer -buffer_cell $scan_trunk_buffer -net [[$port getNet] getName] \
          -location $location -buffer_name ${clock}_trunk -net_name ${clock}_trunk]
        set_dont_touch $buffer
        incr added
      } else {
        break
      }
      estimate_parasitics -global_routing
    }
    puts [format "%s: %d trunk buffers off, %d on, %.1f ps short of the top's registers" $clock $removed $added $gap]
  }

  set inner [slice_inner_latency clk]
  set top_mean [mean_clock_arrival clk slow]
  foreach slice [instances_of snr_slice] {
    set name [$slice getName]
    set iterm [$slice findITerm clk]
    set added 0
    while 1 {
      set gap [expr {$top_mean - [rise_arrival [get_pins $name/clk] clk slow] - $inner}]
      puts [format "%s clk: %.1f ps ahead with %d delay buffers" $name $gap $added]
      if {$gap < $balance_tolerance || $added >= 8} {
        break
      }
      set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [clock_delay_pin $iterm] \
        -location [clock_delay_location $iterm] -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
      set_dont_touch $buffer
      incr added
      estimate_parasitics -global_routing
    }
    puts [format "%s clk: %d delay buffers, %.1f ps ahead of the top's registers" $name $added $gap]
  }
}

# Bump table for the static drop analysis: each bump of the checkerboard
# with points along its own net's M9 straps under its 16 um pad, since a
# single point per bump overstates the drop.
proc level_after_grid {} {
  global bump_pitch bump_size reports
  lassign [level_die {}] die_x0 die_y0 die_x1 die_y1
  set columns [expr {int(($die_x1 - $bump_size) / $bump_pitch) + 1}]
  set rows [expr {int(($die_y1 - $bump_size) / $bump_pitch) + 1}]
  set x_first [expr {($die_x1 - ($columns - 1) * $bump_pitch) / 2.0}]
  set y_first [expr {($die_y1 - ($rows - 1) * $bump_pitch) / 2.0}]

  set straps {VDD {} VSS {}}
  foreach name {VDD VSS} {
    foreach wire [[[block] findNet $name] getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
          dict lappend straps $name [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
        }
      }
    }
  }

  set table [open $reports/bumps.txt w]
  puts $table "# net x_um y_um feed_points (M9 x y ...)"
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x_first + $column * $bump_pitch}]
      set y [expr {$y_first + $row * $bump_pitch}]
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      set points {}
      foreach strap [lsort -real -unique [dict get $straps $net]] {
        if {abs($strap - $x) > $bump_size / 2.0} {
          continue
        }
        for {set step -2} {$step <= 2} {incr step} {
          lappend points [format "%.3f %.3f" $strap [expr {$y + $step * $bump_size / 5.0}]]
        }
      }
      puts $table [format "%s %.3f %.3f %s" $net $x $y [join $points " "]]
    }
  }
  close $table
}

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Each SRAM clock pin's gate, once it stands in for a register leaf, which
# drives 5 to 16 um to the pin
set sram_clock_gate ICGx5_ASAP7_75t_L
# Tree levels above the nearest register leaf that feed each SRAM clock
# gate. The top's tree is shallow: two levels up is its root net, which
# then ran across the band to all ten gates and set the band's registers
# apart (record of the fifth closure).
set sram_clock_lead 1
set clock_max_skew 40
# Tree buffers may stand at row ends beside a macro: the top's drop has room
# (1.64% in release 1.2), and its layout is kept as it is.
set clock_buffer_row_end_clearance {}

proc level_clock_roots {} {
}

# The tree builder balances the slices by the late clock tree path of their
# views, so the top's registers behind the test clock mux came out after the
# slices' registers. The buffers in front of the mux are cut back by that lag,
# taken at the slow corner as the mean of early and late arrivals, with each
# slice's mean inner latency from its view.
proc rise_arrival {pin {clock clk} {scene ""}} {
  set scenes {}
  if {$scene ne ""} {
    set scenes [list -scene $scene]
  }
  with_output_to_variable text {report_arrival {*}$scenes $pin}
  regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late
  return [expr {($early + $late) / 2.0}]
}

# The slice's mean clock arrival at its registers, from its pin, at the slow
# corner, as its views give it.
proc slice_inner_latency {{clock clk}} {
  set file [open [file rootname [macro_lib snr_slice]].arrival]
  set text [read $file]
  close $file
  if {![regexp -line "^$clock (\\S+)$" $text -> arrival]} {
    error "no arrival of $clock in the slice's views"
  }
  return $arrival
}

proc level_after_tree {} {
  estimate_parasitics -placement
  set inner [slice_inner_latency]
  set slices {}
  foreach slice [instances_of snr_slice] {
    lappend slices [expr {[rise_arrival [get_pins [$slice getName]/clk]] + $inner}]
  }
  set slice_mean [expr {[tcl::mathop::+ {*}$slices] / [llength $slices]}]
  set ::clock_tree_built 1
  set top_mean [mean_clock_arrival clk]
  set lag [expr {$top_mean - $slice_mean}]
  puts [format "clock lag of the top's registers behind the slices' %.1f ps" $lag]

  set mux_pin [[[block] findInst u_clock_mux.u_cell] findITerm A1]
  set mux_arrival [rise_arrival [get_pins u_clock_mux.u_cell/A1]]
  set best [$mux_pin getNet]
  set best_error $lag
  set net $best
  while {[set driver [driver_of $net]] ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set upstream [driver_of $net]
    if {$upstream eq "NULL"} {
      break
    }
    set cut [expr {$mux_arrival - [rise_arrival [get_pins [$upstream getName]/Y]]}]
    if {abs($lag - $cut) < abs($best_error)} {
      set best $net
      set best_error [expr {$lag - $cut}]
    }
  }
  if {$best eq [$mux_pin getNet]} {
    return
  }

  set old [$mux_pin getNet]
  $mux_pin disconnect
  $mux_pin connect $best
  while {[llength [$old getITerms]] == 1} {
    set driver [driver_of $old]
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
  puts [format "mux input moved to %s, lag left %.1f ps" [$best getName] $best_error]
}

# repairs after the tree
# Hold repair leaves setup at least this slack, which sign-off's setup goal
# of 25 ps needs with the routes still to come.
set hold_setup_floor 30
set setup_margin 10
set hold_margin 5

# no area recovery at the top, which has room under its area target
set recover_setup_margin {}

# ECO on the detailed routes
# Extraction of the detailed routes sees a few slews and holds that the
# global routes' estimates left just inside their limits. Hold keeps 7 ps
# here, so that sign-off reads at least 5.
set eco_repairs 1
# Crosstalk bound (flow/eco.tcl): late paths sized up under it, and holds
# under it brought up to -25 ps, where the port paths from the contribution
# inputs and partial_ready stood at -54 ps at the slow corner on the base
# layout of release 1.6 (133 hold cells on that layout).
set eco_bound_sizing 1
set eco_bound_hold_floor -25
set eco_bound_passes 3
# Paths into the slices take 15 ps more in that repair: flat timing under
# the bound read a path into a slice 20 ps worse than the top alone, from the
# slice's own clock tree.
set eco_bound_block_pins {u_slice*/clk u_slice*/scan_clk}
set eco_bound_block_margin 15
# the repairs' constraints' hold uncertainty, to which that margin is added
set clock_hold_uncertainty 10
set eco_slew_margin 3
set eco_hold_margin 7
set eco_lift_slew 300

# global route
# Extraction read one net 0.3% over the slew limit that the global routes
# had left just under it.
set repair_slew_margin 10
set routing_adjustments {M2 0.2 M3 0.2 M4 0.1 M5 0.2 M6 0.1 M7 0.2}

# spare cells (plan, section "Spare cells"). The band and the strip are long
# and thin, so the top needs more clusters for its area than the slice, and
# each cluster holds one of every kind to stay within 2% of the top's cells.
# The sign-off goals for cell count and area hold 432 spare and tie cells
# (45.665 um2) in 36 clusters.
set spare_clusters 36
set spare_kinds {
  inv   INVx2_ASAP7_75t_R    2
  buf   BUFx2_ASAP7_75t_R    1
  nand2 NAND2x1_ASAP7_75t_R  1
  nor2  NOR2x1_ASAP7_75t_R   1
  aoi21 AOI21x1_ASAP7_75t_R  1
  oai21 OAI21x1_ASAP7_75t_R  1
  xor2  XOR2x2_ASAP7_75t_R   1
  mux   AO22x1_ASAP7_75t_R   1
  flop  DFFHQNx1_ASAP7_75t_R 1
}
