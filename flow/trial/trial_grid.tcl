# Trial power grid

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core: the top's grid, rails on M1 and M2, M5 straps in the strip, and a
# mesh of M8 and M9 over the whole die.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
# The deck wants wider cut spacing above M8 than the default array.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros, grid "top": the M5 straps cross the M4 supply bars, as in the top.
# Grid "flat": a turned macro's bars run upright, parallel to M5, so M6
# straps cross them over the macro and drop stacked vias onto each bar.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_2048x39} -halo 2.0
if {$grid_style eq "flat"} {
  add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.6
  add_pdn_connect -grid memories -layers {M4 M6}
  add_pdn_connect -grid memories -layers {M6 M8} -cut_pitch 0.078
} else {
  add_pdn_connect -grid memories -layers {M4 M5}
}

pdngen
