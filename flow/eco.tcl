# ECO on the routed top: delay cells of the request ports

source $::env(FLOW_REPO)/flow/setup.tcl
source $repo_dir/flow/corners.tcl
source $repo_dir/flow/vt_classes.tcl
set corners {ss ff}
read_stage 5_route $corners
set block [ord::get_db_block]
set_flow_dont_use

# count the request endpoints that miss, and list the worst
proc eco_endpoint_report {stage endpoints} {
  set rows {}
  set misses 0
  foreach pin $endpoints {
    set setup [vt_worst_slack $pin max ss]
    set hold_ss [vt_worst_slack $pin min ss]
    set hold_ff [vt_worst_slack $pin min ff]
    set worst [expr {min($setup, $hold_ss, $hold_ff)}]
    if {$worst < 0} {
      incr misses
    }
    lappend rows [list $worst [get_full_name $pin] $setup $hold_ss $hold_ff]
  }
  puts "$stage: $misses of [llength $endpoints] request endpoints miss setup or hold"
  foreach row [lrange [lsort -real -index 0 $rows] 0 7] {
    lassign $row worst name setup hold_ss hold_ff
    puts [format "%s:   %-44s SS setup %6.1f, SS hold %6.1f, FF hold %6.1f ps" $stage $name $setup $hold_ss $hold_ff]
  }
  return $misses
}

# time the routed wires
extract_parasitics -for_timing
reread_constraints
puts [format "eco: routed, SS setup %.1f ps, FF hold %.1f ps" [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
vt_class_report eco_before

# request endpoints and the cells behind them
# Walk back from each endpoint through combinational cells to the ports
# and registers.
proc eco_fanin {pin depth} {
  if {$depth > 12} {
    return {}
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set found {}
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_sequential]} {
      continue
    }
    lappend found [get_full_name $cell]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      lappend found {*}[eco_fanin $input [expr {$depth + 1}]]
    }
  }
  return $found
}
set endpoints [get_pins $eco_endpoints]
set cone {}
foreach pin $endpoints {
  foreach name [eco_fanin $pin 0] {
    dict set cone $name 1
  }
}
set cone [dict keys $cone]
puts "eco: [llength $endpoints] endpoints, [llength $cone] cells in their fan-in"
eco_endpoint_report eco_before $endpoints

# take out the delay cells
# Hold repair at the tree stage pads these inputs with RVT delay cells,
# which give a ps of FF hold for about 2.5 ps of SS setup in these paths;
# the window at the west register is narrower than that. Both the kit's
# delay cells and the buffers that hold repair named are taken out.
follow_edits
set delay_cells {}
foreach name $cone {
  set master [get_property [get_cells $name] ref_name]
  if {[string match HB* $master] || [string match hold* $name]} {
    lappend delay_cells $name
  }
}
puts "eco: [llength $delay_cells] delay cells taken out"
if {[llength $delay_cells] > 0} {
  # Named one by one: remove_buffers without names strips every buffer.
  remove_buffers {*}$delay_cells
}
follow_edits
eco_endpoint_report eco_bare $endpoints

# speed up the long paths into the request register
# The west register's clock pins get more setup uncertainty in this
# session alone, so that repair works on these paths only and leaves room
# for the delay cells that hold needs; the token's idle-slot gate and the
# port buffers of the valid bits are what it can size.
set request_clock_pins [get_pins -of_objects [get_cells -of_objects $endpoints] -filter "is_clock"]
set_clock_uncertainty -setup [expr {$eco_setup_uncertainty + $eco_setup_extra}] $request_clock_pins
repair_timing -setup -setup_margin 0 -few_cells
unset_clock_uncertainty -setup $request_clock_pins
puts [format "eco: after sizing, SS setup %.1f ps, FF hold %.1f ps" \
  [vt_worst_slack $endpoints max ss] [vt_worst_slack $endpoints min ff]]

