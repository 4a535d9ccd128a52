set flow_dir [file dirname [info script]]
set level [expr {$::env(DESIGN_NAME) eq "vcatrx_line" ? "line" : "top"}]
source $flow_dir/../$level/settings.tcl
source $flow_dir/../eco/settings.tcl
source $flow_dir/../eco/netlist.tcl
source $flow_dir/../eco/placement.tcl
source $flow_dir/settings.tcl
set corners {slow_1p08V_125C}
source $flow_dir/../$level/libraries.tcl

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {$bin_size * $dbu}]

proc bin_key {x y} {
  return "[expr {int($x / $::bin)}] [expr {int($y / $::bin)}]"
}

proc is_target {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match BLOCK* [$master getType]] || $name in $::fill_cells} {
    return 0
  }
  if {[string match sg13g2_decap_* $name] || $name in [list $::tie_low_cell $::tie_high_cell $::antenna_cell]} {
    return 0
  }
  return [expr {![string match $::spare_prefix* [$inst getName]]}]
}

proc euclid {x1 y1 x2 y2} {
  return [expr {hypot($x1 - $x2, $y1 - $y2)}]
}

# group area
set group_cells {}
foreach {kind master count} $group_mix {
  lappend group_cells {*}[lrepeat $count $master]
}
set group_area 0.0
set low_pins 0
set high_pins 0
foreach name $group_cells {
  set master [$db findMaster $name]
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight]}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      if {[$mterm getName] in $tied_high_pins} {
        incr high_pins
      } else {
        incr low_pins
      }
    }
  }
}
set tie_cells [expr {($low_pins + $tie_fanout - 1) / $tie_fanout + ($high_pins + $tie_fanout - 1) / $tie_fanout}]
set tie_area [expr {double([[$db findMaster $tie_low_cell] getWidth]) * [[$db findMaster $tie_low_cell] getHeight]}]
set group_area [expr {$group_area + $tie_cells * $tie_area}]
puts "spares: [expr {[llength $group_cells] + $tie_cells}] cells a group, $low_pins pins tied low and $high_pins high, [format %.1f [expr {$group_area / $dbu / $dbu}]] um2"

# targets: logic, tree buffers and repeaters, counted in bins
set target_count 0
set target_bins [dict create]
foreach inst [$block getInsts] {
  if {![is_target $inst]} {
    continue
  }
  lassign [inst_center $inst] x y
  set key [bin_key $x $y]
  if {[dict exists $target_bins $key]} {
    lassign [dict get $target_bins $key] count sum_x sum_y
  } else {
    lassign {0 0.0 0.0} count sum_x sum_y
  }
  dict set target_bins $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  incr target_count
}
set targets {}
dict for {key value} $target_bins {
  lassign $value count sum_x sum_y
  lappend targets [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count $key]
}
set targets_by_bin [dict create]
set index 0
foreach target $targets {
  dict lappend targets_by_bin [lindex $target 3] $index
  incr index
}
puts "spares: $target_count cells in [llength $targets] bins of $bin_size um"

# Candidate places: the filler centre of each bin whose neighbourhood of 100 um holds filler for
# a group, kept with that area. Keep-out and channels have no rows, so no filler, and are never
# candidates.
set fillers [filler_list]
set filler_bins [dict create]
foreach filler $fillers {
  lassign $filler inst x y size
  set key [bin_key $x $y]
  if {[dict exists $filler_bins $key]} {
    lassign [dict get $filler_bins $key] area sum_x sum_y
  } else {
    lassign {0.0 0.0 0.0} area sum_x sum_y
  }
  dict set filler_bins $key [list [expr {$area + $size}] [expr {$sum_x + $x * $size}] [expr {$sum_y + $y * $size}]]
}
set candidates {}
dict for {key value} $filler_bins {
  lassign $key column row
  set around 0.0
  for {set i [expr {$column - 2}]} {$i <= $column + 2} {incr i} {
    for {set j [expr {$row - 2}]} {$j <= $row + 2} {incr j} {
      if {[dict exists $filler_bins "$i $j"]} {
        set around [expr {$around + [lindex [dict get $filler_bins "$i $j"] 0]}]
      }
    }
  }
  if {$around >= $group_area} {
    lassign $value area sum_x sum_y
    lappend candidates [list [expr {$sum_x / $area}] [expr {$sum_y / $area}] $around]
  }
}
puts "spares: [llength $candidates] candidate places with filler for a group within 100 um"

