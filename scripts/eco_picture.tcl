set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the cells that an ECO added, highlighted, in a window around them or on the whole die
set patterns [expr {[info exists ::env(PICTURE_CELLS)] ? $::env(PICTURE_CELLS) : {eco_octets_* u_octet_count.*}}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $boxes] == 0} {
  error "no cell of the ECO in $::env(PICTURE_DEF)"
}
set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
set margin [expr {30 * $dbu}]
if {[info exists ::env(PICTURE_DIE)]} {
  set die [$block getDieArea]
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] 0] x0 y0 x1 y1 margin
}
foreach pattern $patterns {
  select -type Inst -name $pattern -highlight 0
}
puts "eco picture: [llength $boxes] cells in [format {%.1f %.1f %.1f %.1f} {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double($dbu)} }]] um"
save_image -area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] { expr {$value / double($dbu)} }] \
  -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1000}] -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Reset false} $::env(PICTURE_PNG)
