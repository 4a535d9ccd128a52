set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/scan.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_cell.lef
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

# outline from the synthesized area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
if {[llength $macros] != 4} {
  error "expected four SRAM macros, found [llength $macros]"
}
set scan_area [scan_area_increase]
set final_cell_area [expr {($cell_area + $scan_area) * (1.0 + $area_allowance)}]
set core_area [expr {($final_cell_area + $macro_area) / $core_utilization}]

set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

set width [expr {sqrt($core_area / $core_aspect_ratio)}]
set least_width [expr {2 * $macro_width + $corridor_min_width}]
if {$width < $least_width} {
  puts "floorplan: width raised from [format %.1f $width] to [format %.1f $least_width] um for the corridors"
  set width $least_width
}

# The core stops one row short of the north and south edges, so the rails stay inside the die.
set edge_margin $row_height
set width [expr {ceil($width / $site_width) * $site_width}]
set rows [expr {int(ceil(($core_aspect_ratio * $width - 2 * $edge_margin) / $row_height))}]
set height [expr {$rows * $row_height + 2 * $edge_margin}]
set core_height [expr {$rows * $row_height}]

puts [format "floorplan: cells %.0f um2, scan %.0f um2, allowance %.0f%%, macros %.0f um2" \
  $cell_area $scan_area [expr {100 * $area_allowance}] $macro_area]
puts [format "floorplan: outline %.2f x %.2f um, %.0f um2, aspect %.3f" \
  $width $height [expr {$width * $height}] [expr {$height / $width}]]
puts [format "floorplan: core %.2f x %.2f um, %.0f um2, utilization %.1f%% with the allowance" \
  $width $core_height [expr {$width * $core_height}] \
  [expr {100 * ($final_cell_area + $macro_area) / ($width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $edge_margin $width [expr {$height - $edge_margin}]] -site CoreSite

# Tracks follow the cells' pin grid, not the layer pitch of the technology LEF.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros sit in the corners of the core. The south pair is mirrored so that every macro
# has its pins on the edge that faces the central logic band.
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set east_x [expr {$width - $macro_width}]
set north_y [expr {$height - $edge_margin - $macro_height}]
set corners [list \
  [list 0 $edge_margin MX] \
  [list $east_x $edge_margin MX] \
  [list 0 $north_y R0] \
  [list $east_x $north_y R0]]
foreach inst $macros corner $corners {
  lassign $corner x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.2f %.2f %s" [$inst getName] $x $y $orientation]
}

# Rows are cut around each macro, which leaves a halo free of cells. The pin edge gets a narrow
# halo only, because the read data registers belong right at the macro.
cut_rows -halo_width_x $macro_halo -halo_width_y $pin_edge_halo -row_min_width 10

# The corridors between the macro pairs carry the wires of every pin. A partial blockage keeps
# logic from crowding them.
set corridor_x1 [expr {$macro_width + $macro_halo}]
set corridor_x2 [expr {$width - $macro_width - $macro_halo}]
create_blockage -region [list $corridor_x1 0 $corridor_x2 [expr {$edge_margin + $macro_height}]] -max_density $corridor_max_density
create_blockage -region [list $corridor_x1 $north_y $corridor_x2 $height] -max_density $corridor_max_density

# pins
set south_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[string match drop_* [$bterm getName]]} {
    lappend south_pins [$bterm getName]
  } else {
    lappend north_pins [$bterm getName]
  }
}
set pin_x1 [format %.2f $corridor_x1]
set pin_x2 [format %.2f $corridor_x2]
set_io_pin_constraint -pin_names $south_pins -region bottom:$pin_x1-$pin_x2
set_io_pin_constraint -pin_names $north_pins -region top:$pin_x1-$pin_x2
place_pins -hor_layers Metal3 -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks

# scan flops
set scan_count [replace_scan_flops scan_en]
puts "floorplan: $scan_count flops replaced by scan flops"

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
