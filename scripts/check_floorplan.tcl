set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set project [file normalize [file join [file dirname [info script]] ..]]
source [file join [file dirname [info script]] check_result.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.01}]
}

# floorplan and scan targets
set target_signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set target_supply_layer [dict get {line TopMetal1 top TopMetal2} $level]
set target_chains 2
set target_utilization 0.52
set target_line_aspect 1.5
set target_top_aspect 0.5
set target_channel 20.0
set target_keepout 250.0
set target_corridor 250.0
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set plain_flops {^sg13g2_dfrbp}
set lockup_master sg13g2_dllrq_1

# flow settings
source $project/flow/$level/settings.tcl
result settings_layers [expr {[lindex $signal_layers 0] eq "Metal1" && [lindex $signal_layers 1] eq "Metal5"
  && [lindex $routing_layers 0] in $target_signal_layers && [lindex $routing_layers 1] eq "Metal5"}] \
  "signal $signal_layers, router $routing_layers"
result settings_supply_pins [expr {$supply_pin_layer eq $target_supply_layer}] $supply_pin_layer
if {$level eq "line"} {
  result settings_utilization [near $core_utilization $target_utilization] $core_utilization
  result settings_aspect [near $core_aspect_ratio $target_line_aspect] $core_aspect_ratio
} else {
  result settings_aspect [expr {abs($die_aspect_ratio / $target_top_aspect - 1.0) <= 0.05}] $die_aspect_ratio
  result settings_channel [expr {$partition_channel <= $target_channel}] $partition_channel
  result settings_keepout [near $keepout_size $target_keepout] $keepout_size
}

# layout
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
if {[info exists ::env(CHECK_LEFS)]} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
}
read_def $def_file
set block [ord::get_db_block]
lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set width [expr {$die_x2 - $die_x1}]
set height [expr {$die_y2 - $die_y1}]

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    result placed_[$inst getName] 0 "not placed"
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]

proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list {*}[box_um $box] [[$box getTechLayer] getName]]
    }
  }
  return $boxes
}

# Every pin of the list must lie on the named edge between from and to.
proc check_pins {name pattern edge from to} {
  global die_x1 die_y1 die_x2 die_y2
  set bad {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || ![regexp $pattern [$bterm getName]]} {
      continue
    }
    incr count
    foreach box [pin_box $bterm] {
      lassign $box x1 y1 x2 y2
      set ok [dict get [dict create \
        bottom [expr {[near $y1 $die_y1] && $x1 >= $from && $x2 <= $to}] \
        top [expr {[near $y2 $die_y2] && $x1 >= $from && $x2 <= $to}] \
        left [expr {[near $x1 $die_x1] && $y1 >= $from && $y2 <= $to}]] $edge]
      if {!$ok} {
        lappend bad [$bterm getName]
      }
    }
    if {![llength [pin_box $bterm]]} {
      lappend bad [$bterm getName]
    }
  }
  result pins_$name [expr {$count > 0 && ![llength $bad]}] \
    [format "%d pins on the %s edge from %.1f to %.1f um%s" $count $edge $from $to \
      [expr {[llength $bad] ? ", off: [lrange $bad 0 4]" : ""}]]
}

# pin layers
set bad_layers {}
foreach bterm [$block getBTerms] {
  foreach box [pin_box $bterm] {
    set layer [lindex $box 4]
    if {[$bterm getSigType] eq "SIGNAL" ? $layer ni $target_signal_layers : $layer ne $target_supply_layer} {
      lappend bad_layers "[$bterm getName] $layer"
    }
  }
}
result pin_layers [expr {![llength $bad_layers]}] [expr {[llength $bad_layers] ? [lrange $bad_layers 0 4] : "signals on Metal1 to Metal5, supplies on $target_supply_layer"}]

# signal wires, from the NETS section of the DEF, which holds no supply wiring
set channel [open $def_file]
set in_nets 0
set high_wires 0
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(?:ROUTED|FIXED|COVER|NEW) (\S+)} $line -> layer] && $layer ni $target_signal_layers} {
    incr high_wires
  }
}
close $channel
result signal_wires [expr {$high_wires == 0}] "$high_wires signal wire segments above Metal5"

