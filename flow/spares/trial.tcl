set flow_dir [file dirname [info script]]
set level [expr {$::env(DESIGN_NAME) eq "vcatrx_line" ? "line" : "top"}]
source $flow_dir/../$level/settings.tcl
source $flow_dir/../eco/settings.tcl
source $flow_dir/../eco/netlist.tcl
source $flow_dir/../eco/placement.tcl
source $flow_dir/settings.tcl
set corners $repair_corners
source $flow_dir/../$level/load.tcl
source $flow_dir/../line/reports.tcl

set ::clock_tree_built 1
read_constraints
propagate_clocks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
index_block

# A practice metal-only change: two flops and five gates of one spare group sample two bits of a
# released register, and join its scan chain behind it. Clock, reset and scan enable come through
# the group's own leaf cells. No cell is added, moved or removed.
proc spare {group kind} {
  set name $::spare_prefix${group}_$kind
  if {![dict exists $::inst_by_name $name]} {
    error "no spare $name"
  }
  return [dict get $::inst_by_name $name]
}

# Spares and the reset trees' nets are dont_touch, which also guards their pins, so the marks
# are lifted while a pin moves.
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set marked [list $inst $net {*}[expr {$old ne "NULL" ? [list $old] : {}}]]
  set held [lmap object $marked { $object isDoNotTouch }]
  foreach object $marked {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    dict set ::touched $old 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched $net 1
  foreach object $marked mark $held {
    $object setDoNotTouch $mark
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block trial_$name]
  if {$net eq "NULL"} {
    error "net trial_$name exists already"
  }
  return $net
}

proc driver_input {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}

proc driven_by_repeater {net} {
  set driver [net_driver $net]
  return [expr {$driver ne "NULL" && [is_repeater [$driver getInst]]}]
}

# registers of the given name with a real reset and a single scan successor
set pattern $::env(TRIAL_REGISTERS)
set registers {}
dict for {name inst} $inst_by_name {
  if {![string match $pattern $name] || ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  if {![driven_by_repeater [pin_net $inst RESET_B]] || ![driven_by_repeater [pin_net $inst CLK]]} {
    continue
  }
  set successors [lmap iterm [[pin_net $inst Q] getITerms] { expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]} }]
  if {[llength $successors] == 1} {
    lappend registers $inst
  }
}
if {![llength $registers]} {
  error "no register matches $pattern"
}

