source [file dirname [info script]]/common.tcl
load_stage

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the core straps off the areas that the level reserves, such as the
# band's west pin field at the top, by a temporary routing obstruction that
# the grid builder avoids.
set reserved {}
foreach {layer box} [level_strap_keepouts] {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lassign $box x0 y0 x1 y1
  lappend reserved [odb::dbObstruction_create [block] $tech_layer \
    [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
}

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $core_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
level_upper_grid

# SRAM grid
# Their supply pins lie on M4 under the core's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fake.*} -halo $sram_grid_halo
add_pdn_connect -grid sram -layers {M4 M5}
level_sram_grid

pdngen

foreach obstruction $reserved {
  odb::dbObstruction_destroy $obstruction
}
level_after_grid
save_stage