# target bins within a radius of each candidate
proc covers_at {radius} {
  set reach [expr {int(ceil($radius / $::bin_size)) + 1}]
  set radius [expr {$radius * $::dbu}]
  set covers {}
  foreach candidate $::candidates {
    lassign $candidate x y
    lassign [bin_key $x $y] column row
    set covered {}
    for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
      for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
        if {![dict exists $::targets_by_bin "$i $j"]} {
          continue
        }
        foreach index [dict get $::targets_by_bin "$i $j"] {
          lassign [lindex $::targets $index] target_x target_y
          if {[euclid $x $y $target_x $target_y] <= $radius} {
            lappend covered $index
          }
        }
      }
    }
    lappend covers $covered
  }
  return $covers
}

proc gain {covers index} {
  set sum 0
  foreach target [lindex $covers $index] {
    if {[dict exists $::uncovered $target]} {
      incr sum [dict get $::uncovered $target]
    }
  }
  return $sum
}

# The candidate that covers the most cells not yet covered is taken until no candidate covers
# more. Gains only fall, so a candidate's stale gain bounds its true one.
proc cover {covers} {
  set queue {}
  for {set index 0} {$index < [llength $covers]} {incr index} {
    lappend queue [list [gain $covers $index] $index]
  }
  set queue [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $queue]]
  set chosen {}
  while {[dict size $::uncovered] > 0 && [llength $queue]} {
    lassign [lindex $queue 0] stale index
    set queue [lrange $queue 1 end]
    set fresh [gain $covers $index]
    if {$fresh == 0} {
      continue
    }
    if {![llength $queue] || $fresh >= [lindex $queue 0 0]} {
      lappend chosen $index
      foreach target [lindex $covers $index] {
        dict unset ::uncovered $target
      }
      continue
    }
    set low 0
    set high [llength $queue]
    while {$low < $high} {
      set middle [expr {($low + $high) / 2}]
      if {[lindex $queue $middle 0] >= $fresh} {
        set low [expr {$middle + 1}]
      } else {
        set high $middle
      }
    }
    set queue [linsert $queue $low [list $fresh $index]]
  }
  return $chosen
}

# Coverage first, at the planned radius, then at the fallback radius for the cells that no
# candidate reaches within it. The fallback also takes places with less filler around them.
set uncovered [dict create]
set index 0
foreach target $targets {
  dict set uncovered $index [lindex $target 2]
  incr index
}
set sparse_candidates $candidates
set candidates [lmap candidate $sparse_candidates { expr {[lindex $candidate 2] >= $candidate_free_ratio * $group_area ? $candidate : [continue]} }]
set dense_candidates $candidates
set chosen [lmap index [cover [covers_at $coverage_radius]] { lindex $candidates $index }]
set fallback_groups 0
if {[dict size $uncovered] > 0} {
  set candidates $sparse_candidates
  set more [lmap index [cover [covers_at $coverage_fallback]] { lindex $candidates $index }]
  set fallback_groups [llength $more]
  lappend chosen {*}$more
}
if {[dict size $uncovered] > 0} {
  foreach index [lrange [dict keys $uncovered] 0 9] {
    lassign [lindex $targets $index] x y count
    puts "spares: $count cells at [format {%.1f %.1f} [expr {$x / $dbu}] [expr {$y / $dbu}]] uncovered"
  }
  error "[dict size $uncovered] target bins lie beyond $coverage_fallback um of every candidate place"
}
set groups [lmap candidate $chosen { lrange $candidate 0 1 }]
set candidates [lmap candidate $dense_candidates { lrange $candidate 0 1 }]
set coverage_groups [llength $groups]
set wanted_count [dict get $group_count $::env(DESIGN_NAME)]
puts "spares: $coverage_groups groups cover every cell, $fallback_groups of them at $coverage_fallback um, $wanted_count planned"

