# Routing

source $::env(FLOW_REPO)/flow/setup.tcl
source $repo_dir/flow/corners.tcl
set corners {ss ff}
read_stage 4_cts $corners
set block [ord::get_db_block]
set_flow_dont_use

# global route
set_global_routing_layer_adjustment $signal_layers $route_adjustment
# More rounds than the default, which stop early while the overfull
# edges still have free tracks beyond the share kept back.
tee -quiet -file $report_dir/5_route_groute.rpt [list global_route -congestion_iterations 100 \
  -congestion_report_file $report_dir/5_route_congestion.rpt -verbose]
set overflow unknown
regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)} [read [open $report_dir/5_route_groute.rpt]] -> horizontal vertical overflow
puts "route: global route overflow $overflow"
estimate_parasitics -global_routing
reread_constraints
puts [format "route: global route, SS setup %.1f ps, FF hold %.1f ps" [worst_slack -max -corner ss] [worst_slack -min -corner ff]]

# repair on global routes
# Cells that repair moves or adds are routed again at the end of the
# incremental session, which stops with an error on any overflow.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
# Only ends that miss the margin get hold cells: by default the repair
# also pads ends that meet it narrowly, for coupling (RSZ-9495), which no
# limit asks for; that took 1,530 buffers at the top.
repair_hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "route: repair on global routes done"

# checkpoint of the global route
write_db $build_dir/5_1_groute.odb
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/5_1_groute_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $report_dir/5_1_groute_hold_$corner.rpt
}
write_summary 5_1_groute $corners [list overflow $overflow]
if {[info exists vt_swap_classes]} {
  source $repo_dir/flow/vt_classes.tcl
  vt_class_report 5_1_groute
}

# Detailed routing starts only from a global route without overflow and
# with setup nearly met; otherwise the run stops here.
set setup [worst_slack -max -corner ss]
if {$overflow > $route_max_overflow || $setup < $route_min_setup} {
  puts [format "route: FAIL overflow %d, SS setup %.1f ps: not routing in detail" $overflow $setup]
  exit 1
}

# antennas on the global routes
set antennas [check_antennas -report_file $report_dir/5_route_antenna_groute.rpt]
puts "route: $antennas antenna violations on global routes"

# detailed route
detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1
puts "route: detailed route done"

# repair on extracted wires
# Routing and extraction move the slacks by a few ps, so setup and hold
# are repaired once more on the extracted wires, with rerouting.
extract_parasitics -for_timing
reread_constraints
puts [format "route: extracted, SS setup %.1f ps, FF hold %.1f ps" [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
if {[worst_slack -max -corner ss] < 0 || [worst_slack -min] < $hold_margin} {
  repair_routed_timing -setup_margin 0 -hold_margin $hold_margin \
    -hold_args [list -hold_missed_only] -route_args [list -output_drc $report_dir/5_route_drc.rpt]
}
# The guard reads hold on extracted wires: the routed repair leaves its
# own working parasitics in the session.
if {[info exists vt_swap_classes]} {
  extract_parasitics -for_timing
  reread_constraints
  vt_guard 5_route
}

# checks
detailed_route -check_only -output_drc $report_dir/5_route_drc_check.rpt
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $report_dir/5_route_antenna.rpt]
check_placement -verbose
puts "route: $violations router violations, $antennas antenna violations"

# checkpoint
write_db $build_dir/5_route.odb
puts "route: wrote $build_dir/5_route.odb"

# reports on extracted wires
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/5_route_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $report_dir/5_route_hold_$corner.rpt
}
write_summary 5_route $corners [list overflow $overflow drc $violations antennas $antennas]
if {[info exists vt_swap_classes]} {
  vt_class_report 5_route
}
