set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corners $repair_corners
source $flow_dir/load.tcl
source $flow_dir/../line/reports.tcl

set ::clock_tree_built 1
read_constraints
propagate_clocks

set_routing_layers -signal [join $routing_layers -]
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# The global router leaves some overflow west of u_line2, where every wire from the two eastern
# partitions crosses the strip. It is passed on to the detailed router, whose result sign-off
# judges.
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/6_congestion.rpt

# antennas by diodes, with a margin below the kit's ratios
repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
check_antennas -report_file $::env(REPORTS_DIR)/6_antennas.txt

# repair on routed wire estimates
estimate_parasitics -global_routing
report_stage 6_groute_before_repair
global_route -start_incremental
repair_design {*}$port_repair_options -slew_margin $slew_margin -cap_margin $cap_margin \
  -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $hold_margin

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
