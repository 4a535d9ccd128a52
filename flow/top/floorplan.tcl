set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/../line/scan.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $::env(PARTITION_VIEW).lef
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

# outline from the partition row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  } else {
    set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
  }
}
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]

set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The partitions fill the die from edge to edge, and the die is half as tall as it is wide.
# The core stops one row short of the north edge, so the rails stay inside the die.
set width [expr {4 * $partition_width + 3 * $partition_channel}]
set rows [expr {int(ceil(($die_aspect_ratio * $width - $partition_height - $row_height) / $row_height))}]
set core_y1 [expr {ceil($partition_height / $row_height) * $row_height}]
set height [expr {$core_y1 + $rows * $row_height + $row_height}]
set strip_area [expr {$width * ($height - $row_height - $core_y1)}]
set scan_area [scan_area_increase]

puts [format "floorplan: outline %.2f x %.2f um, %.0f um2, aspect %.3f" \
  $width $height [expr {$width * $height}] [expr {$height / $width}]]
puts [format "floorplan: top cells %.0f um2 and scan %.0f um2 in a strip of %.0f um2 (%.1f%%)" \
  $cell_area $scan_area $strip_area [expr {100 * ($cell_area + $scan_area) / $strip_area}]]
if {($cell_area + $scan_area) / $strip_area > $top_utilization_limit} {
  error "the top's cells do not fit the strip above the partitions"
}

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $row_height $width [expr {$height - $row_height}]] -site CoreSite

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Partitions abut the south edge, unmirrored, from u_line0 in the west. Their own core starts
# one row up, so the die edge here is their outline.
set pitch [expr {$partition_width + $partition_channel}]
set index 0
foreach inst $partitions {
  set x [expr {$index * $pitch}]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] 0
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.2f 0.00 R0" [$inst getName] $x]
  incr index
}

# The channels between partitions get no rows, as only the line clock and reset run through the
# centre one. The first row above the partitions is dropped too, so its rail clears their edge.
cut_rows -halo_width_x [expr {$partition_channel / 2.0}] -halo_width_y 1.0

# Keep-out for the process monitor, against the partition row over the east half of u_line2.
# Rows are removed under it as well, so no rail crosses it.
set keepout_x2 [expr {2 * $pitch + $partition_width}]
set keepout_x1 [expr {$keepout_x2 - $keepout_size}]
set keepout_y1 $partition_height
set keepout_y2 [expr {$keepout_y1 + $keepout_size}]
set keepout [list $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]
create_blockage -region $keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  create_obstruction -region $keepout -layer $layer
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y1 * $dbu || [$box yMin] >= $keepout_y2 * $dbu} {
    continue
  }
  if {[$box xMax] <= $keepout_x1 * $dbu || [$box xMin] >= $keepout_x2 * $dbu} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set left_sites [expr {int(($keepout_x1 * $dbu - [$box xMin]) / $spacing)}]
  set right_x [expr {int(ceil($keepout_x2 * $dbu / $spacing)) * $spacing}]
  set right_sites [expr {int(([$box xMax] - $right_x) / $spacing)}]
  set x0 [$box xMin]
  set y0 [$box yMin]
  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $x0 $y0 $orient HORIZONTAL $left_sites $spacing
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $right_x $y0 $orient HORIZONTAL $right_sites $spacing
  }
}
puts [format "floorplan: keep-out %.2f %.2f %.2f %.2f" {*}$keepout]

# Drop buses enter each partition straight from the south edge, so every top pin is put exactly
# on the partition pin that its net reaches.
proc partition_pin {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return NULL
}

set placed 0
foreach bterm [$block getBTerms] {
  if {![string match drop* [$bterm getName]]} {
    continue
  }
  set iterm [partition_pin $bterm]
  if {$iterm eq "NULL"} {
    error "[$bterm getName] reaches no partition"
  }
  set box [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set size_x [expr {double([$box xMax] - [$box xMin]) / $dbu}]
  set size_y [expr {double([$box yMax] - [$box yMin]) / $dbu}]
  place_pin -pin_name [$bterm getName] -layer [$layer getName] \
    -location [list $centre_x [expr {$size_y / 2.0}]] -pin_size [list $size_x $size_y]
  incr placed
}
puts "floorplan: $placed drop pins placed on their partition pins"

# remaining pins by interface, the stream output in the middle 800 um of the north edge
set centre [expr {$width / 2.0}]
set north_half_span 400.0
set north_pins {}
set west_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || [string match drop* $name]} {
    continue
  }
  if {[regexp {^(m_axis_|core_clk|core_rst_n)} $name]} {
    lappend north_pins $name
  } elseif {[regexp {^(line_clk|line_rst_n)$} $name]} {
    lappend south_pins $name
  } else {
    lappend west_pins $name
  }
}
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$centre - $north_half_span}]-[expr {$centre + $north_half_span}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {2 * $pitch - $partition_channel}]-[expr {2 * $pitch}]
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$core_y1 + 20}]-[expr {$height - 20}]
place_pins -hor_layers Metal3 -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks

# scan flops
set scan_count [replace_scan_flops scan_en]
puts "floorplan: $scan_count flops replaced by scan flops"

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
