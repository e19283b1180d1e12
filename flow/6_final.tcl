# Final layout

source $::env(FLOW_REPO)/flow/setup.tcl
source $repo_dir/flow/corners.tcl
set corners {ss tt ff}
# The make file names the database to start from: the routed one, or that
# of the ECO stage (flow/eco.tcl) at the grade's top.
read_stage $::env(FLOW_FINAL_FROM) $corners
set block [ord::get_db_block]

# fill every row gap
# Each gap takes the filler of its neighbours' threshold voltage, so all
# three flavours are offered.
filler_placement -prefix FILLER_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
puts "final: fillers placed"

# checks on the filled layout
detailed_route -check_only -output_drc $report_dir/6_final_drc.rpt
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $report_dir/6_final_antenna.rpt]
puts "final: $violations router violations, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
  puts "final: FAIL the routed layout is not clean"
  exit 1
}

# checkpoint, DEF and netlist
# They are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
puts "final: wrote $build_dir/6_final.odb, 6_final.def and 6_final.v"

# extract
# This extraction serves the stage's own reports. The final parasitics,
# 6_final.spef, are extracted from the DEF in openroad (flow/extract.tcl).
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
reread_constraints

# timing at each corner
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/6_final_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 20 -digits 1 > $report_dir/6_final_hold_$corner.rpt
}
report_clock_skew -digits 1 > $report_dir/6_final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt

write_summary 6_final $corners [list drc $violations antennas $antennas]
if {[info exists vt_swap_classes]} {
  source $repo_dir/flow/vt_classes.tcl
  vt_class_report 6_final
}
