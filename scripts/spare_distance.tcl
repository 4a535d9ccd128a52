source [file join [file dirname [info script]] check_result.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

set limit [expr {[info exists ::env(SPARE_MAX_DISTANCE)] ? $::env(SPARE_MAX_DISTANCE) : 200.0}]
set partition_master vcatrx_line

# views
if {[catch {
  set platform_dir $::env(PLATFORM_DIR)
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
  foreach lef [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : {}}] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} message] || [catch {ord::get_db_block} block] || $block eq "NULL"} {
  puts "FAIL spare distance: cannot read the layout: $message"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

proc box_um {box} {
  global dbu
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# groups
set groups [spare_groups $block]
set places {}
set spare_count 0
dict for {group insts} $groups {
  lappend places [list $group {*}[group_place $insts]]
  incr spare_count [llength $insts]
}
result groups [expr {[dict size $groups] > 0}] "[dict size $groups] groups, $spare_count spare cells"

# Logic cells are every standard cell that can need a change: tree buffers and repeaters count,
# fillers, decaps, tie cells and antenna diodes do not.
set distances {}
set worst -1.0
set worst_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match spare_* [$inst getName]]
      || [regexp {^sg13g2_(fill_|decap_|tie|antennanp$)} $name]} {
    continue
  }
  lassign [inst_centre $inst] x y
  set nearest Inf
  foreach place $places {
    set distance [expr {hypot($x - [lindex $place 1], $y - [lindex $place 2])}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  lappend distances $nearest
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [format "%s (%s) at %.1f %.1f" [$inst getName] $name $x $y]
  }
}
result "logic cells" [expr {[llength $distances] > 0}] "[llength $distances] cells"

if {[llength $places] && [llength $distances]} {
  set sorted [lsort -real $distances]
  set percentile [lindex $sorted [expr {int(ceil(0.95 * [llength $sorted])) - 1}]]
  result distance [expr {$worst <= $limit}] \
    [format "at most %.1f um, from %s, 95th percentile %.1f um, limit %.1f um" $worst $worst_cell $percentile $limit]
} else {
  result distance 0 "no distance without groups and cells"
}

# blockages, the keep-out of the top among them
set inside {}
foreach blockage [$block getBlockages] {
  set area [box_um [$blockage getBBox]]
  set kind [expr {[$blockage getMaxDensity] > 0 ? "partial [$blockage getMaxDensity]%" : "full"}]
  dict for {group insts} $groups {
    foreach inst $insts {
      if {[overlaps [box_um [$inst getBBox]] $area]} {
        lappend inside "[$inst getName] in the $kind blockage [format {%.1f %.1f %.1f %.1f} {*}$area]"
      }
    }
  }
}
result blockages [expr {![llength $inside]}] \
  [expr {[llength $inside] ? "[llength $inside] spare cells, [join [lrange $inside 0 4] {, }]" : "[llength [$block getBlockages]] blockages, no spare cell inside"}]

# Channels between neighbouring partitions, in either direction. A pair with a third partition
# between them has no channel.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [box_um [$inst getBBox]]
  }
}
if {[llength $partitions] > 1} {
  set channels {}
  foreach a $partitions {
    lassign $a ax1 ay1 ax2 ay2
    foreach b $partitions {
      lassign $b bx1 by1 bx2 by2
      if {$ax2 <= $bx1 && $ay1 < $by2 && $by1 < $ay2} {
        set channel [list $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]]
      } elseif {$ay2 <= $by1 && $ax1 < $bx2 && $bx1 < $ax2} {
        set channel [list [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1]
      } else {
        continue
      }
      set blocked 0
      foreach other $partitions {
        if {[overlaps $other $channel]} {
          set blocked 1
        }
      }
      if {!$blocked} {
        lappend channels $channel
      }
    }
  }
  set inside {}
  foreach channel $channels {
    dict for {group insts} $groups {
      foreach inst $insts {
        if {[overlaps [box_um [$inst getBBox]] $channel]} {
          lappend inside "[$inst getName] in [format {%.1f %.1f %.1f %.1f} {*}$channel]"
        }
      }
    }
  }
  result channels [expr {![llength $inside]}] \
    [expr {[llength $inside] ? "[llength $inside] spare cells, [join [lrange $inside 0 4] {, }]" : "[llength $channels] channels between partitions, no spare cell inside"}]
}

puts "spare distance: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]