# The rest go in proportion to the placed logic: each coverage group's share of cells takes
# extra groups by highest average, and its cells are cut into as many parts of equal weight.
proc nearest_group {x y} {
  set best -1
  set best_distance {}
  set index 0
  foreach group $::groups {
    set far [euclid $x $y {*}$group]
    if {$best_distance eq "" || $far < $best_distance} {
      set best $index
      set best_distance $far
    }
    incr index
  }
  return [list $best $best_distance]
}

proc cut_weighted {members parts} {
  if {$parts <= 1 || [llength $members] < 2} {
    return [list $members]
  }
  set xs [lmap member $members { lindex $member 0 }]
  set ys [lmap member $members { lindex $member 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $members]
  set total [tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]]
  set first [expr {$parts / 2}]
  set share [expr {double($total) * $first / $parts}]
  set sum 0
  set size 0
  foreach member $sorted {
    if {$sum >= $share && $size > 0} {
      break
    }
    incr sum [lindex $member 2]
    incr size
  }
  if {$size >= [llength $sorted]} {
    set size [expr {[llength $sorted] - 1}]
  }
  return [concat [cut_weighted [lrange $sorted 0 [expr {$size - 1}]] $first] \
    [cut_weighted [lrange $sorted $size end] [expr {$parts - $first}]]]
}

set members [dict create]
foreach target $targets {
  lassign $target x y count
  dict lappend members [lindex [nearest_group $x $y] 0] [list $x $y $count]
}
set shares {}
set weights {}
for {set index 0} {$index < $coverage_groups} {incr index} {
  if {![dict exists $members $index]} {
    dict set members $index {}
  }
  lappend weights [tcl::mathop::+ 0 {*}[lmap member [dict get $members $index] { lindex $member 2 }]]
  lappend shares 1
}
for {set extra $coverage_groups} {$extra < $wanted_count} {incr extra} {
  set best 0
  for {set index 1} {$index < $coverage_groups} {incr index} {
    if {[lindex $weights $index] * ([lindex $shares $best] + 1) > [lindex $weights $best] * ([lindex $shares $index] + 1)} {
      set best $index
    }
  }
  lset shares $best [expr {[lindex $shares $best] + 1}]
}
set apart {}
foreach candidate $candidates {
  set nearest {}
  foreach group $groups {
    set far [euclid {*}$candidate {*}$group]
    if {$nearest eq "" || $far < $nearest} {
      set nearest $far
    }
  }
  lappend apart $nearest
}
for {set index 0} {$index < $coverage_groups} {incr index} {
  set parts [lindex $shares $index]
  if {$parts < 2} {
    continue
  }
  set centres {}
  foreach part [cut_weighted [dict get $members $index] $parts] {
    set total [tcl::mathop::+ {*}[lmap member $part { lindex $member 2 }]]
    set x [expr {[tcl::mathop::+ {*}[lmap member $part { expr {[lindex $member 0] * [lindex $member 2]} }]] / $total}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $part { expr {[lindex $member 1] * [lindex $member 2]} }]] / $total}]
    lappend centres [list $x $y]
  }
  set own [lindex $groups $index]
  set centres [lrange [lsort -real -index 0 [lmap centre $centres { list [euclid {*}$centre {*}$own] {*}$centre }]] 1 end]
  foreach centre $centres {
    lassign $centre far x y
    set best -1
    set best_distance {}
    set candidate_index 0
    foreach candidate $candidates {
      if {[lindex $apart $candidate_index] >= $group_separation * $dbu} {
        set far [euclid $x $y {*}$candidate]
        if {$best_distance eq "" || $far < $best_distance} {
          set best $candidate_index
          set best_distance $far
        }
      }
      incr candidate_index
    }
    if {$best < 0} {
      error "no candidate place left for an extra group near [format {%.1f %.1f} [expr {$x / $dbu}] [expr {$y / $dbu}]]"
    }
    set group [lindex $candidates $best]
    lappend groups $group
    set candidate_index 0
    foreach candidate $candidates {
      lset apart $candidate_index [expr {min([lindex $apart $candidate_index], [euclid {*}$candidate {*}$group])}]
      incr candidate_index
    }
  }
}
puts "spares: [llength $groups] groups, [expr {[llength $groups] - $coverage_groups}] of them in proportion to the logic"

