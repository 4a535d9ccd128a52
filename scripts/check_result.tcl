set failures 0

proc result {name ok value} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $name $value]
  if {!$ok} {
    incr failures
  }
}
