# Metal-only change on the routed top: spares rewired by the edit table,
# then only the changed nets routed, every other wire held
source [file dirname [info script]]/common.tcl

read_views
read_def $stage_input
set eco_layers $::env(ECO_LAYERS)
set eco_bottom [lindex [split $eco_layers -] 0]
set eco_top [lindex [split $eco_layers -] 1]

# edits
set lost_pins [dict create]
set gained_pins [dict create]
set new_nets {}
proc eco_connect {instance pin old new} {
  global lost_pins gained_pins new_nets
  set inst [[block] findInst $instance]
  if {$inst eq "NULL"} {
    error "metal eco: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: no pin $instance/$pin"
  }
  set net [$iterm getNet]
  set current [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$current ne $old} {
    error "metal eco: $instance/$pin is on $current, the table says $old"
  }
  if {$net ne "NULL"} {
    $iterm disconnect
    dict lappend lost_pins $old $iterm
  }
  set target [[block] findNet $new]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create [block] $new]
    $target setSigType SIGNAL
    lappend new_nets $new
  }
  $iterm connect $target
  dict lappend gained_pins $new $iterm
}
source $::env(ECO_EDITS)

# A net that loses a pin is routed again whole. A net that only gains pins
# keeps its wires, which the router loads as they are, and gets a branch to
# the new pins.
set rerouted {}
foreach name [dict keys $lost_pins] {
  set net [[block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
set branches {}
foreach name [dict keys $gained_pins] {
  if {![dict exists $lost_pins $name] && $name ni $new_nets} {
    lappend branches $name
  }
}
set routed [concat $rerouted $new_nets $branches]

# Held nets: every other net's wires become special wires, which the
# routers take as fixed shapes of another net
set held 0
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getName] in $routed} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
puts "metal eco: [llength $rerouted] nets routed again, [llength $new_nets] new, [llength $branches] branches, $held held"

# Route the changed nets alone. New nets and nets routed again keep to the
# layers that the change may use; a branch net's wires above them stay.
set_routing_layers -signal $signal_layers -clock $clock_layers
hold_net_layers $eco_bottom-$eco_top [lmap name $routed {[block] findNet $name}]
global_route -guide_file $reports/metal_eco_guides.txt -allow_congestion \
  -congestion_report_file $reports/metal_eco_congestion.rpt
detailed_route -output_drc $reports/metal_eco_drc.rpt -droute_end_iter 30

set handle [open $::env(ECO_NET_LIST) w]
foreach name $rerouted {
  puts $handle "rerouted $name"
}
foreach name $new_nets {
  puts $handle "new $name"
}
foreach name $branches {
  puts $handle "branch $name"
}
close $handle
write_def $stage_output
