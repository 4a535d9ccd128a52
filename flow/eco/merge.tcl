set flow_dir [file dirname [info script]]
source $flow_dir/../top/settings.tcl
source $flow_dir/settings.tcl
source $flow_dir/netlist.tcl
set corners {slow_1p08V_125C}
source $flow_dir/../top/libraries.tcl

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
index_block
set cells [read_gate_netlist $::env(ECO_NETLIST)]

# released nets at the new logic's inputs
set inputs [dict create]
dict set inputs tvalid [pin_net [register u_axis_output.m_axis_tvalid] Q]
dict set inputs tlast [pin_net [register u_axis_output.m_axis_tlast] Q]
dict set inputs tuser [pin_net [register u_axis_output.m_axis_tuser] Q]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set inputs tkeep\[$bit\] [pin_net [register u_axis_output.m_axis_tkeep\[$bit\]] Q]
}
dict set inputs pending [pin_net [register u_reg_hub.pending] Q]
dict set inputs write [pin_net [register u_reg_hub.write] Q]
for {set bit 2} {$bit < 16} {incr bit} {
  dict set inputs address\[$bit\] [pin_net [register u_reg_hub.address\[$bit\]] Q]
}

# The ready input is taken behind its port buffer, which stays the port's only load.
set ready_port [[$block findBTerm m_axis_tready] getNet]
set ready_loads [lmap iterm [$ready_port getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $ready_loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $ready_loads 0] getInst] getMaster] getName]]} {
  error "m_axis_tready does not meet a single port buffer"
}
dict set inputs tready [pin_net [[lindex $ready_loads 0] getInst] X]

# The read-data register's D pins take the data through the new terms: the nets that fed them
# become inputs, and the pins the outputs.
set outputs [dict create]
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [register u_reg_hub.access_rdata\[$bit\]]
  dict set inputs rdata_in\[$bit\] [pin_net $flop D]
  dict set outputs rdata_out\[$bit\] [$flop findITerm D]
}

# new cells
set new_insts {}
set registers {}
set new_nets [dict create]
set port_loads [dict create]
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    set net_name [expr {[string match u_octet_count.* $name] ? $name : "$::net_prefix$name"}]
    set net [odb::dbNet_create $::block [escaped $net_name]]
    if {$net eq "NULL"} {
      error "net $net_name exists already"
    }
    dict set ::new_nets $name $net
  }
  return [dict get $::new_nets $name]
}
foreach cell $cells {
  lassign $cell master_name name pins
  if {[dict exists $scan_twins $master_name]} {
    set master_name [dict get $scan_twins $master_name]
    set inst_name $name
  } else {
    set inst_name $cell_prefix$name
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master [escaped $inst_name]]
  if {$inst eq "NULL"} {
    error "instance $inst_name exists already"
  }
  lappend new_insts $inst
  if {[$master findMTerm SCE] ne "NULL"} {
    lappend registers $inst
  }
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    if {[dict exists $inputs $net_name] || $net_name in {clk rst_n}} {
      dict lappend port_loads $net_name $iterm
    } elseif {[dict exists $outputs $net_name]} {
      set target [dict get $outputs $net_name]
      $target disconnect
      set net [new_net $net_name]
      $iterm connect $net
      $target connect $net
    } else {
      $iterm connect [new_net $net_name]
    }
  }
}
puts "merge: [llength $new_insts] cells, [llength $registers] registers, [dict size $new_nets] nets"

# Each input joins its released net directly while that net stays within the fanout limit, and
# through a buffer of its own otherwise.
set buffers 0
dict for {port net} $inputs {
  if {![dict exists $port_loads $port]} {
    error "input $port of the new logic has no load"
  }
  set loads [dict get $port_loads $port]
  if {[net_loads $net] + [llength $loads] <= $max_fanout} {
    foreach iterm $loads {
      $iterm connect $net
    }
    continue
  }
  if {[net_loads $net] + 1 > $max_fanout} {
    error "released net [$net getName] has no fanout to spare for $port"
  }
  set buffer [odb::dbInst_create $block [$db findMaster $fanout_buffer_cell] [escaped ${cell_prefix}fanout_$port]]
  set buffered [new_net fanout_$port]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  foreach iterm $loads {
    $iterm connect $buffered
  }
  lappend new_insts $buffer
  incr buffers
}
puts "merge: $buffers fanout buffers"

