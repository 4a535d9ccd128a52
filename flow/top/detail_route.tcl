set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corners $repair_corners
source $flow_dir/load.tcl

set ::clock_tree_built 1
read_constraints
propagate_clocks
set_routing_layers -signal [join $routing_layers -]

# Fill goes in before the router, so that the router sees it.
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $::env(REPORTS_DIR)/7_route_drc.rpt -or_seed $route_seed -verbose 1
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/7_route_antennas.txt]
puts "detailed route: $antennas antenna violations"

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