if {$level eq "line"} {
  set aspect [expr {$height / $width}]
  result aspect [expr {abs($aspect / $target_line_aspect - 1.0) <= 0.01}] [format "%.3f (%.2f x %.2f um)" $aspect $width $height]
  result utilization [expr {$utilization <= $target_utilization + 0.005 && $utilization >= $target_utilization / (1.0 + $area_allowance)}] \
    [format "%.1f%% in the DEF, %.1f%% with the allowance on its cells" [expr {100 * $utilization}] \
      [expr {100 * ($cell_area * (1.0 + $area_allowance) + $macro_area) / $core_area}]]

  # macros in the corners, pins towards the centre
  result macro_count [expr {[llength $macros] == 4}] [llength $macros]
  set corners {}
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set west [near $x1 $core_x1]
    set east [near $x2 $core_x2]
    set south [near $y1 $core_y1]
    set north [near $y2 $core_y2]
    set orient [$inst getOrient]
    set want [expr {$south ? "MX" : "R0"}]
    set ok [expr {($west || $east) && ($south || $north) && $orient eq $want}]
    lappend corners [expr {$south ? "south" : "north"}][expr {$west ? "west" : "east"}]
    result macro_[$inst getName] $ok [format "%s at %.2f %.2f, %s" $orient $x1 $y1 [lindex $corners end]]
  }
  result macro_corners [expr {[llength [lsort -unique $corners]] == 4}] [lsort $corners]

  set corridor [expr {$width - 2 * [um [[[lindex $macros 0] getMaster] getWidth]]}]
  result corridor_width [expr {$corridor >= $target_corridor}] [format "%.1f um" $corridor]
  set macro_width [um [[[lindex $macros 0] getMaster] getWidth]]
  check_pins drop {^drop_} bottom [expr {$die_x1 + $macro_width}] [expr {$die_x2 - $macro_width}]
  check_pins north {^(?!drop_)} top [expr {$die_x1 + $macro_width}] [expr {$die_x2 - $macro_width}]
} else {
  set aspect [expr {$height / $width}]
  result aspect [expr {abs($aspect / $target_top_aspect - 1.0) <= 0.05}] [format "%.3f (%.2f x %.2f um)" $aspect $width $height]

  # partitions along the south edge, west to east, unmirrored
  result partition_count [expr {[llength $macros] == 4}] [llength $macros]
  set previous_x2 {}
  set spans {}
  set index 0
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set ok [expr {[near $y1 $die_y1] && [$inst getOrient] eq "R0"}]
    result partition_$index $ok [format "%s at %.2f %.2f %s" [$inst getName] $x1 $y1 [$inst getOrient]]
    if {$previous_x2 ne ""} {
      set channel [expr {$x1 - $previous_x2}]
      result channel_[expr {$index - 1}]_$index [expr {$channel > 0 && $channel <= $target_channel + 0.005}] [format "%.2f um" $channel]
    }
    set previous_x2 $x2
    lappend spans [list $x1 $x2 $y2]
    incr index
  }
  result partition_row [expr {[near [lindex $spans 0 0] $die_x1] && [near [lindex $spans end 1] $die_x2]}] "west and east edges"

  # keep-out north of u_line2, over its east half
  lassign [lindex $spans 2] line2_x1 line2_x2 row_top
  set keepout {}
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] x1 y1 x2 y2
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [near [expr {$x2 - $x1}] $target_keepout] && [near [expr {$y2 - $y1}] $target_keepout]} {
      set keepout [list $x1 $y1 $x2 $y2]
    }
  }
  if {![llength $keepout]} {
    result keepout 0 "no placement blockage of $target_keepout x $target_keepout um"
  } else {
    lassign $keepout x1 y1 x2 y2
    result keepout [expr {[near $y1 $row_top] && $x1 >= ($line2_x1 + $line2_x2) / 2.0 && $x2 <= $line2_x2}] \
      [format "%.2f %.2f %.2f %.2f" {*}$keepout]
    set covered {}
    foreach obstruction [$block getObstructions] {
      lassign [box_um [$obstruction getBBox]] ox1 oy1 ox2 oy2
      if {$ox1 <= $x1 + 0.005 && $oy1 <= $y1 + 0.005 && $ox2 >= $x2 - 0.005 && $oy2 >= $y2 - 0.005} {
        lappend covered [[[$obstruction getBBox] getTechLayer] getName]
      }
    }
    set missing [lmap layer $target_signal_layers {expr {$layer in $covered ? [continue] : $layer}}]
    result keepout_routing [expr {![llength $missing]}] [expr {[llength $missing] ? "open on $missing" : "blocked on Metal1 to Metal5"}]
    set intruders 0
    foreach inst [$block getInsts] {
      lassign [box_um [$inst getBBox]] ix1 iy1 ix2 iy2
      if {$ix1 < $x2 && $ix2 > $x1 && $iy1 < $y2 && $iy2 > $y1} {
        incr intruders
      }
    }
    foreach row [$block getRows] {
      lassign [box_um [$row getBBox]] rx1 ry1 rx2 ry2
      if {$rx1 < $x2 && $rx2 > $x1 && $ry1 < $y2 && $ry2 > $y1} {
        incr intruders
      }
    }
    result keepout_empty [expr {$intruders == 0}] "$intruders cells or rows inside"
  }

  set index 0
  foreach span $spans {
    check_pins drop$index "^drop${index}_" bottom [lindex $span 0] [lindex $span 1]
    incr index
  }
  set centre [expr {($die_x1 + $die_x2) / 2.0}]
  check_pins north {^(m_axis_|core_clk$|core_rst_n$)} top [expr {$centre - 600}] [expr {$centre + 600}]
  check_pins line {^(line_clk|line_rst_n)$} bottom [lindex $spans 1 1] [lindex $spans 2 0]
  check_pins west {^(reg_|scan_)} left $die_y1 $die_y2
}

