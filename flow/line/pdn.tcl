set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl
source $flow_dir/supply_pins.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails join the TopMetal1 stripes through stacked vias. The stripes run the full height
# of the partition and are its supply pins, which the top joins from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -spacing 5.0 -pitch 75.6 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The SRAM supply pins run upright on Metal4 over the whole macro. Metal5 straps cross them and
# carry the current up to TopMetal1, so signals stay off Metal5 over the macros.
define_pdn_grid -name sram -macro -cells $sram_cell -grid_over_pg_pins
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

keep_supply_pins $supply_pin_layer

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
