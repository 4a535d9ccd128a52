set project [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts "FAIL flat timing: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path] || [file size $path] == 0} {
    fail "$name $path is missing or empty"
  }
  return $path
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set sdc_file [input_file FLAT_SDC]
set top_netlist [input_file FLAT_TOP_NETLIST]
set line_netlist [input_file FLAT_LINE_NETLIST]
set top_spef [input_file FLAT_TOP_SPEF]
set line_spef [input_file FLAT_LINE_SPEF]
set top_module [setting FLAT_TOP]
set line_module [setting FLAT_LINE]
set reports [setting FLAT_REPORTS]
file mkdir $reports

# libraries of one corner, SRAM views included
set ::env(CORNER) $corner
set corners [list $corner]
source $project/flow/line/libraries.tcl

# both levels from their routed netlists
read_verilog $top_netlist
read_verilog $line_netlist
link_design -hier $top_module

set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == $line_module" *] { get_full_name $cell }]]
if {[llength $partitions] == 0} {
  fail "$top_module holds no instance of $line_module"
}
puts "partitions: $partitions"

# Parasitics are read before the constraints, because the port delays take their reference pin
# from the propagated clock arrivals, and again after them, because a load that the constraints
# set later reaches a net's delay only when its parasitics are read again.
proc read_parasitics {} {
  global top_spef line_spef partitions
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path $partition $line_spef
  }
}
read_parasitics

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [get_clocks -filter "is_virtual == 0" *]

# The constraints already set 5% early and late on every delay. The derates are set again on cell
# and net delays alike, so that the check does not depend on the environment file.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The line FIFO crossing lies inside the partitions, so the top's functional constraints carry no
# bound for it and the timer would take it as a synchronous path. Where no bound reaches it, the
# partition's own bound is applied, and the session notes that it was.
set notes {}
if {$mode eq "func"} {
  set crossing [find_timing_paths -from [get_clocks line_clk] -to [get_clocks core_clk] -path_delay max \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $crossing] && ![[lindex $crossing 0] is_path_delay]} {
    set_max_delay 9.6 -ignore_clock_latency -from [get_clocks line_clk] -to [get_clocks core_clk]
    set_max_delay 9.6 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks line_clk]
    set_false_path -hold -from [get_clocks line_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks line_clk]
    lappend notes "note $mode $corner: the top's constraints leave the line FIFO crossing unbounded, so the partition's 9.6 ns bound was applied"
  }
}

read_parasitics

# annotation
# A driver that reaches no net (an open Q_N) has nothing to annotate and is left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set partial -1
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
    set listing partial
  } elseif {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set listing whole
  } elseif {[info exists listing]} {
    set pin [get_pins -quiet $line]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $line]
    }
    if {[llength $pin] == 0} {
      fail "annotation report: unparsed line '$line'"
    }
    if {[llength [get_nets -quiet -of_objects $pin]] > 0} {
      lappend unannotated "$listing $line"
    }
  } else {
    fail "annotation report: unparsed line '$line'"
  }
}
if {$partial < 0} {
  fail "annotation report: no count of partially annotated drivers"
}
set channel [open $reports/unannotated.txt w]
puts $channel [join $unannotated \n]
close $channel

# constraints
# As at sign-off, an input without an input delay passes when a set_max_delay bounds its paths
# (the resets). Clocks that share a register and unchecked clock gates are reported only.
proc setup_findings {args} {
  with_output_to_variable text {check_setup -verbose {*}$args}
  set findings {}
  set heading {}
  set listed 0
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning: } $line]} {
      if {$heading ne "" && !$listed} {
        lappend findings [list $heading {}]
      }
      set heading $line
      set listed 0
    } elseif {$heading ne "" && [regexp {^\s+(\S.*)$} $line -> item]} {
      lappend findings [list $heading $item]
      set listed 1
    } else {
      fail "check_setup: unparsed line '$line'"
    }
  }
  if {$heading ne "" && !$listed} {
    lappend findings [list $heading {}]
  }
  return $findings
}

