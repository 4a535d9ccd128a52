set level $::env(CHECK_LEVEL)
source [file join [file dirname [info script]] check_result.tcl]

# the input pins on a net, antenna diodes aside
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# views
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
if {$level eq "top"} {
  read_lef $::env(CHECK_LINE_LEF)
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# The top: each drop port meets its own partition's drop pin and nothing else. The partition: each
# drop pin drives buffers alone, where timing repair may have made one an inverter and hold repair
# may have put a delay cell first.
set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$level eq "top"} {
    if {![regexp {^drop(\d)_(data|spe|j1|c1)(\[\d+\])?$} $name -> line field bit]} {
      continue
    }
    set expected "u_line$line/drop_$field$bit"
  } else {
    if {![regexp {^drop_(data|spe|j1|c1)(\[\d+\])?$} $name]} {
      continue
    }
    set expected "buffers"
  }
  incr ports
  set pins [loads [$bterm getNet]]
  set names [lmap iterm $pins {pin_name $iterm}]
  if {$level eq "top"} {
    if {[llength $pins] != 1 || [lindex $names 0] ne $expected} {
      result $name 0 "loads: $names, expected $expected alone"
    }
  } elseif {![llength $pins]} {
    result $name 0 "no load, expected $expected"
  } else {
    foreach iterm $pins {
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv|dlygate4sd[123])_\d+$} $master]} {
        result $name 0 "load [pin_name $iterm] is a $master, expected a buffer, inverter or delay cell"
      }
    }
  }
}
set expected_ports [expr {$level eq "top" ? 164 : 41}]
result "$level drop ports" [expr {$ports == $expected_ports}] "$ports of $expected_ports found, failures above"

if {$failures} {
  puts "DROP BUFFERS FAIL ($failures)"
  exit 1
}
puts "DROP BUFFERS PASS"