# SRAM pin edges
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc sram_distance {x y} {
  set nearest {}
  foreach box $::sram_boxes {
    lassign $box x1 y1 x2 y2
    set dx [expr {max($x1 - $x, 0, $x - $x2)}]
    set dy [expr {max($y1 - $y, 0, $y - $y2)}]
    set far [expr {hypot($dx, $dy)}]
    if {$nearest eq "" || $far < $nearest} {
      set nearest $far
    }
  }
  return $nearest
}

# Cells, named by group and kind, and their tie cells. Every input is tied, RESET_B high and the
# rest low, so that a change rewires metal alone.
set new_insts {}
set wanted [dict create]
set members_of [dict create]
set group_index 0
set near_sram 0
foreach group $groups {
  set prefix $spare_prefix[format %02d $group_index]_
  set extra_delay 0
  set sram_far [sram_distance {*}$group]
  if {$sram_far ne "" && $sram_far <= $sram_edge_reach * $dbu} {
    set extra_delay $sram_delay_cells
    incr near_sram
  }
  set cells {}
  foreach {kind master count} $group_mix {
    if {$kind eq "delay"} {
      incr count $extra_delay
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [odb::dbInst_create $block [$db findMaster $master] $prefix${kind}_$index]
    }
  }
  set low {}
  set high {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] in $tied_high_pins} {
        lappend high $iterm
      } else {
        lappend low $iterm
      }
    }
  }
  foreach {pins cell output kind} [list $low $tie_low_cell L_LO tielo $high $tie_high_cell L_HI tiehi] {
    for {set index 0} {$index * $tie_fanout < [llength $pins]} {incr index} {
      set tie [odb::dbInst_create $block [$db findMaster $cell] $prefix${kind}_$index]
      set net [odb::dbNet_create $block $prefix${kind}_net_$index]
      [$tie findITerm $output] connect $net
      foreach iterm [lrange $pins [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend cells $tie
    }
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
    dict set wanted $inst $group
    lappend new_insts $inst
  }
  dict set members_of $group_index $cells
  incr group_index
}
puts "spares: [llength $new_insts] cells in [llength $groups] groups, $near_sram of them near an SRAM pin edge"

# Runs of abutting fillers, by row. Each spare goes into the nearest run with room for it, widest
# cells first, next to its group's place, and the fillers under it are taken out. The spares then
# sit on free sites, so the legalizer only confirms them.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set runs {}
set rows [dict create]
foreach filler $fillers {
  set inst [lindex $filler 0]
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

dict for {row pieces} $rows {
  set run {}
  foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece x1 x2 inst
    if {[llength $run] && [lindex $run 1] == $x1} {
      lset run 1 $x2
      lset run 3 [linsert [lindex $run 3] end $inst]
    } else {
      if {[llength $run]} {
        lappend runs $run
      }
      set run [list $x1 $x2 $row [list $inst] [$inst getOrient]]
    }
  }
  if {[llength $run]} {
    lappend runs $run
  }
}
set gone [dict create]

set window [expr {150.0 * $dbu}]
set removed_total 0
set farthest 0.0
dict for {group_index cells} $members_of {
  lassign [dict get $wanted [lindex $cells 0]] px py
  set near {}
  set others {}
  foreach run $runs {
    lassign $run x1 x2 y
    if {abs($y - $py) <= $window && $x2 >= $px - $window && $x1 <= $px + $window} {
      lappend near $run
    } else {
      lappend others $run
    }
  }
  set ordered [lsort -integer -decreasing -index 1 [lmap inst $cells { list $inst [[$inst getMaster] getWidth] }]]
  foreach pair $ordered {
    lassign $pair inst width
    set height [[$inst getMaster] getHeight]
    set best -1
    set best_distance {}
    set index 0
    foreach run $near {
      lassign $run x1 x2 y
      if {$x2 - $x1 >= $width} {
        set x [expr {max($x1, min($x2 - $width, $px - $width / 2.0))}]
        set x [expr {$x1 + int(round(($x - $x1) / double($site))) * $site}]
        set distance [euclid [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}] $px $py]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
          set best_x $x
        }
      }
      incr index
    }
    if {$best < 0} {
      error "no run of free sites within 150 um of group $group_index for [$inst getName]"
    }
    lassign [lindex $near $best] x1 x2 y run_fillers orient
    $inst setOrient $orient
    $inst setLocation $best_x $y
    $inst setPlacementStatus PLACED
    foreach filler $run_fillers {
      if {[dict exists $gone $filler]} {
        continue
      }
      set box [$filler getBBox]
      if {[$box xMax] > $best_x && [$box xMin] < $best_x + $width} {
        dict set gone $filler 1
        odb::dbInst_destroy $filler
        incr removed_total
      }
    }
    set pieces {}
    if {$best_x > $x1} {
      lappend pieces [list $x1 $best_x $y $run_fillers $orient]
    }
    if {$best_x + $width < $x2} {
      lappend pieces [list [expr {$best_x + $width}] $x2 $y $run_fillers $orient]
    }
    set near [lreplace $near $best $best {*}$pieces]
    set farthest [expr {max($farthest, $best_distance)}]
  }
  set runs [concat $others $near]
}
puts "spares: $removed_total fillers removed, a spare at most [format %.1f [expr {$farthest / $dbu}]] um from its group's place"

