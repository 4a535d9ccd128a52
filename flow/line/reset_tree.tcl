# Synthesis and fanout repair leave the synchronized resets as chains of buffers up to 28 deep,
# and the constant reset pins of flops without a reset as one tie cell behind a chain of its own.
# Each reset net is rebuilt here as a tree with a fanout of 8 at every level up to a single root
# buffer, its buffers at the centre of the pins they drive, and each tie net is split into one tie cell per 8 pins. Later
# repair strung slew buffers into such a tree again, so its buffers and nets are kept from it.

proc tree_center {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# groups of at most $size points and of nearly equal size, split across the longer side of each box
proc tree_clusters {points size} {
  set count [llength $points]
  if {$count <= $size} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {($count * ($groups / 2) + $groups - 1) / $groups}]
  return [concat [tree_clusters [lrange $sorted 0 $first-1] $size] \
    [tree_clusters [lrange $sorted $first end] $size]]
}

proc tree_pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc tree_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "reset tree: [$inst getName] has no input"
}

proc tree_is_buffer {inst} {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

# The pins that a net reaches through buffers and inverters are moved onto the net itself, and the
# buffers, inverters and their nets are removed. Pins behind an odd number of inverters are
# returned in a list of their own, still unconnected.
proc tree_flatten {net} {
  set loads {}
  set inverted {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![tree_is_buffer $inst] && ![tree_is_inverter $inst]} {
      lappend loads $iterm
      continue
    }
    set inner [[tree_driver_of $inst] getNet]
    lassign [tree_flatten $inner] inner_loads inner_inverted
    foreach load [concat $inner_loads $inner_inverted] {
      $load disconnect
    }
    if {[tree_is_inverter $inst]} {
      lassign [list $inner_loads $inner_inverted] inner_inverted inner_loads
    }
    foreach load $inner_loads {
      $load connect $net
      lappend loads $load
    }
    set inverted [concat $inverted $inner_inverted]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $inner
  }
  return [list $loads $inverted]
}

proc tree_is_inverter {inst} {
  return [string match {sg13g2_inv_*} [[$inst getMaster] getName]]
}

proc tree_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "reset tree: [$inst getName] has no output"
}

proc tree_place {inst point} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# one reset net, from its driver down to every pin it reaches through buffers
proc build_reset_tree {net name leaf_cell branch_cell fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [tree_flatten $net] loads inverted
  if {[llength $inverted]} {
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_4] ${name}_inverted]
    set inverted_net [odb::dbNet_create $block ${name}_inverted_net]
    tree_place $inverter [tree_center [lmap iterm $inverted { tree_pin_point $iterm }]]
    [tree_input $inverter] connect $net
    [tree_driver_of $inverter] connect $inverted_net
    foreach iterm $inverted {
      $iterm connect $inverted_net
    }
    lappend loads [tree_input $inverter]
    build_reset_tree $inverted_net ${name}_inverted $leaf_cell $branch_cell $fanout
  }
  set points [lmap iterm $loads { tree_pin_point $iterm }]
  set level 0
  set buffers 0
  set kept {}
  while {[llength $points] > 1} {
    set master [$db findMaster [expr {$level == 0 ? $leaf_cell : $branch_cell}]]
    set next {}
    set index 0
    foreach cluster [tree_clusters $points $fanout] {
      set center [tree_center $cluster]
      set buffer [odb::dbInst_create $block $master ${name}_tree_${level}_$index]
      set branch [odb::dbNet_create $block ${name}_tree_net_${level}_$index]
      tree_place $buffer $center
      lappend kept $buffer $branch
      foreach point $cluster {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $branch
      }
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $branch
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $net
          lappend next [list {*}$center $iterm]
        }
      }
      incr index
      incr buffers
    }
    set points $next
    incr level
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
  puts "reset tree $name: [llength $loads] pins, $level levels, $buffers buffers"
}

# a tie net, as one tie cell for each group of pins
proc split_tie_net {net name fanout} {
  set block [ord::get_db_block]
  set driver [tree_driver $net]
  set tie [$driver getInst]
  set master [$tie getMaster]
  lassign [tree_flatten $net] loads inverted
  if {[llength $inverted]} {
    error "tie net [$net getName] reaches [llength $inverted] pins through an odd number of inverters"
  }
  set index 0
  foreach cluster [tree_clusters [lmap iterm $loads { tree_pin_point $iterm }] $fanout] {
    set cell [odb::dbInst_create $block $master ${name}_$index]
    set branch [odb::dbNet_create $block ${name}_net_$index]
    tree_place $cell [tree_center $cluster]
    foreach point $cluster {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $branch
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $branch
      }
    }
    incr index
  }
  $driver disconnect
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
  puts "tie net $name: [llength $loads] pins, $index tie cells"
}

# Roots are the first cells ahead of the flops' reset pins that are not buffers. A root that is a
# tie cell holds the pin inactive; any other root is a reset synchronizer's output.
proc build_reset_trees {leaf_cell branch_cell fanout} {
  set roots [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver [tree_driver $net]
    while {$driver ne "NULL" && ([tree_is_buffer [$driver getInst]] || [tree_is_inverter [$driver getInst]])} {
      set net [[tree_input [$driver getInst]] getNet]
      set driver [tree_driver $net]
    }
    if {$driver ne "NULL"} {
      dict set roots [$net getName] $net
    }
  }
  set index 0
  foreach name [lsort [dict keys $roots]] {
    set net [dict get $roots $name]
    set root [[tree_driver $net] getInst]
    set pins [llength [$net getITerms]]
    if {[string match {sg13g2_tie*} [[$root getMaster] getName]]} {
      if {$pins > $fanout + 1 || [llength [tree_buffers $net]] > 0} {
        split_tie_net $net reset_tie_$index $fanout
      }
    } else {
      build_reset_tree $net reset_$index $leaf_cell $branch_cell $fanout
    }
    incr index
  }
  global_connect
}

proc tree_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ([tree_is_buffer [$iterm getInst]] || [tree_is_inverter [$iterm getInst]])} {
      lappend buffers [$iterm getInst]
    }
  }
  return $buffers
}
