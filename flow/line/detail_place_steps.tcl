set_routing_layers -signal [join $routing_layers -]

# A buffer at every port that switches. buffer_ports passes over the scan inputs, which the
# functional constraints hold constant, so those get theirs by hand.
buffer_ports
foreach port [get_ports {scan_en scan_mode scan_in*}] {
  set name [regsub -all {[^A-Za-z0-9]+} [get_full_name $port] _]
  insert_buffer -buffer_cell $port_buffer_cell -net [get_full_name [get_nets -of_objects $port]] \
    -buffer_name port_buffer_$name -net_name port_net_$name
}

# reset trees, ahead of fanout repair
source [file join [file dirname [info script]] reset_tree.tcl]
build_reset_trees $reset_leaf_cell $reset_branch_cell $reset_fanout

# limits, then legal sites
estimate_parasitics -placement
repair_design {*}$port_repair_options
detailed_placement
optimize_mirroring
check_placement

# every cell on the grid
check_power_grid -net VDD
check_power_grid -net VSS

# placed timing at the slow corner
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement
report_worst_paths $reports/placed_paths.txt 20
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/placed_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_limits.txt
foreach clock [all_clocks] {
  set name [get_name $clock]
  set ends [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
  if {[llength $ends]} {
    puts "placed: $name worst setup slack [sta::format_time [[lindex $ends 0] slack] 3] ns"
  }
}
report_worst_slack -max
report_tns
report_design_area

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
