set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corners $repair_corners
source $flow_dir/load.tcl
source $flow_dir/reports.tcl
source $flow_dir/repair.tcl

set ::clock_tree_built 1
read_constraints
propagate_clocks

set_routing_layers -signal [join $routing_layers -]
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# A diode at every input pin protects the gates behind it, whatever wire the top joins to it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set diode [odb::dbInst_create $block $diode_master input_diode_$diodes]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
puts "global route: $diodes input diodes"
global_connect
detailed_placement
check_placement

global_route -congestion_report_file $::env(REPORTS_DIR)/6_congestion.rpt

# antennas by diodes, with a margin below the kit's ratios
repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
check_antennas -report_file $::env(REPORTS_DIR)/6_antennas.txt

# repair on routed wire estimates
estimate_parasitics -global_routing
report_stage 6_groute_before_repair
global_route -start_incremental
repair_design {*}$port_repair_options -slew_margin $slew_margin -cap_margin $cap_margin \
  -max_wire_length $max_wire_length
repair_setup_and_hold $routed_setup_margin $hold_margin $sram_hold_uncertainty

# Timing repair can leave a net over its slew or load limit, so those limits get a last pass.
repair_design {*}$port_repair_options -slew_margin $slew_margin -cap_margin $cap_margin \
  -max_wire_length $max_wire_length
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_stage 6_groute

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