# anchor of the new logic: the released pins that it joins
set xs {}
set ys {}
dict for {port net} $inputs {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [iterm_point $iterm] x y
      lappend xs $x
      lappend ys $y
    }
  }
}
set anchor [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
puts "merge: anchor at [format {%.1f %.1f} {*}[lmap value $anchor { expr {$value / [$block getDbUnitsPerMicron]} }]] um"

# Nets of a tree below a root net, each with its depth, following buffers and inverters alone. A
# net behind a clock gate is never reached, since a gate is neither.
proc tree_nets {root} {
  set found [list $root 0]
  set queue [list $root 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net depth]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_repeater $inst]} {
        continue
      }
      set output [repeater_output $inst]
      if {$output ne "NULL"} {
        lappend found $output [expr {$depth + 1}]
        lappend queue $output [expr {$depth + 1}]
      }
    }
  }
  return $found
}

# Leaves are hung on tree nets that drive leaves alone (level 1), so that a new leaf sits at the
# depth of those beside it; a new branch on nets that drive such nets alone (level 2). The nets
# nearest the anchor with fanout to spare come first.
proc drives_level {net level} {
  if {$net eq "NULL"} {
    return 0
  }
  set repeaters 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$level == 0} {
      if {![is_repeater $inst]} {
        return 1
      }
      continue
    }
    if {![is_repeater $inst] || ![drives_level [repeater_output $inst] [expr {$level - 1}]]} {
      return 0
    }
    incr repeaters
  }
  return [expr {$level == 0 ? 0 : $repeaters > 0}]
}

proc branch_slots {root level pin} {
  set slots {}
  foreach {net depth} [tree_nets $root] {
    set spare [expr {$::max_fanout - [net_loads $net]}]
    if {$spare <= 0 || ![drives_level $net $level] || [sink_master $net $pin [expr {$level - 1}]] eq ""} {
      continue
    }
    set driver [net_driver $net]
    set point [expr {$driver eq "NULL" ? $::anchor : [iterm_point $driver]}]
    lappend slots [list [distance $point $::anchor] $net $spare $depth]
  }
  return [lsort -real -index 0 $slots]
}

# The master of a repeater on the net whose output reaches the sink pin through the given number
# of further repeaters, so that a copy of it keeps the polarity at that pin. Of those with the
# same function as the first found, the one of the largest drive is taken, since a new leaf's
# flops are spread wider than its neighbours'.
proc sink_master {net pin {below 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_repeater [$iterm getInst]]} {
      continue
    }
    set output [repeater_output [$iterm getInst]]
    if {$below > 0} {
      if {[sink_master $output $pin [expr {$below - 1}]] ne ""} {
        lappend found [[$iterm getInst] getMaster]
      }
      continue
    }
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq $pin} {
        lappend found [[$iterm getInst] getMaster]
        break
      }
    }
  }
  if {[llength $found] == 0} {
    return ""
  }
  set function [regsub {_[0-9]+$} [[lindex $found 0] getName] {}]
  set best ""
  foreach master $found {
    if {[regsub {_[0-9]+$} [$master getName] {}] ne $function} {
      continue
    }
    if {$best eq "" || [$master getWidth] > [$best getWidth]} {
      set best $master
    }
  }
  return $best
}

# The reset trees are dont_touch, so that repair leaves them alone. A new repeater joins such a
# net with the mark lifted, and its own net gets the mark too.
proc add_repeater {name master net loads} {
  set inst [odb::dbInst_create $::block $master [escaped $::cell_prefix$name]]
  set output [new_net $name]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
  [repeater_output_pin $inst] connect $output
  foreach iterm $loads {
    $iterm connect $output
  }
  $output setDoNotTouch $held
  $inst setDoNotTouch $held
  lappend ::new_insts $inst
  return $output
}

proc take_slot {kind count} {
  upvar slots slots
  while {[llength $slots] > 0 && [lindex $slots 0 2] <= 0} {
    set slots [lrange $slots 1 end]
  }
  if {[llength $slots] == 0} {
    error "$kind: no tree net with fanout to spare for $count leaves"
  }
  lset slots 0 2 [expr {[lindex $slots 0 2] - 1}]
  return [lindex $slots 0]
}

