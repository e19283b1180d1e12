# Clock tree measure

# A measure that cannot read its inputs fails.
proc measure_fail {message} {
  puts "clock: FAIL $message"
  exit 1
}
foreach variable {MEASURE_LEVEL MEASURE_CORNER MEASURE_DEF MEASURE_SPEF MEASURE_SDC MEASURE_LEFS MEASURE_LIBS MEASURE_OUT FLOW_HOME} {
  if {![info exists ::env($variable)]} {
    measure_fail "$variable is not set"
  }
}
set level $::env(MEASURE_LEVEL)
set corner $::env(MEASURE_CORNER)
foreach path [concat $::env(MEASURE_DEF) $::env(MEASURE_SPEF) $::env(MEASURE_SDC) $::env(MEASURE_LEFS) $::env(MEASURE_LIBS)] {
  if {![file exists $path]} {
    measure_fail "no file $path"
  }
}
set mode [expr {[info exists ::env(MEASURE_MODE)] ? $::env(MEASURE_MODE) : "func"}]
set free_ports [expr {[info exists ::env(MEASURE_FREE_PORTS)] ? $::env(MEASURE_FREE_PORTS) : {}}]
set skew_share [expr {[info exists ::env(MEASURE_SKEW_PCT)] ? $::env(MEASURE_SKEW_PCT) : 5.0}]
if {[info exists ::env(MEASURE_THREADS)]} {
  set_thread_count $::env(MEASURE_THREADS)
}
puts "clock: $level, corner $corner, mode $mode"

# cell and memory views of the corner
# The corner's cell libraries are the flow's own list. The memories and the
# partition view come from the make file, one file per corner.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/../flow/corners.tcl
suppress_message STA 1212
foreach lib [concat [corner_libs $corner] $::env(MEASURE_LIBS)] {
  read_liberty $lib
}

# routed layout and parasitics
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MEASURE_LEFS) {
  read_lef $lef
}
read_def $::env(MEASURE_DEF)
read_spef $::env(MEASURE_SPEF)
puts "clock: read $::env(MEASURE_DEF) and its parasitics"

# constraints of the mode, with the tree built
# The SDC sets port loads after the parasitics were read, and those loads
# are timed only once the SPEF is read again.
set ::env(LPM_MODE) $mode
set clock_tree_built 1
foreach sdc $::env(MEASURE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(MEASURE_SPEF)

# parasitics on every net that has wires
# Unused outputs of adders have no wire and stay unannotated; a SPEF of
# another layout leaves most drivers unannotated.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  measure_fail "no parasitic annotation report"
}
set nets [llength [get_nets -hierarchical *]]
puts "clock: $unannotated of $nets drivers without parasitics"
if {$unannotated > 0.05 * $nets} {
  measure_fail "$unannotated drivers have no parasitics from $::env(MEASURE_SPEF)"
}
puts "clock: constraints read, [llength [all_clocks]] clocks"

# timer's own reports
# report_clock_skew takes the clock gates' own checks as endpoints, so its skew
# includes the gates near the root.
foreach check {setup hold} {
  with_output_to_variable skew_report [list report_clock_skew -$check -digits 1]
  puts $skew_report
  set clock_name ""
  foreach line [split $skew_report "\n"] {
    regexp {^Clock (\S+)} $line -> clock_name
    if {[regexp "^\\s*(\\S+) $check skew" $line -> skew]} {
      puts "clock: $clock_name timer's $check skew $skew ps, clock gates counted"
    }
  }
}
report_clock_latency -digits 1

# registers and macros of each clock
# A sink's latency is taken midway between its early and late arrival, so
# the 5 % derate does not count as skew. Clock gates are no sinks.
proc sink_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e9} {
    return {}
  }
  return [list $early $late [expr {($early + $late) / 2.0}]]
}

# ports on timed data paths
proc timed_ports {ports} {
  set kept {}
  foreach port $ports {
    set free 0
    foreach pattern $::free_ports {
      if {[string match $pattern [get_full_name $port]]} {
        set free 1
      }
    }
    if {!$free} {
      lappend kept $port
    }
  }
  return $kept
}
set inputs [timed_ports [all_inputs -no_clocks]]
set outputs [timed_ports [all_outputs]]
puts "clock: [llength $inputs] inputs and [llength $outputs] outputs on port paths"

# registers behind inputs and in front of outputs
# The timed paths from the inputs end at these registers, and the paths to
# the outputs start at them.
set port_cells {}
proc note_register {pin} {
  if {$pin ne "" && ![$pin is_top_level_port]} {
    dict set ::port_cells [get_full_name [$pin instance]] 1
  }
}
if {[llength $inputs] > 0} {
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    note_register [get_property $path_end endpoint]
  }
}
if {[llength $outputs] > 0} {
  foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1000] {
    note_register [get_property $path_end startpoint]
  }
}
puts "clock: [dict size $port_cells] registers on port paths"

