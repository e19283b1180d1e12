# Final timing, one corner and one mode a session

# The stages before time SS and FF in one session, where the port budgets'
# reference register is the one nearest the mean arrival at both corners
# together. Sign-off reads one corner a session and picks the register
# nearest the mean at that corner. This session reads the final layout as
# sign-off does: one corner's views, the extracted parasitics, then the
# mode's constraints, with scan_en held by the mode's case analysis.
# It runs in openroad (TIMER in the make file), not in the router: the
# router lacks OpenSTA's inner commands, so the constraints' mean-arrival
# helper takes its reduced form there, which ranks the registers on other
# arrivals and picked another reference register at FF (13 ps of FF setup
# apart from sign-off on the partition of 958f219). openroad can't read the
# router's database, so the session reads the final DEF with the kit's and
# the level's LEFs.
source $::env(FLOW_REPO)/flow/setup.tcl
source $repo_dir/flow/corners.tcl
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set ::env(LPM_MODE) $mode
set ::clock_tree_built 1

# The kit's clock gates condition their CLK to GCLK arcs on ENA or SE, and
# OpenSTA drops such an arc where case analysis holds scan_en at 1: in
# shift mode every register behind a gate went untimed. The session reads
# copies of the sequential libraries without that condition
# (flow/icg_libs.py), as sign-off times the gates.
rename corner_libs kit_corner_libs
proc corner_libs {corner} {
  lmap lib [kit_corner_libs $corner] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set lib $::env(FLOW_SEQ_DIR)/[file tail $lib]
      if {![file exists $lib]} {
        error "timing: $lib is missing: make writes it with flow/icg_libs.py"
      }
    }
    set lib
  }
}
read_corner_libs [list $corner]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/6_final.def
read_spef $build_dir/6_final.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach name [array names ::clock_arrival::chosen] {
  puts "timing: $mode $corner port budget reference [lindex [split $name ,] 1]"
}

set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/timing_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/timing_${mode}_${corner}_hold.rpt
set channel [open $report_dir/timing_${mode}_${corner}.tsv w]
puts $channel "mode\tcorner\tsetup_ps\thold_ps"
puts $channel [format "%s\t%s\t%.1f\t%.1f" $mode $corner $setup $hold]
close $channel
puts [format "timing: %s %s worst setup %.1f ps, worst hold %.1f ps" $mode $corner $setup $hold]
