# Top settings, 1,250 MHz grade

# base settings
source $repo_dir/flow/lpm_top.cfg.tcl

# grade settings
# SLVT by endpoint (flow/vt_swap.tcl, clock-tree stage), on the classes
# that flat timing of the release layouts at 800 ps put under 0 ps: error
# flags into the counters (-23.3 ps over up to 1,120 um), result-table
# reads (-50.0 ps), the request ports' idle-slot logic (-12.0 ps) and the
# update engine (-21.2 ps); the counters, the stations and the rest of the
# result tables and engine share the classes. First match wins.
set vt_swap_classes {
  flags    u_counters.level_*_held*/D
  counters u_counters.*/D
  rt       u_rt*.*/D
  engine   u_update.*/D
  request  u_req_west.*/D
  stations u_*_station*.*/D
}
set vt_swap_from_ports 1
set vt_swap_setup_target 15
set vt_swap_band 5
set vt_swap_rounds 40
# Flat timing reads the top's own FF hold within about 1 ps, so the 20 ps
# floor stands as it is after hold repair and routing (the guard); the
# swap, which reads hold before hold repair and the routed tree, keeps 4 ps
# in hand.
set vt_swap_hold_guard 20
set vt_swap_hold_floor 24
# the specification's 35 % of the released top's 23,812 cells
set vt_swap_cap 8334
