proc spare_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Why a spare flop counts as a flop in use, or nothing while it is idle. An idle spare flop has
# CLK, D, SCD and SCE on nets of a spare tielo, RESET_B on a net of a spare tiehi and its outputs
# open.
proc spare_flop_fault {inst} {
  foreach {pin tie} {CLK sg13g2_tielo D sg13g2_tielo SCD sg13g2_tielo SCE sg13g2_tielo RESET_B sg13g2_tiehi} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      return "no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "$pin open"
    }
    set driver [spare_driver $net]
    if {$driver eq "NULL" || ![string match spare_* [[$driver getInst] getName]]
        || [[[$driver getInst] getMaster] getName] ne $tie} {
      return "$pin on [$net getName], not on a spare $tie"
    }
  }
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      return "$pin drives [$net getName]"
    }
  }
  return ""
}

# spare flops of a block as {idle in_use}, where each flop in use comes with its reason
proc spare_flops {block} {
  set idle {}
  set in_use {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match spare_* [$inst getName]] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} {
      continue
    }
    set fault [spare_flop_fault $inst]
    if {$fault eq ""} {
      lappend idle $inst
    } else {
      lappend in_use [list $inst $fault]
    }
  }
  return [list $idle $in_use]
}

# spare cells by group number, from names spare_<group>_<cell>
proc spare_groups {block} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9][0-9])_} [$inst getName] -> group]} {
      dict lappend groups $group $inst
    }
  }
  return $groups
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# a group's place is the mean of its cells' centres, in um
proc group_place {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [inst_centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
