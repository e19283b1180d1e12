# Final timing, one corner and one mode a session

# The stages before time SS and FF in one session, where the port budgets'
# reference register is the one nearest the mean arrival at both corners
# together. Sign-off reads one corner a session and picks the register
# nearest the mean at that corner. This session reads the final layout as
# sign-off does: one corner's views, the extracted parasitics, then the
# mode's constraints, with scan_en held by the mode's case analysis.
source $::env(FLOW_REPO)/flow/setup.tcl
source $repo_dir/flow/corners.tcl
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set ::env(LPM_MODE) $mode
set ::clock_tree_built 1
read_corner_libs [list $corner]
read_db $build_dir/6_final.odb
router_settings
read_spef $build_dir/6_final.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/timing_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/timing_${mode}_${corner}_hold.rpt
set channel [open $report_dir/timing_${mode}_${corner}.tsv w]
puts $channel "mode\tcorner\tsetup_ps\thold_ps"
puts $channel [format "%s\t%s\t%.1f\t%.1f" $mode $corner $setup $hold]
close $channel
puts [format "timing: %s %s worst setup %.1f ps, worst hold %.1f ps" $mode $corner $setup $hold]
