set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corners $repair_corners
source $flow_dir/load.tcl
source $flow_dir/../line/reports.tcl

set_routing_layers -signal [join $routing_layers -]
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
estimate_parasitics -placement

# core_clk, line_clk and reg_clk trees
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}$tree_options
propagate_clocks

# Port budgets count from the mean clock arrival at the registers, which only exists now.
set ::clock_tree_built 1
read_constraints
propagate_clocks
estimate_parasitics -placement
foreach name $corners {
  report_clock_latency -scenes $name > $::env(REPORTS_DIR)/5_cts_latency_$name.txt
}
report_stage 5_cts_tree

# setup first, then hold
repair_design {*}$port_repair_options
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement
estimate_parasitics -placement
report_stage 5_cts

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
