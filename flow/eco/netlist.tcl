# Cells of a flat gate netlist as {master name {pin net ...}}, names without their escapes. Only
# cell instances are read: an assign or a constant connection stops the merge.
proc read_gate_netlist {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text
  if {[regexp {\massign\M} $text] || [regexp {[0-9]+'[bhd]} $text]} {
    error "$file holds an assign or a constant, which the merge does not take"
  }
  set start [string first "module " $text]
  set header_end [string first ");" $text $start]
  set end [string first "endmodule" $text $header_end]
  if {$start < 0 || $header_end < 0 || $end < 0} {
    error "$file holds no module"
  }
  set cells {}
  set declared 0
  foreach statement [split [string range $text [expr {$header_end + 2}] [expr {$end - 1}]] ";"] {
    if {![regexp {^\s*sg13g2_} $statement]} {
      continue
    }
    incr declared
    if {![regexp {^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*)\)\s*$} $statement all master name connections]} {
      continue
    }
    set pins {}
    foreach {connection pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)} $connections] {
      lappend pins $pin [string trimleft $net \\]
    }
    lappend cells [list $master [string trimleft $name \\] $pins]
  }
  if {$declared != [llength $cells]} {
    error "$file: read [llength $cells] of $declared cells"
  }
  return $cells
}

# instances and nets of the database by their unescaped names
proc index_block {} {
  set ::inst_by_name [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::inst_by_name [string map {\\ {}} [$inst getName]] $inst
  }
}

# The register of an RTL name, whatever cell suffix synthesis gave it.
proc register {name} {
  set found {}
  dict for {key inst} $::inst_by_name {
    if {[string first "$name\$" $key] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name: [llength $found] matches"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc iterm_point {iterm} {
  return [inst_center [$iterm getInst]]
}

proc distance {point other} {
  return [expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}]
}

proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}]
}

proc repeater_output_pin {inst} {
  set iterm [$inst findITerm X]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm Y]
  }
  return $iterm
}

proc repeater_output {inst} {
  return [[repeater_output_pin $inst] getNet]
}