# pad the short paths with LVT buffers
# The pads' names begin with hold, as those of hold repair, so that the
# stage reports and the bus route check count them as hold cells.
# In these paths a kit delay cell gives a ps of FF hold for about 2.1 ps
# of SS setup in LVT and 2.5 in RVT, since its slow output slows the next
# stage at SS; the smallest LVT buffer costs about 1.8. Each pass puts one
# buffer before every endpoint that misses hold at either corner and has
# the setup slack that the last buffer there cost, then times the edits on
# global routes.
set pad_cost {}
set pads 0
for {set pass 1} {$pass <= $eco_pad_passes} {incr pass} {
  set added 0
  foreach pin $endpoints {
    set name [get_full_name $pin]
    set hold [expr {min([vt_worst_slack $pin min ss], [vt_worst_slack $pin min ff])}]
    if {$hold >= $eco_hold_margin} {
      continue
    }
    set setup [vt_worst_slack $pin max ss]
    set cost [expr {[dict exists $pad_cost $name] ? [lindex [dict get $pad_cost $name] 1] : $eco_pad_first_cost}]
    if {$setup - $cost < $eco_setup_margin} {
      continue
    }
    insert_buffer -buffer_cell $eco_pad_cell -load_pins [list $pin] -buffer_name hold_eco -net_name hold_eco
    dict set pad_cost $name [list $setup $cost]
    incr added
  }
  follow_edits
  # what the buffer cost at each endpoint that got one
  dict for {name entry} $pad_cost {
    lassign $entry before cost
    if {$before ne ""} {
      set now [vt_worst_slack [get_pins $name] max ss]
      dict set pad_cost $name [list {} [expr {max($cost / 2.0, $before - $now)}]]
    }
  }
  incr pads $added
  puts "eco: pass $pass, $added buffers"
  if {$added == 0} {
    break
  }
}
puts "eco: $pads buffers in all"
eco_endpoint_report eco_padded $endpoints

# place and route the edits
set routed [follow_edits -detailed -extract_args {-exact} -route_args [list -output_drc $report_dir/eco_drc.rpt]]
puts "eco: edits routed: $routed"
reread_constraints
eco_endpoint_report eco_routed $endpoints

# trim the padding on extracted wires
# Global routes put each endpoint a few ps off where extraction puts it,
# against steps of about 28 ps of SS setup and 14 ps of FF hold a buffer.
# Each round makes one step at each endpoint off its window: one of its
# pads moves a rung up the ladder of eco_pad_ladder (slower) where hold
# is short and setup has room, or down (faster) where setup is short; a
# buffer is added or taken out where the room is a whole buffer. Rounds
# first aim at the margins, then at the endpoints that still miss. A
# round that leaves more endpoints missing is taken back, wires and all,
# and ends its kind: windows narrower than a step otherwise swing from
# one side to the other.
proc eco_pads {pin} {
  set pads {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match hold_eco* [get_full_name $cell]]} {
      break
    }
    lappend pads $cell
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
  return $pads
}
# Move the pad whose next rung up (1) or down (-1) the ladder is the
# smallest step, for at most the given SS setup; a rung costs about twice
# the difference of the cells' SS delays, since the slower cells' outputs
# also slow the next stage.
proc eco_step {pads step budget} {
  set best {}
  set best_size 1e9
  foreach pad $pads {
    set rung [lsearch -exact $::eco_pad_ladder [get_property $pad ref_name]]
    set next [expr {$rung + $step}]
    if {$rung < 0 || $next < 0 || $next >= [llength $::eco_pad_ladder]} {
      continue
    }
    set cost [expr {2.0 * ([lindex $::eco_pad_ladder_ss $next] - [lindex $::eco_pad_ladder_ss $rung])}]
    if {$cost <= $budget && abs($cost) < $best_size} {
      set best [list $pad [lindex $::eco_pad_ladder $next]]
      set best_size [expr {abs($cost)}]
    }
  }
  if {$best eq ""} {
    return 0
  }
  replace_cell [lindex $best 0] [get_lib_cells */[lindex $best 1]]
  return 1
}

# One round of steps; with aim, endpoints within the margins get steps
# too, otherwise only those that miss.
proc eco_trim_round {endpoints aim} {
  set hold_aim [expr {$aim ? $::eco_hold_margin : 0}]
  set setup_aim [expr {$aim ? $::eco_setup_margin : 0}]
  set edits [dict create removed 0 added 0 slower 0 faster 0]
  set removals {}
  foreach pin $endpoints {
    set setup [vt_worst_slack $pin max ss]
    set hold [expr {min([vt_worst_slack $pin min ss], [vt_worst_slack $pin min ff])}]
    set pads [eco_pads $pin]
    if {$setup < $setup_aim && $hold >= $hold_aim} {
      if {[llength $pads] > 0 && $hold - $::eco_pad_hold_step >= $hold_aim && $setup + $::eco_pad_first_cost - 2 >= $setup_aim} {
        lappend removals [get_full_name [lindex $pads 0]]
        dict incr edits removed
      } elseif {[eco_step $pads -1 0]} {
        dict incr edits faster
      }
    } elseif {$hold < $hold_aim && $setup >= $setup_aim} {
      if {$setup - $::eco_pad_first_cost >= $::eco_setup_margin} {
        insert_buffer -buffer_cell $::eco_pad_cell -load_pins [list $pin] -buffer_name hold_eco -net_name hold_eco
        dict incr edits added
      } elseif {[eco_step $pads 1 [expr {$setup - $setup_aim}]]} {
        dict incr edits slower
      }
    }
  }
  if {[llength $removals] > 0} {
    remove_buffers {*}$removals
  }
  return $edits
}

