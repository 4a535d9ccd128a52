set def_file $::env(CHECK_DEF)
set sdc_file $::env(CHECK_SDC)
set top $::env(CHECK_TOP)
set report_dir $::env(CHECK_REPORTS)
source [file join [file dirname [info script]] check_result.tcl]

# views
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
if {[info exists ::env(CHECK_LEFS)]} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
}
if {[info exists ::env(CHECK_LIBS)]} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
}
read_def $def_file
set block [ord::get_db_block]

# constraints: every name must match, every endpoint must be timed
# The SDC is read into a log of its own, so that a warning about a name that matches nothing
# can be found after the read.
set sdc_log $report_dir/placement_checks_sdc.log
log_begin $sdc_log
read_sdc $sdc_file
log_end
set handle [open $sdc_log]
set sdc_text [read $handle]
close $handle
set unmatched [regexp -all -line {^(Warning|Error).*(not found|no matches|matches nothing)} $sdc_text]
result sdc_names [expr {$unmatched == 0}] "$unmatched unmatched names in [file tail $sdc_file]"

set setup_log $report_dir/placement_checks_setup.log
log_begin $setup_log
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
log_end
set handle [open $setup_log]
set setup_text [string trim [read $handle]]
close $handle
set setup_lines [llength [split $setup_text "\n"]]
result constrained [expr {$setup_text eq ""}] \
  [expr {$setup_text eq "" ? "check_setup clean" : "$setup_lines lines in [file tail $setup_log]"}]

# macros: placed, fixed, inside the die, on the manufacturing grid, apart
# Hardened partitions abut the die edge outside the top's rows, so the die is the bound.
set die [$block getDieArea]
set grid [expr {int(round([[[ord::get_db] getTech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result macro_count [expr {[llength $macros] > 0}] "[llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
    && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set overlaps {}
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
        && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend overlaps [$other getName]
    }
  }
  set legal [expr {$status in {FIRM LOCKED COVER} && $inside && $on_grid && [llength $overlaps] == 0}]
  result macro_legal $legal "$name $status inside=$inside grid=$on_grid overlaps=[llength $overlaps]"
}

# supplies: every supply pin of every instance is on a supply net of its kind
set open_pins 0
set wrong_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      incr open_pins
    } elseif {[$net getSigType] ne $kind} {
      incr wrong_pins
    }
  }
}
result supply_pins [expr {$open_pins == 0 && $wrong_pins == 0}] \
  "$open_pins unconnected, $wrong_pins on a net of the other kind"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set shapes 0
    foreach swire [$net getSWires] {
      incr shapes [llength [$swire getWires]]
    }
    result supply_net [expr {$shapes > 0}] "[$net getName] [$net getSigType] $shapes shapes"
  }
}

puts "placement checks of $top: [expr {$failures == 0 ? {all passed} : "$failures failed"}]"
if {$failures > 0} {
  exit 1
}
exit 0
