# Result table placement trial

# settings from make
set orient $::env(TRIAL_ORIENT)
set grid_style $::env(TRIAL_GRID)
set repo_dir [pwd]
set build_dir $repo_dir/build/trial/$::env(TRIAL_RUN)
set route_options $::env(TRIAL_ROUTE_OPTIONS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set run_start [clock seconds]
file mkdir $build_dir
set_thread_count $::env(TRIAL_THREADS)
puts "trial: run $::env(TRIAL_RUN), orientation $orient, grid $grid_style, [thread_count] threads"

# kit views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/fakeram7_2048x39.lef
foreach lib [list \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $platform_dir/lib/NLDM/fakeram7_2048x39.lib] {
  read_liberty $lib
}

# netlist and constraints
read_verilog $repo_dir/build/trial/rt_trial.v
link_design rt_trial
read_sdc $repo_dir/flow/trial/rt_trial.sdc
source $platform_dir/setRC.tcl

# 5 % OCV; the macro view is typical only, so it gets 10 %
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Outline: the flat pair lies along the south edge as in the top's strip,
# the upright pair stands side by side with a channel for the east macro's
# pins. Macro x and y are the lower left corners.
if {$orient eq "R0"} {
  set die {0 0 120 190}
  set macro_places {u_ram_low {30.0 10.0} u_ram_high {80.0 10.0}}
} else {
  set die {0 0 400 60}
  set macro_places {u_ram_low {23.0 5.4} u_ram_high {209.6 5.4}}
}
set core_margin 1.08
lassign $die x0 y0 x1 y1
initialize_floorplan -site asap7sc7p5t \
  -die_area $die \
  -core_area [list [expr {$x0 + $core_margin}] [expr {$y0 + $core_margin}] \
                   [expr {$x1 - $core_margin}] [expr {$y1 - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# place macros
foreach {name location} $macro_places {
  place_macro -macro_name $name -location $location -orientation $orient
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# put turned pins on tracks
# place_macro aligns upright pins only. A turned pin is reached by a via
# from M5, so its centre must sit on an M4 track in y and an M5 track in x
# (both at 0.012 um plus a multiple of 0.048 um, from the kit's track file).
proc align_pins_to_tracks {inst dbu} {
  set offset [expr {round(0.012 * $dbu)}]
  set pitch [expr {round(0.048 * $dbu)}]
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      break
    }
  }
  set rect [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getBox]
  $transform apply $rect
  set centre_x [expr {([$rect xMin] + [$rect xMax]) / 2}]
  set centre_y [expr {([$rect yMin] + [$rect yMax]) / 2}]
  set shift_x [expr {($offset - $centre_x) % $pitch}]
  set shift_y [expr {($offset - $centre_y) % $pitch}]
  if {$shift_x > $pitch / 2} {
    incr shift_x -$pitch
  }
  if {$shift_y > $pitch / 2} {
    incr shift_y -$pitch
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
  puts "trial: [$inst getName] moved by $shift_x $shift_y dbu to put pins on tracks"
}
set align_pins [expr {[info exists ::env(TRIAL_ALIGN)] ? $::env(TRIAL_ALIGN) : 1}]
if {$orient ne "R0" && $align_pins} {
  foreach name [dict keys $macro_places] {
    align_pins_to_tracks [$block findInst $name] $dbu
  }
}

# pin edge
foreach name [dict keys $macro_places] {
  set inst [$block findInst $name]
  set iterm [$inst findITerm addr_in[0]]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set edges [dict create west [expr {abs($pin_x - [$box xMin])}] east [expr {abs($pin_x - [$box xMax])}] \
    south [expr {abs($pin_y - [$box yMin])}] north [expr {abs($pin_y - [$box yMax])}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
  puts "trial: $name pins on its $edge edge"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "trial: %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# macro halo
# A 2 um ring around each macro stays free of cells, as in the top.
set macro_halo 2.0
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source $repo_dir/flow/trial/trial_grid.tcl

# Pins: on every edge but the south one, which the flat macros line.
set_routing_layers -signal M2-M7 -clock M4-M7
place_pins -hor_layers M4 -ver_layers M5 -exclude bottom:* -min_distance 0.5

# placement
puts "trial: placement"
global_placement -density 0.5 -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design
detailed_placement

# clock tree
puts "trial: clock tree"
clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -hold
detailed_placement
check_placement -verbose

# global route
puts "trial: global route"
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max

# detailed route
puts "trial: detailed route"
set route_start [clock seconds]
detailed_route -output_drc $build_dir/drc.rpt -verbose 1 {*}$route_options
set route_seconds [expr {[clock seconds] - $route_start}]

# router violations
set drc_count 0
if {[file exists $build_dir/drc.rpt]} {
  set channel [open $build_dir/drc.rpt r]
  set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "trial: router violations $drc_count"

# independent rule check of the routed design
drt::check_drc -output_file $build_dir/check_drc.rpt
set channel [open $build_dir/check_drc.rpt r]
set check_count [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "trial: rule check violations $check_count"

# open wiring and antennas
set wiring_faults [check_wiring]
puts "trial: wiring faults $wiring_faults"
check_antennas -report_file $build_dir/antenna.rpt

# nets without wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
    puts "trial: no wire on [$net getName]"
  }
}
puts "trial: nets without wire $unrouted"

# macro supply hookup
source $repo_dir/flow/trial/power_check.tcl
set supply_open [check_macro_supply $block]

# timing at SS on extracted wires
# Besides the worst path, the paths into and out of the macros are reported
# alone, since the port delays of the trial are not the top's.
puts "trial: timing"
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set macros [get_cells {u_ram_low u_ram_high}]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
report_checks -path_delay max -format full_clock_expanded -digits 1 > $build_dir/setup.rpt
report_checks -path_delay max -to $macro_inputs -format full_clock_expanded -digits 1 > $build_dir/setup_to_macro.rpt
report_checks -path_delay max -from $macros -format full_clock_expanded -digits 1 > $build_dir/setup_from_macro.rpt
report_checks -path_delay min -digits 1 > $build_dir/hold.rpt
report_checks -path_delay min -to $macro_inputs -digits 1 > $build_dir/hold_to_macro.rpt

# worst slack of a report, in ps
proc report_slack {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "trial: no slack in $file"
  }
  return $slack
}
set setup_slack [report_slack $build_dir/setup.rpt]
set setup_to_macro [report_slack $build_dir/setup_to_macro.rpt]
set setup_from_macro [report_slack $build_dir/setup_from_macro.rpt]
set hold_slack [report_slack $build_dir/hold.rpt]
set hold_to_macro [report_slack $build_dir/hold_to_macro.rpt]

# summary
set total_seconds [expr {[clock seconds] - $run_start}]
set summary [open $build_dir/summary.txt w]
foreach {key value} [list orientation $orient grid $grid_style router_violations $drc_count check_violations $check_count \
    wiring_faults $wiring_faults nets_without_wire $unrouted supply_pins_open $supply_open \
    setup_ps $setup_slack setup_to_macro_ps $setup_to_macro setup_from_macro_ps $setup_from_macro \
    hold_ps $hold_slack hold_to_macro_ps $hold_to_macro \
    route_s $route_seconds total_s $total_seconds] {
  puts $summary "$key\t$value"
  puts "trial: $key $value"
}
close $summary
write_def $build_dir/route.def
