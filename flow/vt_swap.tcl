# SLVT by endpoint

# The clock-tree stage sources this after its first setup repair when the
# grade's settings name vt_swap_classes. Repair itself keeps *_SL in
# dont_use, so SLVT stands only where this script puts it.
source $repo_dir/flow/vt_classes.tcl

# SLVT twin of an RVT or LVT master, or ""
proc vt_twin {master_name} {
  if {![regexp {^(.+)_ASAP7_75t_[RL]$} $master_name -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# Data pins of the classes under the target at SS, with their class. In a
# partition, paths from ports are left to the port budgets; the top sets
# vt_swap_from_ports, since its input delays are the specification's I/O
# budgets and its request ports meet logic.
proc vt_failing_ends {} {
  set ends {}
  set from_ports [expr {[info exists ::vt_swap_from_ports] && $::vt_swap_from_ports}]
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 -slack_max $::vt_swap_setup_target] {
    set name [get_full_name [get_property $path endpoint]]
    if {![string match */D $name] || (!$from_ports && [string first / [get_full_name [get_property $path startpoint]]] < 0)} {
      continue
    }
    set class [vt_class $name]
    if {$class ne "other"} {
      lappend ends [list $name $class [get_property $path slack]]
    }
  }
  return $ends
}

# One round: in the fan-in of each failing endpoint, every RVT or LVT cell
# whose slack lies within the band above the worst is swapped to its SLVT
# twin, unless an endpoint that it reaches has less FF hold slack than the
# floor. Clock gates, memories and fixed cells stay.
array set vt_refused {}
array set vt_swapped {}
proc vt_round {} {
  set ends [vt_failing_ends]
  if {[llength $ends] == 0} {
    return 0
  }
  set worst [tcl::mathfunc::min {*}[lmap item $ends {lindex $item 2}]]
  set limit [expr {min($::vt_swap_setup_target, $worst + $::vt_swap_band)}]
  set count 0
  foreach item $ends {
    lassign $item end_name class
    foreach cell [get_fanin -to [get_pins $end_name] -only_cells -flat] {
      set name [get_full_name $cell]
      if {$name eq "" || [info exists ::vt_swapped($name)] || [info exists ::vt_refused($name)]} {
        continue
      }
      set inst [vt_db_inst $name]
      if {$inst eq "NULL"} {
        puts "vt_swap: FAIL no instance $name in the database"
        exit 1
      }
      set master [$inst getMaster]
      set twin [vt_twin [$master getName]]
      if {[$master getType] eq "BLOCK" || [string match ICG* [$master getName]] || [$inst isDoNotTouch] || $twin eq ""} {
        set ::vt_refused($name) kind
        continue
      }
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      set slack [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]
      if {$slack >= $limit} {
        continue
      }
      set hold [tcl::mathfunc::min {*}[lmap pin $outputs {vt_reach_hold $pin}]]
      if {$hold < $::vt_swap_hold_floor} {
        set ::vt_refused($name) hold
        continue
      }
      $inst swapMaster $twin
      set ::vt_swapped($name) $class
      incr count
    }
  }
  puts [format "vt_swap: %d endpoints under %.1f ps, worst %.1f ps, %d cells under %.1f ps swapped" \
    [llength $ends] $::vt_swap_setup_target $worst $count $limit]
  return $count
}

# swap in rounds until every endpoint of the classes meets the target
vt_class_report 4_cts_before_swap
for {set round 1} {$round <= $vt_swap_rounds} {incr round} {
  if {[vt_round] == 0} {
    break
  }
}
set left [llength [vt_failing_ends]]
if {$left > 0} {
  puts "vt_swap: $left endpoints still under $vt_swap_setup_target ps after [expr {$round - 1}] rounds"
}

# Keep the swapped cells: later repair would resize them to RVT or LVT
# twins, the only ones it may use.
foreach name [array names vt_swapped] {
  [vt_db_inst $name] setDoNotTouch 1
}
set refused_hold 0
foreach {name reason} [array get vt_refused] {
  if {$reason eq "hold"} {
    incr refused_hold
  }
}
puts "vt_swap: [array size vt_swapped] cells swapped, $refused_hold refused for FF hold under $vt_swap_hold_floor ps"
vt_class_report 4_cts_after_swap
