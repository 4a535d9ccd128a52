# The platform's wire estimates take 2 ohm for every via between Metal1 and Metal5, a tenth of
# the kit's own figure, which sign-off extracts with. The kit's values, in ohm per cut, serve
# for the estimates and the extraction alike.
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
foreach {layer ohms} $via_resistance {
  if {$layer ne "Cont"} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Sign-off times the slow corner with 12% more wire capacitance than extracted and the fast one
# with 12% less. The platform's layer values are scaled the same way for each corner loaded.
set corner_capacitance {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}
set channel [open $platform_dir/setRC.tcl]
set rc_lines [split [read $channel] \n]
close $channel
foreach name $corners {
  set scale [dict get $corner_capacitance $name]
  set option [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
  foreach line $rc_lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc {*}$option -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
      set_wire_rc {*}$option -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
}

# a copy of an extracted SPEF for each corner, its capacitance unit scaled
proc write_corner_spefs {spef output} {
  set channel [open $spef]
  set text [read $channel]
  close $channel
  foreach name $::corners {
    set scale [dict get $::corner_capacitance $name]
    set channel [open ${output}_$name.spef w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $channel
  }
}
