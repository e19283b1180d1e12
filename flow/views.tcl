# Timing views and hand-off constraints

# Every timing view and hand-off SDC is written in openroad (TIMER in the
# make file) from the inputs of the final timing (flow/timing.tcl): the
# final DEF with the kit's and the level's LEFs, the run-time copies of the
# sequential libraries (flow/icg_libs.py) and the parasitics of
# flow/extract.tcl, which equal sign-off's extraction. The router's
# sessions wrote them from its own extraction (about 5 % more net
# capacitance), and its reduced mean-arrival helper picked other port
# budget reference registers than sign-off.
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

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output. The constraints are read in the functional mode
# with LPM_VIEWS set, so that no driving cell adds its delay to the arcs,
# and with scan_en free (read_constraints), so that the arcs cover the
# shift paths too.
set corner $::env(FLOW_CORNER)
set ::env(LPM_MODE) func
set ::env(LPM_VIEWS) 1
read_final_layout $corner
read_constraints
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "views: %s worst setup %.1f ps, worst hold %.1f ps" $corner $setup $hold]

# Take the loads off the outputs: the timer counts a port's load into its
# clock-to-output arcs as well as the table's load (42 ps at SS on the
# partition's 6 fF). A load set after the parasitics is timed wrongly
# until they are read again.
set_load 0 [all_outputs]
read_spef $build_dir/6_final.spef

# Write the timing view. The timer writes every arc without the SDC's
# derates (a 0.80 and 1.20 derate left the view unchanged), so its setup
# and hold arcs leave out the partition's own 5 % OCV, which the level
# above does not add to a check arc.
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib

# Write the supply ports as supply pins. The timer writes the partition's
# VDD and VSS, which its grid makes as ports, as signal inputs of 0 fF,
# which the netlist and the top don't connect. They become pg_pin groups
# at the corner's voltage; a group of any other form fails the session.
set supplies {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction in {power ground}} {
    dict set supplies [get_full_name $port] $direction
  }
}
if {[dict size $supplies] > 0} {
  set path $views_dir/${design}_$corner.lib
  set channel [open $path r]
  set text [read $channel]
  close $channel
  if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);\n} $text -> voltage]} {
    error "views: $path has no nom_voltage"
  }
  set voltage_maps ""
  dict for {name direction} $supplies {
    set type [expr {$direction eq "power" ? "primary_power" : "primary_ground"}]
    append voltage_maps "  voltage_map(\"$name\", [expr {$direction eq "power" ? $voltage : 0.0}]);\n"
    set group "    pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : \"$name\";\n    }\n"
    if {[regsub "\n    pin\\(\"$name\"\\) \\{\n      direction : input;\n      capacitance : 0\\.0+;\n    \\}\n" $text "\n$group" text] != 1} {
      error "views: $path has no plain pin group for the supply port $name"
    }
  }
  regsub {\n(  nom_voltage\s*:[^\n]*\n)} $text "\n\\1$voltage_maps" text
  set channel [open $path.new w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.new $path
  puts "views: $corner supply pins [dict keys $supplies] at $voltage V"
}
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
puts $channel [format "%s\t%.1f\t%.1f\t%.1f\t%s\t%s" $corner $setup $hold $worst_slew $mean $worst_offset]
close $channel
