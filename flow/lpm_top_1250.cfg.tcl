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

# Detailed routing starts from global routes down to -80 ps of SS setup.
# Only the request ports miss there (-61.5 ps at commit c9ef6e2, every
# other class met): the tree stage's hold repair pads them with RVT delay
# cells past their setup, and the ECO stage takes those cells out and
# lays hold padding again on the routed database (flow/eco.tcl).
set route_min_setup -80

# ECO on the routed top (flow/eco.tcl): the request register's inputs
# lose their delay cells, the paths into it are sized with 60 ps more
# setup uncertainty on its clock pins (35 ps in the constraints), hold at
# SS and FF is padded again with the smallest LVT buffer, one a pass,
# while 6 ps of SS setup stays in hand, and the padding is trimmed on
# extracted wires, aiming at 3 ps of hold. The router's session times SS
# and FF together, with one port-budget reference register for both;
# the final timing, one corner a session as sign-off, read these
# endpoints about 3.6 ps worse in SS setup and 2.3 ps better in hold at
# SS and FF on the first layout of this stage.
set eco_endpoints u_req_west.*/D
set eco_setup_uncertainty 35
set eco_setup_extra 60
set eco_pad_cell BUFx2_ASAP7_75t_L
set eco_pad_first_cost 30
set eco_pad_passes 16
set eco_hold_margin 3
set eco_setup_margin 6
set eco_pad_hold_step 16
# pad cells, fastest first, and their SS delays at 1 fF in ps (FF: 13,
# 15, 16, 18 and 23 ps)
set eco_pad_ladder {BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_R HB2xp67_ASAP7_75t_L}
set eco_pad_ladder_ss {22.3 24.5 27.6 31.4 40.4}
set eco_trim_rounds 4
# Endpoints outside the request ports that get one pad: the scan input of
# u_tag_line3.tag_line[154] read -0.6 ps of FF hold in the final timing of
# the layout of 8ed7100 and +12.4 ps in the router's session; its capture
# clock's net clkbuf_10_3__f_clk is 7 ps slower on openroad's extraction.
set eco_extra_hold_endpoints {{u_tag_line3.tag_line[154]$_DFF_P_/SI}}
# Request endpoints under 5 ps of hold in the router's session get one pad
# after trimming: on the layout of 879fd3f the flat timing across both
# levels read u_req_west.data_out[253] at -0.2 ps of FF hold, 3.0 ps worse
# than this session's +2.8 ps.
set eco_final_hold_floor 5