# Rounds that aim at the margins come first, then rounds on the endpoints
# that still miss.
set misses [eco_endpoint_report eco_trim0 $endpoints]
set round 0
foreach {aim rounds} [list 1 $eco_trim_rounds 0 $eco_trim_rounds] {
  for {set count 1} {$count <= $rounds && $misses > 0} {incr count} {
    incr round
    begin_trial
    set edits [eco_trim_round $endpoints $aim]
    puts "eco: trim round $round ([expr {$aim ? "margins" : "misses"}]): $edits"
    if {[tcl::mathop::+ {*}[dict values $edits]] == 0} {
      end_trial -keep
      break
    }
    set routed [follow_edits -detailed -extract_args {-exact} -route_args [list -output_drc $report_dir/eco_drc.rpt]]
    reread_constraints
    set now [eco_endpoint_report eco_trim$round $endpoints]
    if {$now > $misses} {
      end_trial -undo
      puts "eco: trim round $round taken back, $now endpoints would miss against $misses"
      break
    }
    end_trial -keep
    set misses $now
  }
}
# pad the endpoints that the settings list
# These miss hold in the final timing, on openroad's extraction, by a few
# ps that the router's extraction does not show; each gets one pad.
set extra_pads {}
if {[info exists eco_extra_hold_endpoints]} {
  foreach name $eco_extra_hold_endpoints {
    lappend extra_pads [get_pins $name]
  }
}
# pad the request endpoints below the floor
# The flat timing across both levels reads some request endpoints a few
# ps worse in FF hold than this session; each endpoint whose hold here is
# under eco_final_hold_floor, and whose SS setup keeps eco_setup_margin
# after a pad's first cost, gets one pad.
if {[info exists eco_final_hold_floor]} {
  foreach pin $endpoints {
    set hold [expr {min([vt_worst_slack $pin min ss], [vt_worst_slack $pin min ff])}]
    set setup [vt_worst_slack $pin max ss]
    if {$hold < $eco_final_hold_floor && $setup - $eco_pad_first_cost >= $eco_setup_margin} {
      lappend extra_pads $pin
    }
  }
}
puts "eco: [llength $extra_pads] endpoints get a pad after trimming"
if {[llength $extra_pads] > 0} {
  foreach pin $extra_pads {
    puts [format "eco: %s before its pad: SS setup %.1f ps, FF hold %.1f ps" [get_full_name $pin] [vt_worst_slack $pin max ss] [vt_worst_slack $pin min ff]]
    insert_buffer -buffer_cell $eco_pad_cell -load_pins [list $pin] -buffer_name hold_eco -net_name hold_eco
  }
  follow_edits -detailed -extract_args {-exact} -route_args [list -output_drc $report_dir/eco_drc.rpt]
}
extract_parasitics -for_timing
reread_constraints
eco_endpoint_report eco_trimmed $endpoints
foreach pin $extra_pads {
  puts [format "eco: %s with its pad: SS setup %.1f ps, FF hold %.1f ps" [get_full_name $pin] [vt_worst_slack $pin max ss] [vt_worst_slack $pin min ff]]
}
puts [format "eco: extracted, SS setup %.1f ps, FF hold %.1f ps" [worst_slack -max -corner ss] [worst_slack -min -corner ff]]

# checks
detailed_route -check_only -output_drc $report_dir/eco_drc_check.rpt
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]
check_placement -verbose
puts "eco: $violations router violations, $antennas antenna violations"

# checkpoint
write_db $build_dir/5_eco.odb
puts "eco: wrote $build_dir/5_eco.odb"

# reports on extracted wires
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/5_eco_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $report_dir/5_eco_hold_$corner.rpt
}
write_summary 5_eco $corners [list drc $violations antennas $antennas]
vt_class_report 5_eco
eco_endpoint_report 5_eco $endpoints
