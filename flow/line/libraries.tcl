set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell RM_IHPSG13_1P_1024x32_c2_bm_bist

# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
set sram_corners {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}

# A stage that sets corners before this file is timed at each of them. CORNER picks one alone,
# as each timing view needs.
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
} elseif {![info exists corners]} {
  set corners {slow_1p08V_125C}
}
set corner [lindex $corners 0]

set_thread_count $::env(NUM_CORES)

foreach name $corners {
  dict set corner_libraries $name [list $platform_dir/lib/sg13g2_stdcell_$name.lib \
    $sram_dir/lib/${sram_cell}_[dict get $sram_corners $name].lib]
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
