proc pin_instance {pin} {
  set slash [string last / $pin]
  return [expr {$slash < 0 ? "" : [string range $pin 0 $slash-1]}]
}

proc instance_centre {name} {
  if {$name eq ""} {
    return {}
  }
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    return {}
  }
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Sums the cell and net delays of the worst setup paths from report_checks, and the length of
# the path from cell to cell. Net delay is the increment at each cell input, so the load that a
# long wire puts on its driver counts as cell delay.
proc report_worst_paths {file count} {
  report_checks -path_delay max -group_path_count $count -fields {input_pins} -digits 3 > $file.full
  set channel [open $file.full]
  set lines [split [read $channel] \n]
  close $channel

  set rows {}
  set in_data 0
  foreach line $lines {
    regexp {^Endpoint: (\S+)} $line -> end
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set cell 0.0
      set net 0.0
      set outputs 0
      set launch_flop 0
      set first 1
      set length 0.0
      set last_place {}
      set in_data 1
    } elseif {$in_data && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay arrival pin kind]} {
      set terminal [lindex [split $pin /] end]
      set place [instance_centre [pin_instance $pin]]
      if {[llength $place] && [llength $last_place]} {
        set length [expr {$length + abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])}]
      }
      if {[llength $place]} {
        set last_place $place
      }
      if {$first} {
        set launch_flop [expr {$terminal eq "CLK"}]
        set first 0
      } elseif {$kind eq "out" || $kind eq "in"} {
        set net [expr {$net + $delay}]
      } elseif {[regexp {^(X|Y|Q|Q_N|GCLK|L_HI|L_LO|A_DOUT\[\d+\])$} $terminal]} {
        set cell [expr {$cell + $delay}]
        incr outputs
      } else {
        set net [expr {$net + $delay}]
      }
      set end_pin $pin
    } elseif {$in_data && [regexp {data arrival time} $line]} {
      set in_data 0
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      set depth [expr {$outputs - $launch_flop}]
      set distance -
      set from [instance_centre $start]
      if {![llength $from]} {
        set from [instance_centre [pin_instance $start]]
      }
      set to [instance_centre [pin_instance $end_pin]]
      if {[llength $from] && [llength $to]} {
        set distance [format %.0f [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]]
      }
      lappend rows [list $slack [format "%8.3f %6d %8.3f %8.3f %9.0f %9s  %s -> %s" \
        $slack $depth $cell $net $length $distance $start $end]]
    }
  }

  set channel [open $file w]
  set rows [lsort -real -index 0 $rows]
  puts $channel [format "%8s %6s %8s %8s %9s %9s  %s" slack depth cell_ns net_ns length_um apart_um "start -> end"]
  foreach row $rows {
    puts $channel [lindex $row 1]
  }
  close $channel
}