# groups and their centres
set centres [dict create]
dict for {name inst} $inst_by_name {
  if {[regexp "^${spare_prefix}(\\d+)_" $name all group]} {
    dict lappend centres $group [inst_center $inst]
  }
}
dict for {group points} $centres {
  dict set centres $group [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
}

# the register nearest to a group, and a second one nearest to it
set best {}
foreach inst $registers {
  dict for {group centre} $centres {
    set far [distance [inst_center $inst] $centre]
    if {$best eq "" || $far < [lindex $best 0]} {
      set best [list $far $inst $group]
    }
  }
}
lassign $best far first group
set second {}
foreach inst $registers {
  if {$inst ne $first} {
    set apart [distance [inst_center $inst] [inst_center $first]]
    if {$second eq "" || $apart < [lindex $second 0]} {
      set second [list $apart $inst]
    }
  }
}
set second [lindex $second 1]
puts "trial: group $group, [format %.1f [expr {$far / $dbu}]] um from [$first getName]; second register [$second getName]"

set touched [dict create]
set flop_0 [spare $group flop_0]
set flop_1 [spare $group flop_1]
set flops [list $flop_0 $flop_1]

# clock: a new leaf beside the register's own, on the net that drives that leaf
set clock_leaf [pin_net $first CLK]
set clock_branch [driver_input $clock_leaf]
set clock_buffer [spare $group leaf_0]
if {$clock_branch ne "NULL" && [net_loads $clock_branch] < $max_fanout} {
  attach $clock_buffer A $clock_branch
  puts "trial: clock leaf on [$clock_branch getName], beside [$clock_leaf getName]"
} elseif {[net_loads $clock_leaf] < $max_fanout} {
  attach $clock_buffer A $clock_leaf
  puts "trial: clock leaf on the full leaf net [$clock_leaf getName]"
} else {
  error "no free load on the clock nets of [$first getName]"
}
set clock_net [new_net clock]
attach $clock_buffer X $clock_net
foreach flop $flops {
  attach $flop CLK $clock_net
}

# reset: a new leaf on the nearest net up the register's tree with a free load, since most leaf
# and branch nets are full. A buffer of a single load would be a chain in the tree, so the one
# leaf takes both flops and no branch buffer is put in front of it.
set reset_leaf [pin_net $first RESET_B]
set reset_buffer [spare $group leaf_1]
set source [driver_input $reset_leaf]
set depth 1
while {$source ne "NULL" && [net_loads $source] >= $max_fanout} {
  set source [driver_input $source]
  incr depth
}
if {$source eq "NULL"} {
  error "no free load up the reset tree of [$first getName]"
}
attach $reset_buffer A $source
puts "trial: reset leaf on [$source getName], $depth levels above [$reset_leaf getName]"
set reset_net [new_net reset]
attach $reset_buffer X $reset_net
foreach flop $flops {
  attach $flop RESET_B $reset_net
}

# scan enable: the group's inverter on the input of the nearest inverting scan-enable leaf with a
# free load
set scan_candidates {}
dict for {name inst} $inst_by_name {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [pin_net $inst SCE]
  set driver [net_driver $leaf]
  if {$driver eq "NULL" || ![string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set input [[[$driver getInst] findITerm A] getNet]
  if {[net_loads $input] < $max_fanout} {
    lappend scan_candidates [list [distance [inst_center [$driver getInst]] [dict get $centres $group]] $input]
  }
}
if {![llength $scan_candidates]} {
  error "no inverting scan-enable leaf with a free load on its input"
}
lassign [lindex [lsort -real -index 0 $scan_candidates] 0] far scan_source
set scan_inverter [spare $group scan_inv_0]
attach $scan_inverter A $scan_source
set scan_net [new_net scan_enable]
attach $scan_inverter Y $scan_net
foreach flop $flops {
  attach $flop SCE $scan_net
}
puts "trial: scan-enable inverter on [$scan_source getName], [format %.1f [expr {$far / $dbu}]] um away"

# logic: flop_0 takes (a xor b) and flop_1, flop_1 takes b and not (a or flop_0)
set a [pin_net $first Q]
set b [pin_net $second Q]
set q_0 [new_net q_0]
set q_1 [new_net q_1]
attach $flop_0 Q $q_0
attach $flop_1 Q $q_1
set xor [spare $group xor2_0]
set x [new_net x]
attach $xor A $a
attach $xor B $b
attach $xor X $x
set nand_0 [spare $group nand2_0]
set n_0 [new_net n_0]
attach $nand_0 A $x
attach $nand_0 B $q_1
attach $nand_0 Y $n_0
set inverter [spare $group inv_0]
set d_0 [new_net d_0]
attach $inverter A $n_0
attach $inverter Y $d_0
attach $flop_0 D $d_0
set nor [spare $group nor2_0]
set n_1 [new_net n_1]
attach $nor A $a
attach $nor B $q_0
attach $nor Y $n_1
set nand_1 [spare $group nand2_1]
set d_1 [new_net d_1]
attach $nand_1 A $n_1
attach $nand_1 B $b
attach $nand_1 Y $d_1
attach $flop_1 D $d_1

# scan: both flops join the chain right behind the first register
set successor [lindex [lmap iterm [$a getITerms] { expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]} }] 0]
set successor_inst [$successor getInst]
attach $flop_0 SCD $a
attach $flop_1 SCD $q_0
attach $successor_inst SCD $q_1
puts "trial: [$flop_0 getName] and [$flop_1 getName] join the chain between [$first getName] and [$successor_inst getName]"

foreach net [dict keys $touched] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    dict unset touched $net
    odb::dbNet_destroy $net
  }
}
foreach net [dict keys $touched] {
  if {[net_loads $net] > $max_fanout} {
    error "[$net getName] has [net_loads $net] loads"
  }
}

set_routing_layers -signal [join $routing_layers -]
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
lassign [route_again [dict keys $touched] $::env(REPORTS_DIR)/1_change_drc.rpt $::env(REPORTS_DIR)/1_change_antennas.txt] wired antennas
puts "trial: [dict size $touched] nets routed again, $wired of them with wires before"
puts "trial: $antennas antenna violations"

estimate_parasitics -global_routing
report_stage 1_change

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
