set flow_dir [file dirname [info script]]
source $flow_dir/../top/settings.tcl
source $flow_dir/settings.tcl
source $flow_dir/netlist.tcl
source $flow_dir/placement.tcl
set corners {slow_1p08V_125C}
source $flow_dir/../top/libraries.tcl

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_new {inst} {
  set name [string map {\\ {}} [$inst getName]]
  return [expr {[string match $::cell_prefix* $name] || [string match u_octet_count.* $name]}]
}

set new_insts {}
foreach inst [$block getInsts] {
  if {[is_new $inst]} {
    lappend new_insts $inst
  }
}
set new_area 0.0
foreach inst $new_insts {
  set master [$inst getMaster]
  set new_area [expr {$new_area + double([$master getWidth]) * [$master getHeight]}]
}
puts "place: [llength $new_insts] new cells, [format %.1f [expr {$new_area / $dbu / $dbu}]] um2"

# Wanted places: each new cell moves to the mean of what it connects to, where a released net
# pulls by its driver, or by its loads when a new cell drives it.
set attractors [dict create]
foreach inst $new_insts {
  set fixed {}
  set movable {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set new_driver [expr {[net_driver $net] ne "NULL" && [is_new [[net_driver $net] getInst]]}]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[is_new $other_inst]} {
        lappend movable $other_inst
      } elseif {[$other isOutputSignal] || $new_driver} {
        lappend fixed [inst_center $other_inst]
      }
    }
  }
  dict set attractors $inst [list $fixed $movable]
}
set anchor {0.0 0.0}
set count 0
dict for {inst pair} $attractors {
  foreach point [lindex $pair 0] {
    set anchor [list [expr {[lindex $anchor 0] + [lindex $point 0]}] [expr {[lindex $anchor 1] + [lindex $point 1]}]]
    incr count
  }
}
set anchor [lmap value $anchor { expr {$value / $count} }]
set wanted [dict create]
foreach inst $new_insts {
  dict set wanted $inst $anchor
}
for {set round 0} {$round < 200} {incr round} {
  foreach inst $new_insts {
    lassign [dict get $attractors $inst] fixed movable
    set points $fixed
    foreach other $movable {
      lappend points [dict get $wanted $other]
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set wanted $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# Filler nearest the wanted places is taken out until the free area is enough.
lassign [remove_filler_near [filler_list] [dict values $wanted] [expr {$free_area_ratio * $new_area}]] removed freed radius
puts "place: [llength $removed] fillers removed, [format %.1f [expr {$freed / $dbu / $dbu}]] um2, within [format %.1f [expr {$radius / $dbu}]] um of a wanted place"

# Only the new cells may move: every other cell is locked while they are legalized.
set before [lock_released $new_insts]
foreach inst $new_insts {
  lassign [dict get $wanted $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# The merge grouped the flops on their clock, reset and scan-enable leaves by name. Once the flops
# are placed, each kind is grouped again by place, by cutting the set in two along its longer side
# until there is one group for each leaf, and each leaf is legalized again at the centre of its
# group, so that no leaf drives flops spread over the whole ECO.
proc cut_groups {pins count} {
  if {$count <= 1} {
    return [list $pins]
  }
  set xs [lmap iterm $pins { lindex [iterm_point $iterm] 0 }]
  set ys [lmap iterm $pins { lindex [iterm_point $iterm] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap iterm $pins { list $iterm [lindex [iterm_point $iterm] $axis] }]]
  set first [expr {$count / 2}]
  set size [expr {int(round(double([llength $pins]) * $first / $count))}]
  set lower [lmap pair [lrange $sorted 0 [expr {$size - 1}]] { lindex $pair 0 }]
  set upper [lmap pair [lrange $sorted $size end] { lindex $pair 0 }]
  return [concat [cut_groups $lower $first] [cut_groups $upper [expr {$count - $first}]]]
}

set leaves {}
foreach kind {clock reset scan_enable} {
  set kind_leaves [lsort -dictionary [lmap inst $new_insts {
    expr {[string match "$cell_prefix${kind}_leaf_*" [$inst getName]] ? $inst : [continue]}
  }]]
  set pins {}
  foreach leaf $kind_leaves {
    foreach iterm [[repeater_output $leaf] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
  }
  set held [dict create]
  foreach leaf $kind_leaves {
    set net [repeater_output $leaf]
    dict set held $net [$net isDoNotTouch]
    $net setDoNotTouch 0
  }
  foreach leaf $kind_leaves group [cut_groups $pins [llength $kind_leaves]] {
    set net [repeater_output $leaf]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    set points [lmap iterm $group { iterm_point $iterm }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set master [$leaf getMaster]
    $leaf setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    lappend leaves $leaf
  }
  dict for {net mark} $held {
    $net setDoNotTouch $mark
  }
  puts "place: [llength $pins] $kind pins grouped again by place over [llength $kind_leaves] leaves"
}
foreach inst $new_insts {
  $inst setPlacementStatus [expr {$inst in $leaves ? "PLACED" : "LOCKED"}]
}
detailed_placement
foreach inst $new_insts {
  $inst setPlacementStatus PLACED
}
unlock_released $before

set moved [count_moved $before]
if {$moved > 0} {
  error "$moved released cells moved"
}
set shifts {}
foreach inst $new_insts {
  lappend shifts [expr {[distance [inst_center $inst] [dict get $wanted $inst]] / $dbu}]
}
set shifts [lsort -real $shifts]
puts "place: new cells [format %.1f [lindex $shifts end]] um from their wanted places at most, median [format %.1f [lindex $shifts [expr {[llength $shifts] / 2}]]] um"

filler_placement -prefix $fill_prefix $fill_cells
global_connect
check_placement

write_db $::env(STAGE_OUTPUT).odb
