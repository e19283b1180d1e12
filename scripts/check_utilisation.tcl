# Utilisation check

source [file dirname [info script]]/read_layout.tcl

# Core: the box of all rows and macros. Utilisation counts cells, taps and
# macros over it.
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
set boxes {}
foreach row [$block getRows] {
  lappend boxes [$row getBBox]
}
foreach inst [$block getInsts] {
  if {[is_macro $inst] && ![string match lpm_pipe [[$inst getMaster] getName]]} {
    lappend boxes [$inst getBBox]
  }
}
foreach box $boxes {
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
if {[llength $boxes] == 0} {
  check_fail utilisation "no rows in $::env(CHECK_DEF)"
}
set core_area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]

# area inside the core
set area 0.0
foreach inst [$block getInsts] {
  if {[string match lpm_pipe [[$inst getMaster] getName]]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilisation [expr {100.0 * $area / $core_area}]
puts [format "utilisation: %.1f um2 over a core of %.1f um2, %.2f %%" $area $core_area $utilisation]

# target and tolerance, or a ceiling
set pass 1
if {[info exists ::env(CHECK_TARGET)]} {
  if {abs($utilisation - $::env(CHECK_TARGET)) > $::env(CHECK_TOLERANCE)} {
    set pass 0
  }
  set limit "$::env(CHECK_TARGET) +- $::env(CHECK_TOLERANCE) %"
} elseif {[info exists ::env(CHECK_MAX)]} {
  if {$utilisation > $::env(CHECK_MAX)} {
    set pass 0
  }
  set limit "at most $::env(CHECK_MAX) %"
} else {
  check_fail utilisation "no CHECK_TARGET or CHECK_MAX"
}
if {$pass} {
  puts [format "utilisation: PASS %.2f %%, %s" $utilisation $limit]
} else {
  check_fail utilisation [format "%.2f %%, want %s" $utilisation $limit]
}
