set flow_dir [file dirname [info script]]
set level [expr {$::env(DESIGN_NAME) eq "vcatrx_line" ? "line" : "top"}]
source $flow_dir/../$level/settings.tcl
source $flow_dir/../eco/netlist.tcl
source $flow_dir/../eco/placement.tcl
source $flow_dir/settings.tcl
set corners $repair_corners
source $flow_dir/../$level/load.tcl
source $flow_dir/../line/reports.tcl

set ::clock_tree_built 1
read_constraints
propagate_clocks
set_routing_layers -signal [join $routing_layers -]
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# The spares connect only to their tie nets. The router also moves released wires where they
# shut a spare's pins in.
set ties [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $spare_prefix* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      if {![string match $spare_prefix* [$net getName]]} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is on the released net [$net getName]"
      }
      dict set ties $net 1
    }
  }
}
lassign [route_again [dict keys $ties] $::env(REPORTS_DIR)/2_route_drc.rpt $::env(REPORTS_DIR)/2_route_antennas.txt] wired antennas
puts "route: [dict size $ties] tie nets routed"
puts "route: $antennas antenna violations"

estimate_parasitics -global_routing
report_stage 2_route

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
