# Final utilisation measure

source [file dirname [info script]]/read_layout.tcl
set stage [expr {[info exists ::env(MEASURE_STAGE)] ? $::env(MEASURE_STAGE) : [file rootname [file tail $::env(CHECK_DEF)]]}]

# Core: the box of all rows and of the macros other than partitions, as at
# the start. At the top that is the south strip.
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
set boxes {}
foreach row [$block getRows] {
  lappend boxes [$row getBBox]
}
foreach inst [$block getInsts] {
  if {[is_macro $inst] && [[$inst getMaster] getName] ne "lpm_pipe"} {
    lappend boxes [$inst getBBox]
  }
}
if {[llength [$block getRows]] == 0} {
  check_fail utilisation "no rows in $::env(CHECK_DEF)"
}
foreach box $boxes {
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set core_area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]

# cells, taps and macros inside the core
# Fill and decap cells fill the rows after routing and are left out, so the
# final figure compares with the start.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "lpm_pipe" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[is_macro $inst]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilisation: %s cells and taps %.1f um2, macros %.1f um2, core %.1f um2" $stage $cell_area $macro_area $core_area]
puts [format "utilisation: %s %.2f %%" $stage $utilisation]

# sanity only: something placed, and no more than the core holds
if {$utilisation <= 0.0 || $utilisation > 100.0} {
  check_fail utilisation [format "%s %.2f %% is outside 0 to 100 %%" $stage $utilisation]
}
if {[info exists ::env(MEASURE_OUT)]} {
  set channel [open $::env(MEASURE_OUT) w]
  puts $channel "stage\tcell_area_um2\tmacro_area_um2\tcore_area_um2\tutilisation_pct"
  puts $channel [format "%s\t%.1f\t%.1f\t%.1f\t%.2f" $stage $cell_area $macro_area $core_area $utilisation]
  close $channel
}
puts [format "utilisation: PASS %s %.2f %%, within 0 to 100 %%" $stage $utilisation]
