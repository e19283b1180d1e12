# Abstract and timing views

source $::env(FLOW_REPO)/flow/setup.tcl
source $repo_dir/flow/corners.tcl
set views_dir $build_dir/views
file mkdir $views_dir

# Constraints of one mode, for hand-off: with FLOW_MODE set, the session
# writes the SDC as the timer reads it on the extracted layout at SS, with
# its driving cells. Each port delay then names the register nearest the
# mean clock arrival as its reference pin, so the written file needs no
# helper script.
if {[info exists ::env(FLOW_MODE)]} {
  set mode $::env(FLOW_MODE)
  set ::env(LPM_MODE) $mode
  unset -nocomplain ::env(LPM_VIEWS)
  set ::clock_tree_built 1
  read_corner_libs ss
  read_db $build_dir/6_final.odb
  router_settings
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_rc_layer
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  read_sdc $sdc_file
  write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
  puts [format "views: %s worst setup %.1f ps, worst hold %.1f ps at ss" $mode [worst_slack -max] [worst_slack -min]]
  puts "views: wrote $views_dir/${design}_$mode.sdc"
  exit
}

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output. The constraints are read with LPM_VIEWS set, so
# that no driving cell adds its delay to the arcs.
set corner $::env(FLOW_CORNER)
set ::env(LPM_VIEWS) 1
read_stage 6_final [list $corner]

# extract
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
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

# LEF abstract, once
# Every layer in use is closed over the die but the pins, so that the level
# above routes over the block only on free layers (the top over a partition
# on M7 alone). The top's grid makes no supply pins, and the abstract would
# then carry every supply shape as a pin (26 MB): its M9 straps, which
# carry power only, become the supply pins in this session alone, after
# the timing view, which must not see them as ports.
if {$corner eq "ss"} {
  if {![info exists supply_pin_layer]} {
    set block [ord::get_db_block]
    foreach name {VDD VSS} {
      set net [$block findNet $name]
      set bterm [odb::dbBTerm_create $net $name]
      $bterm setSigType [$net getSigType]
      $bterm setIoType INOUT
      set bpin [odb::dbBPin_create $bterm]
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
            odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
      }
      $bpin setPlacementStatus FIRM
    }
  }
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts "views: wrote $views_dir/$design.lef"
}
