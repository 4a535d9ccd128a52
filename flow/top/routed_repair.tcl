set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/../eco/placement.tcl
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

# extracted wires
set spef $::env(REPORTS_DIR)/7_repair_extracted
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $spef.spef
write_corner_spefs $spef.spef $spef
foreach name $corners {
  read_spef -corner $name ${spef}_$name.spef
  read_spef -corner shift_$name ${spef}_$name.spef
}
report_stage 7_repair_before

# cell masters as routed
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    continue
  }
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair on the routed wires sizes cells and adds buffers only, for the load and slew limits and
# then for setup, and leaves the clock tree as it is. Filler is taken out first, so that a larger
# cell or a buffer finds room beside its place.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
  }
}
repair_design -slew_margin $routed_eco_limit_margin -cap_margin $routed_eco_limit_margin {*}$port_repair_options
repair_timing -setup -setup_margin $routed_eco_setup_margin -sequence {size buffer} -skip_last_gasp \
  -skip_placing_again -skip_vt_swap

# changed and new cells
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "7_repair: [llength $changed] cells sized or added"

# Only those cells are legalized, every other one stays where it was routed.
set locked [lock_released $changed]
detailed_placement
unlock_released $locked
set moved [count_moved $locked]
puts "7_repair: $moved routed cells moved"
filler_placement $fill_cells
global_connect
check_placement

# nets of the changed cells
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $net 1
    }
  }
}
lassign [route_again [dict keys $touched] $::env(REPORTS_DIR)/7_repair_drc.rpt \
  $::env(REPORTS_DIR)/7_repair_antennas.txt] wired antennas
puts "7_repair: [dict size $touched] nets routed again, $wired of them had wires"
puts "7_repair: $antennas antenna violations"

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
