set platform_dir $::env(PLATFORM_DIR)

# A stage that sets corners before this file is timed at each of them, with the partition's view
# of the same corner.
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
} elseif {![info exists corners]} {
  set corners {slow_1p08V_125C}
}
set corner [lindex $corners 0]

set_thread_count $::env(NUM_CORES)

foreach name $corners {
  dict set corner_libraries $name [list $platform_dir/lib/sg13g2_stdcell_$name.lib $::env(PARTITION_VIEW)_$name.lib]
}

if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach name $corners {
    foreach library [dict get $corner_libraries $name] {
      read_liberty -corner $name $library
    }
  }
} else {
  foreach library [dict get $corner_libraries $corner] {
    read_liberty $library
  }
}
