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

# the spare flop, by default the first idle one by name
lassign [spare_flops $block] idle in_use
set wanted [expr {[info exists ::env(SPARE_BAD_FLOP)] ? $::env(SPARE_BAD_FLOP) : ""}]
set names [lsort [lmap inst $idle {$inst getName}]]
if {$wanted eq ""} {
  set wanted [lindex $names 0]
}
if {$wanted eq "" || $wanted ni $names} {
  puts "FAIL spare bad copy: no idle spare flop [expr {$wanted eq "" ? "in the layout" : $wanted}]"
  exit 1
}
set flop [$block findInst $wanted]

# clock net of the nearest released flop
lassign [inst_centre $flop] x y
set nearest Inf
set neighbour NULL
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] findMTerm Q] eq "NULL"} {
    continue
  }
  lassign [inst_centre $inst] cx cy
  set distance [expr {hypot($cx - $x, $cy - $y)}]
  if {$distance < $nearest} {
    set nearest $distance
    set neighbour $inst
  }
}
if {$neighbour eq "NULL"} {
  puts "FAIL spare bad copy: no released flop with a clock"
  exit 1
}

set pin [$flop findITerm CLK]
set tie_net [[$pin getNet] getName]
set clock_net [[$neighbour findITerm CLK] getNet]
$pin disconnect
$pin connect $clock_net
puts [format "moved the clock of %s from %s to %s, the clock of %s at %.1f um" \
  $wanted $tie_net [$clock_net getName] [$neighbour getName] $nearest]

write_def $::env(SPARE_BAD_DEF)
write_db $::env(SPARE_BAD_DB)
