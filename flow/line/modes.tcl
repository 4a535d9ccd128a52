# With the slow and fast corners loaded, scan shift is timed beside the functional mode, so that
# hold repair also sees the paths between clock trees that shift times as one clock.
proc read_constraints {} {
  if {[llength $::corners] == 1} {
    read_sdc $::env(SDC_FILE)
    return
  }
  if {"shift" ni [lmap mode [get_modes] {get_name $mode}]} {
    set_mode func
    read_sdc $::env(SDC_FILE)
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    foreach name $::corners {
      define_scene shift_$name -mode shift -liberty [dict get $::corner_libraries $name]
    }
    return
  }
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
}

# clocks propagated in every mode
proc propagate_clocks {} {
  foreach mode [get_modes] {
    set_mode [get_name $mode]
    set_propagated_clock [all_clocks]
  }
  if {[llength [get_modes]] > 1} {
    set_mode func
  }
}
