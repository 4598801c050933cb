# Bad floorplan for the floorplan check: the first partial-store SRAM turned
# to R0, so its pins face the core edge, and a cell dropped into its keep-out.
set sram [lindex [instances_of fakeram_256x64] 0]
$sram setPlacementStatus PLACED
$sram setOrient R0
set box [$sram getBBox]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAP* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMax] + [dbu 0.5]}] [$box yMin]
    break
  }
}
