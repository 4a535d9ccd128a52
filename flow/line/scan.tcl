# scan twins
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbpq_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_2 sg13g2_sdfrbp_2
}
set scan_lockup_cell sg13g2_dllrq_1
set scan_tie_high_cell sg13g2_tiehi
set scan_out_buffer_cell sg13g2_buf_1

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc scan_area_increase {} {
  set db [ord::get_db]
  set increase 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $::scan_twins $name]} {
      set twin [$db findMaster [dict get $::scan_twins $name]]
      set increase [expr {$increase + [master_area $twin] - [master_area [$inst getMaster]]}]
    }
  }
  return $increase
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The flops are swapped in place, with their names, so that the constraints still find them.
# The constraints must be read again afterwards because the old pins are gone.
proc replace_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master_name]} {
      continue
    }
    set twin [$db findMaster [dict get $::scan_twins $master_name]]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    incr count
  }
  return $count
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# walks back through buffers, inverters and clock gates to the clock port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return none
    }
    set iterm $next
  }
  return none
}

# driver of a net seen through buffers, or the tie cell that holds it
proc logic_driver {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc is_constant {net} {
  set driver [logic_driver $net]
  return [expr {$driver ne "NULL" && [regexp {^sg13g2_tie} [[$driver getMaster] getName]]}]
}

# A synchronizer's first stage takes its data from another clock domain or from a constant.
# A chain must not end there, or the crossing check sees a scan path into the synchronizer.
proc is_first_stage {flop domain} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL" || [is_constant $net] || [llength [$net getBTerms]] > 0} {
    return 1
  }
  set source [logic_driver $net]
  if {$source eq "NULL"} {
    return 0
  }
  set clock_pin [$source findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return 0
  }
  return [expr {[clock_root $clock_pin] ne $domain}]
}

proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {[llength [$net getITerms]] > 1 || $driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# serpentine order over bands of the die, so that neighbours in a chain sit close together
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Scan ports that the netlist leaves free (an input that drives nothing, an output held by a
# tie cell) are the ends of this level's own chains.
proc free_scan_ports {} {
  set inputs {}
  set outputs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[regexp {^scan_in\[(\d+)\]$} $name -> bit]} {
      if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend inputs [list $bit $name]
      }
    } elseif {[regexp {^scan_out\[(\d+)\]$} $name -> bit]} {
      if {$net eq "NULL" || [is_constant $net] || [net_driver $net] eq "NULL"} {
        lappend outputs [list $bit $name]
      }
    }
  }
  set inputs [lmap item [lsort -integer -index 0 $inputs] {lindex $item 1}]
  set outputs [lmap item [lsort -integer -index 0 $outputs] {lindex $item 1}]
  if {[llength $inputs] != [llength $outputs]} {
    error "scan ports do not pair up: $inputs / $outputs"
  }
  return [list $inputs $outputs]
}

proc insert_lockup {from index} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [$db findMaster $::scan_lockup_cell] scan_lockup_$index]
  set tie [odb::dbInst_create $block [$db findMaster $::scan_tie_high_cell] scan_lockup_tie_$index]
  lassign [$from getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  [$latch findITerm D] connect [output_net $from Q scan_q_$index]
  [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
  [$latch findITerm RESET_B] connect [output_net $tie L_HI scan_lockup_high_$index]
  return [output_net $latch Q scan_lockup_q_$index]
}

# Flops are grouped by clock domain, smallest first, and cut into chains of equal length, so the
# chains change clock tree only where one domain ends and the next begins. A lockup latch, open
# while the launching clock is low, sits at every change.
proc stitch_scan_chains {band} {
  lassign [free_scan_ports] inputs outputs
  set chain_count [llength $inputs]
  if {$chain_count == 0} {
    error "no free scan ports"
  }

  set domains [dict create]
  foreach flop [scan_flops] {
    dict lappend domains [clock_root [$flop findITerm CLK]] $flop
  }
  if {[dict exists $domains none]} {
    error "[llength [dict get $domains none]] scan flops have no clock from a port"
  }
  set order {}
  foreach domain [dict keys $domains] {
    lappend order [list [llength [dict get $domains $domain]] $domain]
  }
  set flops {}
  set flop_domain [dict create]
  foreach item [lsort -integer -index 0 $order] {
    set domain [lindex $item 1]
    set ordered [serpentine [dict get $domains $domain] $band]

    # The lockup latch at the end of a domain must not hang on a synchronizer's first stage,
    # which may feed its second stage alone, so the domain ends on another flop.
    set last [llength $ordered]
    while {$last > 0 && [is_first_stage [lindex $ordered $last-1] $domain]} {
      incr last -1
    }
    if {$last > 0 && $last < [llength $ordered]} {
      set end [lindex $ordered $last-1]
      set ordered [concat [lreplace $ordered $last-1 $last-1] [list $end]]
    }

    foreach flop $ordered {
      lappend flops $flop
      dict set flop_domain $flop $domain
    }
  }

  set total [llength $flops]
  set lockups 0
  set summary {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set members [lrange $flops $first $last]

    set tail [llength $members]
    while {$tail > 0 && [is_first_stage [lindex $members $tail-1] [dict get $flop_domain [lindex $members $tail-1]]]} {
      incr tail -1
    }
    if {$tail == 0} {
      error "chain $chain holds only synchronizer first stages"
    }
    set end [lindex $members $tail-1]
    set members [concat [lreplace $members $tail-1 $tail-1] [list $end]]

    set scan_data [port_net [lindex $inputs $chain]]
    set previous {}
    set position 0
    foreach flop $members {
      if {$previous ne "" && [dict get $flop_domain $previous] ne [dict get $flop_domain $flop]} {
        set scan_data [insert_lockup $previous $lockups]
        incr lockups
      }
      [$flop findITerm SCD] connect $scan_data
      set scan_data [output_net $flop Q scan_chain${chain}_$position]
      set previous $flop
      incr position
    }

    # The last flop may drive a port of its own, so the scan output gets a buffer and a net
    # of its own rather than a second port on that net.
    set block [ord::get_db_block]
    set out_port [$block findBTerm [lindex $outputs $chain]]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      remove_unloaded $old_net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer_cell] scan_out_buffer_$chain]
    lassign [$end getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $scan_data
    set out_net [odb::dbNet_create $block scan_chain${chain}_out]
    [$buffer findITerm X] connect $out_net
    $out_port connect $out_net
    lappend summary [format "chain %d: %s -> %s, %d flops" $chain [lindex $inputs $chain] [lindex $outputs $chain] [llength $members]]
  }
  lappend summary "lockup latches: $lockups"
  return $summary
}
