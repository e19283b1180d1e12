# Timing views

# One corner a session, in the router, on the final parasitics: the final
# DEF's extraction by flow/extract.tcl, which equals sign-off's and which
# the final timing reads. The router's own extraction gave about 5 % more
# net capacitance. The router writes the arcs with the SDC's 5 % derates;
# openroad's write_timing_model leaves them out (its setup and hold arcs
# came out 12 to 21 ps optimistic at SS on the release partition), so the
# views stay in the router. The hand-off SDC is written by flow/views.tcl.

source $::env(FLOW_REPO)/flow/setup.tcl
source $repo_dir/flow/corners.tcl
set views_dir $build_dir/views
file mkdir $views_dir

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output. The constraints are read with LPM_VIEWS set, so
# that no driving cell adds its delay to the arcs.
set corner $::env(FLOW_CORNER)
set ::env(LPM_MODE) func
set ::env(LPM_VIEWS) 1
read_stage 6_final [list $corner]

# final parasitics, as the final timing and sign-off read them
read_spef $build_dir/6_final.spef
reread_constraints
puts [format "views: %s worst setup %.1f ps, worst hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# timing view
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
puts "views: wrote $views_dir/${design}_$corner.lib"

# Clock-pin slew at this corner, at every input of the tree: buffers,
# gates, register and memory clock pins. The specification's limit is
# 60 ps at TT.
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "views: %s worst clock-pin slew %.1f ps at %s" $corner $worst_slew $worst_pin]

# Port registers of a partition against the mean clock arrival: each
# register behind an input or ahead of an output within 5 % of the period
# (44 ps), the skew that the partition's port budgets assume. The top has
# two clocks and no such budget of its own, so it skips this measure.
set mean "-"
set worst_offset "-"
if {![info exists partition_master]} {
  set mean [mean_clock_arrival clk]
  set worst_offset 0.0
  set worst_register ""
  # scan_en reaches every flop and is left out.
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend data_inputs $port
    }
  }
  set clock_pins {}
  foreach pin [get_fanout -from $data_inputs -endpoints_only] {
    set clock_pins [concat $clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]]
  }
  set clock_pins [concat $clock_pins [get_fanin -to [all_outputs] -startpoints_only]]
  foreach pin $clock_pins {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
      continue
    }
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    set offset [expr {abs($arrival - $mean)}]
    if {$offset > $worst_offset} {
      set worst_offset $offset
      set worst_register [get_full_name $pin]
    }
  }
  puts [format "views: %s mean clock arrival %.1f ps, worst port register %.1f ps from it (%s)" $corner $mean $worst_offset $worst_register]
  set mean [format %.1f $mean]
  set worst_offset [format %.1f $worst_offset]
}

# summary
set channel [open $report_dir/views_$corner.tsv w]
puts $channel "corner\twns_ps\thold_ps\tclock_pin_slew_ps\tmean_clock_arrival_ps\tport_register_offset_ps"
puts $channel [format "%s\t%.1f\t%.1f\t%.1f\t%s\t%s" $corner [worst_slack -max] [worst_slack -min] $worst_slew $mean $worst_offset]
close $channel