set failures 0
set table [open $::env(MEASURE_OUT) w]
puts $table "level\tcorner\tclock\tsinks\tcount\tmin_early_ps\tmax_late_ps\tmin_mid_ps\tmax_mid_ps\tspread_ps\tmean_ps\tworst_offset_ps\tbar_ps"
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set bar [expr {$period * $skew_share / 100.0}]
  set groups [dict create registers {} macros {} port_registers {}]
  set missing 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set arrival [sink_arrival $pin]
    if {$arrival eq ""} {
      incr missing
      continue
    }
    if {[[[sta::sta_to_db_inst $cell] getMaster] getType] eq "BLOCK"} {
      dict lappend groups macros [list [get_full_name $pin] {*}$arrival]
      continue
    }
    dict lappend groups registers [list [get_full_name $pin] {*}$arrival]
    if {[dict exists $port_cells [get_full_name $cell]]} {
      dict lappend groups port_registers [list [get_full_name $pin] {*}$arrival]
    }
  }
  if {$missing > 0} {
    puts "clock: $clock_name has $missing sinks with no arrival"
    incr failures
  }
  if {[llength [dict get $groups registers]] == 0} {
    puts "clock: FAIL $clock_name reaches no register"
    incr failures
    continue
  }

  # mean arrival of the registers
  set sum 0.0
  foreach sink [dict get $groups registers] {
    set sum [expr {$sum + [lindex $sink 3]}]
  }
  set mean [expr {$sum / [llength [dict get $groups registers]]}]

  # latency, spread and offset from the mean in each group
  foreach group {registers macros port_registers} {
    set sinks [dict get $groups $group]
    if {[llength $sinks] == 0} {
      puts [format "clock: %s %s none" $clock_name $group]
      continue
    }
    set early [lmap sink $sinks {lindex $sink 1}]
    set late [lmap sink $sinks {lindex $sink 2}]
    set middle [lmap sink $sinks {lindex $sink 3}]
    set low [tcl::mathfunc::min {*}$middle]
    set high [tcl::mathfunc::max {*}$middle]
    set worst_offset [expr {max($high - $mean, $mean - $low)}]
    set worst_pin [lindex [lsort -real -index 3 $sinks] [expr {$high - $mean >= $mean - $low ? "end" : 0}] 0]
    puts [format "clock: %s %-14s %5d pins, latency %.1f to %.1f ps (early to late), %.1f to %.1f ps midway, spread %.1f ps" \
      $clock_name $group [llength $sinks] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $low $high [expr {$high - $low}]]
    puts $table [format "%s\t%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s" $level $corner $clock_name $group [llength $sinks] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $low $high [expr {$high - $low}] $mean $worst_offset \
      [expr {$group eq "port_registers" ? [format %.1f $bar] : "-"}]]

    # each macro pin, since the few macros differ in kind
    if {$group eq "macros" && [llength $sinks] <= 64} {
      foreach sink [lsort -index 0 $sinks] {
        puts [format "clock: %s macro pin %s %.1f ps midway" $clock_name [lindex $sink 0] [lindex $sink 3]]
      }
    }

    # the port-register bar: 5 % of the period around the mean
    if {$group eq "port_registers"} {
      puts [format "clock: %s port registers lie within %.1f ps of the mean arrival %.1f ps (worst %s), bar %.1f ps" \
        $clock_name $worst_offset $mean $worst_pin $bar]
      if {$worst_offset > $bar} {
        puts [format "clock: FAIL %s port register %s is %.1f ps from the mean, more than %.1f ps" $clock_name $worst_pin $worst_offset $bar]
        incr failures
      }
    }
  }
}
close $table

# the flow's clock slew aim at SS
# The tree is built for at most MEASURE_SLEW_AIM ps of slew at SS (the
# settings' cts_max_slew), below the specification's 60 ps at TT. Every
# register, clock gate and memory clock pin is held to it; the tree's own
# buffer inputs are reported by sign-off's clock check at TT.
if {$corner eq "ss" && [info exists ::env(MEASURE_SLEW_AIM)]} {
  set aim $::env(MEASURE_SLEW_AIM)
  set worst_slew 0.0
  set worst_pin ""
  set over 0
  set pins 0
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        puts "clock: FAIL no slew at [get_full_name $pin]"
        incr failures
        continue
      }
      incr pins
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $aim} {
        incr over
      }
    }
  }
  puts [format "clock: %d register, gate and memory clock pins, slew at most %.1f ps at SS (%s), aim %.1f ps" $pins $worst_slew $worst_pin $aim]
  if {$over > 0} {
    puts [format "clock: FAIL %d clock pins over the %.1f ps slew aim at SS, worst %.1f ps at %s" $over $aim $worst_slew $worst_pin]
    incr failures
  }
}

if {$failures > 0} {
  puts "clock: FAIL $failures findings at $corner"
  exit 1
}
puts "clock: PASS $level at $corner, port registers within $skew_share % of the period of the mean arrival"
