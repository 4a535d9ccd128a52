source [file join [file dirname [info script]] check_result.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

set fanout_limit 8
set table_file $::env(SPARE_HOOKUP_TABLE)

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
  puts "FAIL spare hookup: cannot read the layout: $message"
  exit 1
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf_|dlygate4sd)} [master_of $inst]]
}

proc is_inverter {inst} {
  return [string match sg13g2_inv_* [master_of $inst]]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [master_of [$iterm getInst]] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc net_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# The clock port behind a net, through buffers, inverters and clock gates, and whether a clock
# gate lies on the way. An odd count of inverters is named with the port.
proc clock_source {net} {
  set gated 0
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set port [net_port $net]
    if {$port ne ""} {
      return [list [expr {$inverted ? "$port inverted" : $port}] $gated]
    }
    set driver [spare_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[master_of $inst] eq "sg13g2_slgcp_1"} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst] || [is_inverter $inst]} {
      set inverted [expr {$inverted ^ [is_inverter $inst]}]
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "[$inst getName] ([master_of $inst])" $gated]
    }
  }
  return [list none $gated]
}

# The reset ports behind a net. The walk passes buffers and inverters, the data inputs of the
# scan mode multiplexer and the reset pins of the synchronizer flops.
proc reset_source {net} {
  set ports {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set port [net_port $net]
    if {$port ne ""} {
      lappend ports $port
      continue
    }
    set driver [spare_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[is_buffer $inst] || [is_inverter $inst]} {
      set pins A
    } elseif {[string match sg13g2_mux2_* [master_of $inst]]} {
      set pins {A0 A1}
    } elseif {[$inst findITerm RESET_B] ne "NULL"} {
      set pins RESET_B
    } else {
      continue
    }
    foreach pin $pins {
      lappend queue [[$inst findITerm $pin] getNet]
    }
  }
  return [expr {[llength $ports] ? [join [lsort -unique $ports] /] : "none"}]
}

proc scan_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set port [net_port $net]
    if {$port ne ""} {
      return $port
    }
    set driver [spare_driver $net]
    if {$driver eq "NULL" || !([is_buffer [$driver getInst]] || [is_inverter [$driver getInst]])} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return none
}

# Leaf nets are the nets on flop pins that a buffer drives. The clock tree at the top is built
# of inverters, and repair puts inverter pairs on the scan enable, so an inverter counts there too.
set leaves [dict create clock {} reset {} scan_enable {}]
set seen [dict create]
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  foreach {kind pin} {clock CLK reset RESET_B scan_enable SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [spare_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    if {!([is_buffer $cell] || ($kind ne "reset" && [is_inverter $cell]))} {
      continue
    }
    set loads [load_count $net]
    switch $kind {
      clock {
        lassign [clock_source $net] source gated
      }
      reset {
        set source [reset_source $net]
        set gated 0
      }
      scan_enable {
        set source [scan_source $net]
        set gated 0
      }
    }
    dict lappend leaves $kind [list $net $cell $loads $source $gated {*}[inst_centre $cell]]
  }
}

# Only leaves with a free load are offered, because the kit allows 8 loads a net.
set free [dict create]
foreach kind {clock reset scan_enable} {
  set list {}
  foreach leaf [dict get $leaves $kind] {
    if {[lindex $leaf 2] < $fanout_limit} {
      lappend list $leaf
    }
  }
  dict set free $kind $list
}
set clocks [lsort -unique [lmap leaf [dict get $leaves clock] {lindex $leaf 3}]]

proc nearest {leaves x y} {
  set best {}
  set best_distance Inf
  foreach leaf $leaves {
    set distance [expr {hypot($x - [lindex $leaf 5], $y - [lindex $leaf 6])}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc csv_row {fields} {
  set quoted {}
  foreach field $fields {
    if {[regexp {[,"]} $field]} {
      set field "\"[string map {\" \"\"} $field]\""
    }
    lappend quoted $field
  }
  return [join $quoted ,]
}

# table
set groups [spare_groups $block]
if {[catch {open $table_file w} channel]} {
  puts "FAIL spare hookup: cannot write $table_file: $channel"
  exit 1
}
puts $channel [csv_row {group x_um y_um kind source gated net driver loads distance_um}]
set missing [dict create]
set longest [dict create]
dict for {group insts} $groups {
  lassign [group_place $insts] x y
  set wanted [list [list clock clock {} [dict get $free clock]] [list reset reset {} [dict get $free reset]] \
    [list scan_enable scan_enable {} [dict get $free scan_enable]]]
  foreach clock $clocks {
    set ungated [lmap leaf [dict get $free clock] {
      expr {[lindex $leaf 3] eq $clock && ![lindex $leaf 4] ? $leaf : [continue]}
    }]
    lappend wanted [list "ungated clock" "ungated $clock" $clock $ungated]
  }
  foreach item $wanted {
    lassign $item kind key source list
    lassign [nearest $list $x $y] leaf distance
    if {![llength $leaf]} {
      dict lappend missing $key $group
      puts $channel [csv_row [list $group [format %.2f $x] [format %.2f $y] $kind [expr {$source eq "" ? "none" : $source}] \
        {} {} {} {} {}]]
      continue
    }
    lassign $leaf net cell loads source gated
    puts $channel [csv_row [list $group [format %.2f $x] [format %.2f $y] $kind $source \
      [expr {$kind in {reset scan_enable} ? "" : ($gated ? "gated" : "ungated")}] [$net getName] [$cell getName] $loads \
      [format %.2f $distance]]]
    if {![dict exists $longest $key] || $distance > [lindex [dict get $longest $key] 0]} {
      dict set longest $key [list $distance $group]
    }
  }
}
close $channel

# summary
proc describe {kind} {
  global longest
  if {![dict exists $longest $kind]} {
    return "none"
  }
  lassign [dict get $longest $kind] distance group
  return [format "nearest at most %.1f um from a group (%s)" $distance $group]
}
result groups [expr {[dict size $groups] > 0}] "[dict size $groups] groups"
foreach {kind name} {clock "clock leaves" reset "reset leaves" scan_enable "scan enable leaves"} {
  set sources [dict create]
  set gated 0
  foreach leaf [dict get $free $kind] {
    dict incr sources [lindex $leaf 3]
    incr gated [lindex $leaf 4]
  }
  set counts [join [lmap {source count} $sources {string cat "$source " $count}] ", "]
  if {$kind eq "clock"} {
    append counts ", $gated of them gated"
  }
  result $name [expr {![dict exists $missing $kind]}] \
    "[llength [dict get $free $kind]] of [llength [dict get $leaves $kind]] with a free load ($counts), [describe $kind]"
}
foreach clock $clocks {
  result "ungated $clock" [expr {![dict exists $missing "ungated $clock"]}] [describe "ungated $clock"]
}
puts "table: $table_file"
puts "spare hookup: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]
