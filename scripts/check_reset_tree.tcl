source [file join [file dirname [info script]] check_result.tcl]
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
set fanout_limit 8
lassign [spare_flops $block] idle_spares busy_spares
set busy_reasons [dict create]
foreach item $busy_spares {
  dict set busy_reasons {*}$item
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# hold repair puts delay cells where repair would put buffers
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]}]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc loads_of {net} {
  set count 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [[[$pin getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

# Each reset pin is followed back through buffers to the cell that drives the reset. Buffers that
# drive one load ahead of the first branch are a delay shared by every pin. A buffer of one load
# after a branch is a chain, which a tree has none of.
set paths [dict create]
set pins 0
set spare_ties {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || $inst in $idle_spares} {
    continue
  }
  incr pins
  set net [$iterm getNet]
  set fanouts {}
  set driver [driver_of $net]
  while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
    lappend fanouts [loads_of $net]
    set net [[input_of [$driver getInst]] getNet]
    set driver [driver_of $net]
  }
  if {$driver eq "NULL"} {
    set root "port [$net getName]"
  } else {
    set root "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
    if {[dict exists $busy_reasons $inst] && [string match spare_* [[$driver getInst] getName]]} {
      lappend spare_ties "[$inst getName] on [[$driver getInst] getName] ([dict get $busy_reasons $inst])"
    }
  }
  lappend fanouts [loads_of $net]
  set top [llength $fanouts]
  for {set index [expr {[llength $fanouts] - 1}]} {$index >= 0} {incr index -1} {
    if {[lindex $fanouts $index] > 1} {
      set top $index
      break
    }
  }
  set chain 0
  for {set index 1} {$index < $top} {incr index} {
    if {[lindex $fanouts $index] == 1} {
      incr chain
    }
  }
  dict lappend paths $root [list [expr {[llength $fanouts] - 1}] [expr {[llength $fanouts] - 1 - $top}] $chain]
}
result "reset pins" [expr {$pins > 0}] "$pins pins with a net"

# The tie cells of a group belong to its idle spares. A spare flop in use takes its reset from a
# tree, because the next change may take the tie cell away.
result "spare flops" [expr {![llength $spare_ties]}] \
  "[llength $idle_spares] spare flops exempted[expr {[llength $spare_ties] ? ", in use with a reset from a spare tie cell: [join $spare_ties {, }]" : ""}]"

# Tie cells hold the pins of flops without a reset, and need no tree, nor does a root of fewer
# pins than one buffer may drive.
set tied 0
set tie_cells 0
dict for {root list} $paths {
  if {[string match {*sg13g2_tie*} $root]} {
    incr tied [llength $list]
    incr tie_cells
    continue
  }
  set depths [lsort -integer [lmap path $list { lindex $path 0 }]]
  set shared [lsort -integer [lmap path $list { lindex $path 1 }]]
  set chains [lsort -integer [lmap path $list { lindex $path 2 }]]
  result "tree $root" [expr {[llength $list] <= $fanout_limit || [lindex $chains end] == 0}] \
    "[llength $list] pins, [lindex $depths 0] to [lindex $depths end] buffers, [lindex $shared 0] to [lindex $shared end] ahead of the first branch, at most [lindex $chains end] in a chain after it"
}
result "tie cells" [expr {$tie_cells == 0 || $tied <= $tie_cells * $fanout_limit}] "$tied pins on $tie_cells tie cells"

# fanout of every net that reaches a reset pin
set worst 0
set worst_net ""
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || $inst in $idle_spares} {
    continue
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set loads [llength [lsearch -all -not [lmap pin [$net getITerms] { expr {[$pin isInputSignal] && [[[$pin getInst] getMaster] getName] ne "sg13g2_antennanp"} }] 0]]
    if {$loads > $worst} {
      set worst $loads
      set worst_net [$net getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      break
    }
    set net [[input_of [$driver getInst]] getNet]
  }
}
result "reset fanout" [expr {$worst <= $fanout_limit}] "at most $worst loads a net ($worst_net), limit $fanout_limit"

puts "reset trees: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]
