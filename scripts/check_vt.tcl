# Threshold voltage share check

source [file dirname [info script]]/read_layout.tcl

# count cells by flavour
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [$block getInsts] {
  if {[is_macro $inst] || [is_physical $inst]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    check_fail vt "cell [$inst getName] of [[$inst getMaster] getName] has no known flavour"
  }
  dict incr counts $flavour
  incr total
}
if {$total == 0} {
  check_fail vt "no cells in $::env(CHECK_DEF)"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "vt: %d cells, RVT %d, LVT %d, SLVT %d (%.1f %%)" $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share]

# the specification's ceiling on SLVT
if {$share > 35.0} {
  check_fail vt [format "SLVT is %.1f %% of cells, more than 35 %%" $share]
}
puts [format "vt: PASS SLVT %.1f %% of cells, at most 35 %%" $share]