check_setup -verbose > $reports/check_setup.rpt
set setup_findings {}
foreach finding [setup_findings -no_input_delay] {
  set port [get_ports -quiet [lindex $finding 1]]
  set bounded 0
  if {[llength $port]} {
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      if {[$end is_path_delay]} {
        set bounded 1
      }
    }
  }
  if {!$bounded} {
    lappend setup_findings $finding
  }
}
# An idle spare flop has no clock, so its clock pin is reported unclocked. It is left out only
# while CLK, D, SCD and SCE are on a spare tielo, RESET_B on a spare tiehi and its outputs open.
proc idle_spare_flop {cell} {
  if {![string match spare_* [lindex [split $cell /] end]]} {
    return 0
  }
  foreach {pin tie} {CLK sg13g2_tielo D sg13g2_tielo SCD sg13g2_tielo SCE sg13g2_tielo RESET_B sg13g2_tiehi} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $cell/$pin]]
    if {![llength $net]} {
      return 0
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return 0
    }
    set driver [get_cells -of_objects $drivers]
    if {![string match spare_* [lindex [split [get_full_name $driver] /] end]] || [get_property $driver ref_name] ne $tie} {
      return 0
    }
  }
  foreach pin {Q Q_N} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $cell/$pin]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
      return 0
    }
  }
  return 1
}
set exempted 0
foreach finding [setup_findings -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks] {
  lassign $finding heading item
  if {[string match "*unclocked register/latch pins*" $heading] && [string match */CLK $item]
      && [idle_spare_flop [string range $item 0 end-4]]} {
    incr exempted
  } else {
    lappend setup_findings $finding
  }
}
puts "flat timing $mode $corner: $exempted spare flops exempted"
set channel [open $reports/check_setup_findings.txt w]
foreach finding $setup_findings {
  puts $channel [join $finding "  "]
}
close $channel
set setup_warnings [llength $setup_findings]

# slack
set fields {slew capacitance input_pins fanout nets}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields $fields -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields $fields -digits 3 > $reports/hold.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -format end \
  -digits 3 > $reports/setup_failing.rpt
report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -format end \
  -digits 3 > $reports/hold_failing.rpt
report_check_types -violators -min_pulse_width -min_period -digits 3 > $reports/pulse_width.rpt

set results {}
foreach {side word} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  if {![string is double -strict $worst] || ![string is double -strict $total] || ![string is integer -strict $failing]} {
    fail "$word slack could not be read ($worst, $total, $failing)"
  }
  dict set results $word [list $worst $total $failing]
}

set channel [open $reports/pulse_width.rpt]
set width_failures [regexp -all -line {VIOLATED} [read $channel]]
close $channel

# summary
set problems {}
foreach word {setup hold} {
  lassign [dict get $results $word] worst total failing
  if {$worst < 0 || $failing > 0} {
    lappend problems "$word $failing endpoints"
  }
}
if {[llength $unannotated] > 0 || $partial > 0} {
  lappend problems "[llength $unannotated] unannotated drivers"
}
if {$setup_warnings > 0} {
  lappend problems "check_setup $setup_warnings findings"
}
if {$width_failures > 0} {
  lappend problems "$width_failures pulse width or period checks"
}
set verdict [expr {[llength $problems] ? "FAIL" : "pass"}]

lassign [dict get $results setup] setup_worst setup_total setup_failing
lassign [dict get $results hold] hold_worst hold_total hold_failing
set row [format "%-6s %-16s %9.3f %10.3f %7d %9.3f %10.3f %7d %6d %6d %6d  %s" $mode $corner \
  $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing \
  [llength $unannotated] $setup_warnings $width_failures $verdict]
set channel [open $reports/summary.txt w]
puts $channel $row
foreach note $notes {
  puts $channel $note
}
if {[llength $problems]} {
  puts $channel "miss $mode $corner: [join $problems {, }]"
}
close $channel
puts $row

# port registers in the same session
if {[info exists ::env(FLAT_PORT_SKEW)] && $::env(FLAT_PORT_SKEW)} {
  source $project/scripts/port_skew.tcl
}

set channel [open $reports/complete w]
puts $channel "$mode $corner"
close $channel
