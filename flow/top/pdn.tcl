set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl
source $flow_dir/../line/supply_pins.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# partition row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
set first [[lindex $partitions 0] getBBox]
set second [[lindex $partitions 1] getBBox]
set partition_width [expr {double([$first xMax] - [$first xMin]) / $dbu}]
set partition_pitch [expr {double([$second xMin] - [$first xMin]) / $dbu}]

# TopMetal1 stripes stop at the partitions, which own that layer. Their pitch divides the
# partition pitch, so a VDD and VSS pair runs down every channel and ties the TopMetal2 stripes
# over the partition row to the grid of the strip above it.
set stripe_width 3.5
set stripe_spacing 2.0
set channel_margin [expr {($partition_pitch - $partition_width - 2 * $stripe_width - $stripe_spacing) / 2.0}]
set stripe_count [expr {round($partition_pitch / 75.6)}]
set stripe_pitch [expr {round($partition_pitch / $stripe_count / 0.005) * 0.005}]
set stripe_offset [expr {fmod($partition_width + $channel_margin + $stripe_width / 2.0, $stripe_pitch)}]
puts [format "pdn: TopMetal1 pitch %.3f um, offset %.3f um, %.2f um from the partitions in each channel" \
  $stripe_pitch $stripe_offset $channel_margin]

# core grid, pinned on TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -spacing $stripe_spacing -pitch $stripe_pitch -offset $stripe_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -spacing 5.0 -pitch 75.6 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The partitions' TopMetal1 supply pins join the TopMetal2 stripes above them.
set partition_cells [lsort -unique [lmap inst $partitions {[$inst getMaster] getName}]]
define_pdn_grid -name partition -macro -cells $partition_cells
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen
keep_supply_pins $supply_pin_layer

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
