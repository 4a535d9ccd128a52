# placement and routing steps shared by the ECO stages

# fillers of the block as {inst x y area}, in the block's order
proc filler_list {} {
  set fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $::fill_cells} {
      continue
    }
    lassign [inst_center $inst] x y
    lappend fillers [list $inst $x $y [expr {double([$master getWidth]) * [$master getHeight]}]]
  }
  return $fillers
}

# Filler nearest the points is taken out until the free area reaches the given one. Fillers are
# bucketed on a grid so that each one looks only at the points near it. Returns the removed
# fillers, the freed area and the distance of the last one, all in database units.
proc remove_filler_near {fillers points area} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bucket [expr {20.0 * $dbu}]
  set reach 4
  set near [dict create]
  foreach point $points {
    set column [expr {int([lindex $point 0] / $bucket)}]
    set row [expr {int([lindex $point 1] / $bucket)}]
    for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
      for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
        dict lappend near "$i $j" $point
      }
    }
  }
  set candidates {}
  foreach filler $fillers {
    lassign $filler inst x y size
    set key "[expr {int($x / $bucket)}] [expr {int($y / $bucket)}]"
    if {![dict exists $near $key]} {
      continue
    }
    set nearest {}
    foreach point [dict get $near $key] {
      set far [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$nearest eq "" || $far < $nearest} {
        set nearest $far
      }
    }
    lappend candidates [list $nearest $inst $size]
  }
  set freed 0.0
  set removed {}
  set radius 0.0
  foreach candidate [lsort -real -index 0 $candidates] {
    if {$freed >= $area} {
      break
    }
    lassign $candidate radius inst size
    set freed [expr {$freed + $size}]
    odb::dbInst_destroy $inst
    lappend removed $inst
  }
  if {$freed < $area} {
    error "only [format %.1f [expr {$freed / $dbu / $dbu}]] um2 of filler near the wanted places"
  }
  return [list $removed $freed $radius]
}

# Every cell but the new ones is locked while they are legalized. Returns each one's state.
proc lock_released {new_insts} {
  set new [dict create]
  foreach inst $new_insts {
    dict set new $inst 1
  }
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $new $inst]} {
      continue
    }
    dict set before $inst [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
    $inst setPlacementStatus LOCKED
  }
  return $before
}

proc unlock_released {before} {
  dict for {inst state} $before {
    $inst setPlacementStatus [lindex $state 0]
  }
}

proc count_moved {before} {
  set moved 0
  dict for {inst state} $before {
    if {[$inst getLocation] ne [lindex $state 1] || [$inst getOrient] ne [lindex $state 2]} {
      puts "place: released cell [$inst getName] moved"
      incr moved
    }
  }
  return $moved
}

# Each net loses its wires and is routed again, globally and in detail. Returns how many of the
# nets had wires, and the antenna violations after routing.
proc route_again {nets drc_report antenna_report} {
  global_route -start_incremental
  set wired 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wired
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -or_seed $::route_seed -verbose 1
  set antennas [check_antennas -report_file $antenna_report]
  return [list $wired $antennas]
}