# Only the spares may move: every released cell is locked while the legalizer checks them.
set before [lock_released $new_insts]
set placed [dict create]
foreach inst $new_insts {
  dict set placed $inst [$inst getLocation]
}
detailed_placement
unlock_released $before
set moved [count_moved $before]
if {$moved > 0} {
  error "$moved released cells moved"
}
set shifted 0
dict for {inst location} $placed {
  if {[$inst getLocation] ne $location} {
    incr shifted
  }
}
puts "spares: the legalizer moved $shifted spares"

# spread of each group, and coverage from the groups' placed centres
set centres {}
set spread 0.0
dict for {group_index cells} $members_of {
  set points [lmap inst $cells { inst_center $inst }]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  set group_spread 0.0
  foreach point $points {
    set group_spread [expr {max($group_spread, [euclid $x $y {*}$point])}]
  }
  set spread [expr {max($spread, $group_spread)}]
  lassign [dict get $wanted [lindex $cells 0]] place_x place_y
  puts [format "spares: group %02d placed at %.1f %.1f, centre %.1f %.1f, cells within %.1f um of it" $group_index \
    [expr {$place_x / $dbu}] [expr {$place_y / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$group_spread / $dbu}]]
  lappend centres [list $x $y]
}
set groups $centres
set worst 0.0
set worst_place {}
foreach inst [$block getInsts] {
  if {[is_target $inst]} {
    lassign [nearest_group {*}[inst_center $inst]] group far
    if {$far > $worst} {
      set worst $far
      set worst_place "[$inst getName] at [lmap value [inst_center $inst] { format %.1f [expr {$value / $dbu}] }], group $group"
    }
  }
}
puts "spares: farthest logic cell $worst_place"
puts "spares: cells of a group at most [format %.1f [expr {$spread / $dbu}]] um from its centre, every logic cell within [format %.1f [expr {$worst / $dbu}]] um of a group"
if {$worst > $coverage_limit * $dbu} {
  error "a logic cell lies [format %.1f [expr {$worst / $dbu}]] um from the nearest group"
}

filler_placement -prefix $spare_fill_prefix $fill_cells
global_connect
check_placement

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
