set flow_dir [file dirname [info script]]
source $flow_dir/../top/settings.tcl
source $flow_dir/settings.tcl
source $flow_dir/netlist.tcl
source $flow_dir/placement.tcl
set corners $repair_corners
source $flow_dir/../top/load.tcl
source $flow_dir/../line/reports.tcl

set ::clock_tree_built 1
read_constraints
propagate_clocks
set_routing_layers -signal [join $routing_layers -]
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Every net with a pin on a new cell loses its wires and is routed again: the new nets, and the
# released nets that gained a load or, at the read-data register and the scan_out buffer, changed
# a pin.
set touched [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match $cell_prefix* $name] && ![string match u_octet_count.* $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $net 1
    }
  }
}
lassign [route_again [dict keys $touched] $::env(REPORTS_DIR)/3_route_drc.rpt $::env(REPORTS_DIR)/3_route_antennas.txt] wired antennas
puts "route: [dict size $touched] nets touched, $wired of them released nets with wires"
puts "route: $antennas antenna violations"

estimate_parasitics -global_routing
report_stage 3_route

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