# scan chains, traced through the nets from each scan input
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return none
    }
  }
  return none
}

proc source_inst {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc first_stage {flop} {
  set source [source_inst [[$flop findITerm D] getNet]]
  if {$source eq "port" || $source eq "NULL"} {
    return 1
  }
  if {[regexp {^sg13g2_tie} [[$source getMaster] getName]]} {
    return 1
  }
  set clock [$source findITerm CLK]
  return [expr {$clock ne "NULL" && [clock_root $clock] ne [clock_root [$flop findITerm CLK]]}]
}

# Loads and ports behind a net, seen through the buffers, delay cells and inverter pairs that
# repair put in. Each load comes with the number of inversions on the way.
proc net_loads {net} {
  set loads {}
  set ports {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} $master -> kind]} {
        set output [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inversions + ($kind eq "inv")}]]
        }
      } else {
        lappend loads [list $iterm $inversions]
      }
    }
  }
  return [list $loads $ports]
}

set scan_flops {}
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $scan_masters} {
    lappend scan_flops $inst
  } elseif {[regexp $plain_flops $name]} {
    lappend plain [$inst getName]
  }
}
result scan_flops [expr {![llength $plain] && [llength $scan_flops]}] \
  "[llength $scan_flops] scan flops, [llength $plain] plain flops"

set seen [dict create]
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set lockups 0
  set inversions 0
  set problem ""
  set previous NULL
  set ends {}
  while {$problem eq ""} {
    set next NULL
    lassign [net_loads $net] loads ports
    foreach load $loads {
      lassign $load iterm parity
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD" || ([[$inst getMaster] getName] eq $lockup_master && [[$iterm getMTerm] getName] eq "D")} {
        set next $iterm
        incr inversions $parity
      }
    }
    if {$next eq "NULL"} {
      set ends $ports
      break
    }
    set inst [$next getInst]
    if {[[$inst getMaster] getName] eq $lockup_master} {
      incr lockups
      if {$previous eq "NULL" || [clock_root [$inst findITerm GATE_N]] ne [clock_root [$previous findITerm CLK]]} {
        set problem "lockup latch [$inst getName] not on the launching clock"
      }
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[dict exists $seen $inst]} {
      set problem "[$inst getName] met twice"
      break
    }
    dict set seen $inst 1
    if {$previous ne "NULL" && [clock_root [$previous findITerm CLK]] ne [clock_root [$inst findITerm CLK]]} {
      set driver [source_inst [$next getNet]]
      if {$driver in {NULL port} || [[$driver getMaster] getName] ne $lockup_master} {
        set problem "clock changes at [$inst getName] without a lockup latch"
      }
    }
    incr length
    set previous $inst
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set problem "[$inst getName] ends the chain without a scan output"
    }
  }
  if {$length == 0} {
    continue
  }
  incr chains
  if {$problem eq "" && ![llength [lsearch -all -inline -regexp $ends {^scan_out\[}]]} {
    set problem "no scan output at the end"
  }
  if {$problem eq "" && [first_stage $previous]} {
    set problem "ends on synchronizer first stage [$previous getName]"
  }
  set detail "$length flops, $lockups lockup latches, [expr {$inversions % 2 ? "inverted" : "true"}], out [join $ends]"
  if {$problem ne ""} {
    append detail ", $problem"
  }
  result chain_[$bterm getName] [expr {$problem eq ""}] $detail
}
result chain_count [expr {$chains == $target_chains}] $chains

# Idle spare flops are on no chain. A spare flop in use is counted like any other.
lassign [spare_flops $block] idle_spares busy_spares
puts "[llength $idle_spares] spare flops exempted"
foreach item $busy_spares {
  puts "spare flop [[lindex $item 0] getName] is judged as a flop in use: [lindex $item 1]"
}
set chained {}
set off {}
foreach inst $scan_flops {
  if {$inst in $idle_spares} {
    continue
  }
  lappend chained $inst
  if {![dict exists $seen $inst]} {
    lappend off [$inst getName]
  }
}
result chain_cover [expr {[dict size $seen] == [llength $chained]}] \
  "[dict size $seen] of [llength $chained] scan flops on a chain[expr {[llength $off] ? ", off: [lrange $off 0 4]" : ""}]"

puts "check_floorplan $level: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]