# Splits a list into the fewest groups of at most max_fanout, of sizes that differ by one at most,
# so that no new leaf or branch drives a single load.
proc even_groups {items} {
  set count [expr {([llength $items] + $::max_fanout - 1) / $::max_fanout}]
  set groups {}
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set size [expr {([llength $items] - $start) / ($count - $index)}]
    if {([llength $items] - $start) % ($count - $index) != 0} {
      incr size
    }
    lappend groups [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $groups
}

# Groups of up to max_fanout pins hang on new leaves, each a copy of a leaf beside it, so that an
# inverting tree keeps its polarity. Where the nets above the leaves have no room, one new branch
# copied from the tree's own takes the leaves, on the nearest net that drives branches alone.
proc hang_leaves {kind root pins pin {branch 0}} {
  set groups [even_groups $pins]
  set dbu [$::block getDbUnitsPerMicron]
  set slots [branch_slots $root [expr {$branch ? 2 : 1}] $pin]

  # Only nets at the depth of the nearest one are taken, so that every new leaf sits as deep as
  # the leaves beside it.
  set depth [lindex $slots 0 3]
  set slots [lmap slot $slots { expr {[lindex $slot 3] == $depth ? $slot : [continue]} }]
  if {$branch} {
    set leaf_slots {}
    set branches [llength [even_groups $groups]]
    for {set number 0} {$number < $branches} {incr number} {
      lassign [take_slot $kind [llength $groups]] far net spare depth
      set branch_master [sink_master $net $pin 1]
      set leaf_master ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] eq $branch_master} {
          set leaf_master [sink_master [repeater_output [$iterm getInst]] $pin]
          break
        }
      }
      if {$branch_master eq "" || $leaf_master eq ""} {
        error "$kind: [$net getName] leads to no $pin pin through two repeaters"
      }
      set branch_net [add_repeater ${kind}_branch_$number $branch_master $net {}]
      puts "merge: $kind branch $number ([$branch_master getName]) on [$net getName], depth $depth, [format %.1f [expr {$far / $dbu}]] um from the anchor"
      lappend leaf_slots [list 0 $branch_net [llength [lindex [even_groups $groups] $number]] [expr {$depth + 1}]]
    }
    set slots $leaf_slots
  }
  set number 0
  foreach group $groups {
    lassign [take_slot $kind [llength $groups]] far net spare depth
    set master [expr {$branch ? $leaf_master : [sink_master $net $pin]}]
    if {$master eq ""} {
      error "$kind: [$net getName] leads to no $pin pin through one repeater"
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    add_repeater ${kind}_leaf_$number $master $net $group
    $net setDoNotTouch $held
    puts "merge: $kind leaf $number ([$master getName], [llength $group] pins) on [$net getName], depth $depth, [format %.1f [expr {$far / $dbu}]] um from the anchor"
    incr number
  }
}

# core_clk from the port, so that no gated branch is ever taken
set clock_root [[$block findBTerm core_clk] getNet]
hang_leaves clock $clock_root [dict get $port_loads clk] CLK

# core reset: the tree that resets the hub's registers, from its root
set net [pin_net [register u_reg_hub.pending] RESET_B]
set driver [net_driver $net]
while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
  set net [pin_net [$driver getInst] A]
  set driver [net_driver $net]
}
puts "merge: reset tree root [$net getName]"
hang_leaves reset $net [dict get $port_loads rst_n] RESET_B 1

# scan enable, from the port's tree
set enable_pins [lmap inst $registers { $inst findITerm SCE }]
hang_leaves scan_enable [[$block findBTerm scan_en] getNet] $enable_pins SCE

# The new flops join the end of the top chain whose last flop lies nearest the anchor. The
# chain's scan_out buffer then reads the last new flop.
proc chain_end {port} {
  set net [[$::block findBTerm $port] getNet]
  set buffer_input NULL
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "$port: no driver"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm SCE] ne "NULL"} {
      return [list $inst $buffer_input]
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      error "$port: chain ends on [$inst getName]"
    }
    set buffer_input [$inst findITerm A]
    set net [$buffer_input getNet]
  }
  error "$port: no scan flop within 8 buffers"
}
set best {}
foreach port {scan_out[8] scan_out[9]} {
  lassign [chain_end $port] last buffer_input
  set far [distance [inst_center $last] $anchor]
  if {$best eq "" || $far < [lindex $best 0]} {
    set best [list $far $port $last $buffer_input]
  }
}
lassign $best far chain_port last_flop scan_buffer_input
set previous [pin_net $last_flop Q]
foreach flop [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $registers] {
  [$flop findITerm SCD] connect $previous
  set previous [pin_net $flop Q]
}
$scan_buffer_input disconnect
$scan_buffer_input connect $previous
puts "merge: [llength $registers] flops after [$last_flop getName] on the chain of $chain_port"

# power pins of the new cells
global_connect

set unconnected 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
      puts "merge: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected new input pins are not connected"
}
puts "merge: [llength $new_insts] new cells in all"

write_db $::env(STAGE_OUTPUT).odb
