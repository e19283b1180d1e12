# Hand-off constraints

# Each hand-off SDC is written in openroad (TIMER in the make file) from the
# inputs of the final timing (flow/timing.tcl): the final DEF with the
# kit's and the level's LEFs, the run-time copies of the sequential
# libraries (flow/icg_libs.py) and the parasitics of flow/extract.tcl,
# which equal sign-off's extraction. The router's sessions wrote them from
# its own extraction, and its reduced mean-arrival helper picked other port
# budget reference registers than sign-off. The timing views are written
# by flow/views_lib.tcl.
source $::env(FLOW_REPO)/flow/setup.tcl
source $repo_dir/flow/corners.tcl
set views_dir $build_dir/views
file mkdir $views_dir
set ::clock_tree_built 1

# Take the sequential libraries from the run-time copies, as the final
# timing does: the kit's clock gates condition CLK to GCLK on ENA or SE,
# and case analysis on scan_en would leave the gated registers unclocked.
rename corner_libs kit_corner_libs
proc corner_libs {corner} {
  lmap lib [kit_corner_libs $corner] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set lib $::env(FLOW_SEQ_DIR)/[file tail $lib]
      if {![file exists $lib]} {
        error "views: $lib is missing: make writes it with flow/icg_libs.py"
      }
    }
    set lib
  }
}

# read the final layout at one corner
# The parasitics come before the constraints, since the constraints pick
# the reference register from the clock arrivals as they are read.
proc read_final_layout {corner} {
  read_corner_libs [list $corner]
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  read_def $::build_dir/6_final.def
  read_spef $::build_dir/6_final.spef
}

# Constraints of one mode, for hand-off: with FLOW_MODE set, the session
# writes the SDC as the timer reads it at SS, with its driving cells and
# the mode's case analysis. Each port delay then names the register
# nearest the mean clock arrival as its reference pin, as sign-off picks
# it at SS, so the written file needs no helper script.
if {[info exists ::env(FLOW_MODE)]} {
  set mode $::env(FLOW_MODE)
  set ::env(LPM_MODE) $mode
  unset -nocomplain ::env(LPM_VIEWS)
  read_final_layout ss
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    puts "views: $mode ss port budget reference [lindex [split $name ,] 1]"
  }
  write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
  puts [format "views: %s worst setup %.1f ps, worst hold %.1f ps at ss" $mode [worst_slack -max] [worst_slack -min]]
  puts "views: wrote $views_dir/${design}_$mode.sdc"
  exit
}

puts "views: FAIL FLOW_MODE is not set: this script writes the hand-off SDC of one mode"
exit 1
