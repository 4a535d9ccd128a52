source [file join [file dirname [info script]] spare_cells.tcl]

# views
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
foreach lef [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : {}}] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# region in um, by default the west quarter of the core
set core [$block getCoreArea]
set region [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {([$core xMin] + [$core dx] / 4.0) / $dbu}] [expr {[$core yMax] / double($dbu)}]]
if {[info exists ::env(SPARE_REGION)] && $::env(SPARE_REGION) ne ""} {
  set region $::env(SPARE_REGION)
}
lassign $region x1 y1 x2 y2

# Groups whose place lies in the region go, with the tie nets that are left without pins.
set removed {}
dict for {group insts} [spare_groups $block] {
  lassign [group_place $insts] x y
  if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
    continue
  }
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach net [lsort -unique $nets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  lappend removed $group
}
puts [format "removed %d groups in %.1f %.1f %.1f %.1f um: %s" [llength $removed] $x1 $y1 $x2 $y2 [join $removed]]
if {![llength $removed]} {
  puts "FAIL spare bad copy: no group in the region"
  exit 1
}
write_def $::env(SPARE_BAD_DEF)
