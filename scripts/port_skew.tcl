proc skew_fail {message} {
  puts "FAIL port skew: $message"
  exit 1
}

# A design with macros (here the partitions' SRAMs) is held to the larger of 3% of the period and
# 0.5 ns, and one without to the larger of 2% and 0.3 ns.
set macro_cells [get_cells -hierarchical -quiet -filter "is_memory == 1 || is_macro == 1" *]
if {[llength $macro_cells]} {
  set bar_share 0.03
  set bar_least 0.5
} else {
  set bar_share 0.02
  set bar_least 0.3
}

proc clock_edge {clock edge} {
  set index [expr {$edge eq "rise" ? 0 : 1}]
  return [sta::time_sta_ui [lindex [$clock waveform] $index]]
}

# tree sinks
# Macros, clock gates and cells that pass a clock on are not sinks of the tree, and are left out of
# the mean as the port budgets leave them out.
set clocks [get_clocks -filter "is_virtual == 0" *]
set sinks {}
foreach clock $clocks {
  set name [get_name $clock]
  foreach edge {rise fall} {
    set time [clock_edge $clock $edge]
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
        continue
      }
      if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { get_property $out is_clock }]} {
        continue
      }
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        skew_fail "[get_full_name $pin] has no $edge arrival of $name"
      }
      dict set sinks $name [get_full_name $pin] [list [expr {$early - $time}] [expr {$late - $time}]]
    }
  }
}

# port registers
# Inputs count at the register that captures them, through the partitions too, and outputs at
# every register that launches them. Paths under a delay bound (resets, crossings) are not port
# paths.
set clock_sources {}
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] 1
  }
}
set inputs [lmap port [all_inputs] {
  if {[dict exists $clock_sources [get_full_name $port]]} continue
  set port
}]
set port_pins {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} {
    continue
  }
  dict set port_pins [get_full_name [[$end target_clk_path] pin]] input
}
set outputs {}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {[$end is_output_delay]} {
    lappend outputs [get_property $end endpoint]
  }
}
if {[llength $outputs]} {
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    set name [get_full_name $pin]
    if {[dict exists $port_pins $name]} {
      dict set port_pins $name both
    } else {
      dict set port_pins $name output
    }
  }
}
if {[dict size $port_pins] == 0} {
  skew_fail "no register on a port path"
}

# table by clock
set detail [open $reports/port_registers.rpt w]
puts $detail [format "%-10s %-6s %8s %8s %8s %8s  %s" clock side early late middle offset register]
set skew_rows {}
set skew_problems {}
foreach clock $clocks {
  set name [get_name $clock]
  if {![dict exists $sinks $name]} {
    continue
  }
  set middles [lmap {pin times} [dict get $sinks $name] { expr {([lindex $times 0] + [lindex $times 1]) / 2.0} }]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set period [get_property $clock period]
  set bar [expr {max($bar_share * $period, $bar_least)}]

  set count 0
  set earliest Inf
  set latest -Inf
  set port_middles {}
  set worst 0.0
  set worst_pin -
  set over 0
  dict for {pin times} [dict get $sinks $name] {
    if {![dict exists $port_pins $pin]} {
      continue
    }
    lassign $times early late
    set middle [expr {($early + $late) / 2.0}]
    set offset [expr {$middle - $mean}]
    incr count
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
    lappend port_middles $middle
    if {abs($offset) > $bar} {
      incr over
    }
    if {abs($offset) >= abs($worst)} {
      set worst $offset
      set worst_pin $pin
    }
    puts $detail [format "%-10s %-6s %8.3f %8.3f %8.3f %+8.3f  %s" $name [dict get $port_pins $pin] \
      $early $late $middle $offset $pin]
  }
  if {$count == 0} {
    continue
  }
  set spread [expr {[tcl::mathfunc::max {*}$port_middles] - [tcl::mathfunc::min {*}$port_middles]}]
  set port_mean [expr {[tcl::mathop::+ {*}$port_middles] / $count}]
  set verdict [expr {$over ? "FAIL" : "pass"}]
  lappend skew_rows [format "%-6s %-16s %-8s %5d %6d %7.3f %7.3f %7.3f %7.3f %7.3f %+7.3f %6.3f %4d  %s  %s" \
    $mode $corner $name [llength $middles] $count $mean $earliest $latest $spread $port_mean $worst $bar $over \
    $worst_pin $verdict]
  if {$over} {
    lappend skew_problems "$name: $over of $count port registers beyond [format %.3f $bar] ns of the mean"
  }
}
close $detail
if {[llength $skew_rows] == 0} {
  skew_fail "no clock reaches a register on a port path"
}

set channel [open $reports/skew_summary.txt w]
puts $channel [join $skew_rows \n]
foreach problem $skew_problems {
  puts $channel "miss $mode $corner $problem"
}
close $channel
puts [join $skew_rows \n]
