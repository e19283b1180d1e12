# Slack and SLVT cells by endpoint class

# The classes come from the grade's settings (vt_swap_classes): a name and
# a pattern on the endpoint pins, first match wins. Cells whose endpoints
# lie in no class count as other.

# class of an endpoint pin name, or other
proc vt_class {name} {
  foreach {class pattern} $::vt_swap_classes {
    if {[string match $pattern $name]} {
      return $class
    }
  }
  return other
}

# worst slack of the paths into some pins, 1e9 for none
proc vt_worst_slack {pins side corner} {
  set paths [find_timing_paths -path_delay $side -corner $corner -to $pins -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# odb instance of an STA cell name
proc vt_db_inst {name} {
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
}

# lowest hold slack of the endpoints that a pin reaches, FF being the
# lowest corner
proc vt_reach_hold {pin} {
  set worst 1e9
  foreach end [get_fanout -from $pin -endpoints_only -flat] {
    set slack [get_property $end slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Put back to LVT every SLVT cell that now reaches an endpoint with less FF
# hold slack than the floor. Repair, legalisation and the routed clock
# tree move hold after the swap, and a repair can hang a shift input on a
# swapped cell's net. The flavours share one layout, so a routed cell needs
# no new wires.
proc vt_guard {stage} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_SL$} $master -> base] || [string match FILLER* $base] || [string match TAPCELL* $base]} {
      continue
    }
    set hold 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set hold [expr {min($hold, [vt_reach_hold $pin])}]
    }
    if {$hold < $::vt_swap_hold_guard} {
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
      $inst setDoNotTouch 1
      puts [format "%s: %s back to LVT, an endpoint it reaches holds %.1f ps at FF" $stage [$inst getName] $hold]
      incr count
    }
  }
  puts "$stage: $count SLVT cells back to LVT for FF hold under $::vt_swap_hold_guard ps"
  return $count
}

# Count the SLVT cells and the hold buffers by the class of the endpoints
# they reach. A hold buffer is counted against SLVT when an SLVT cell
# reaches one of its endpoints.
proc vt_cell_counts {} {
  set counts [dict create]
  set slvt_ends [dict create]
  set masters [dict create]
  set hold_buffers {}
  set lowest 1e9
  set under_guard 0
  foreach {class pattern} $::vt_swap_classes {
    dict set counts $class 0
  }
  dict set counts other 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match hold* [$inst getName]]} {
      lappend hold_buffers $inst
    }
    if {![string match *_SL $master] || [string match FILLER* $master] || [string match TAPCELL* $master]} {
      continue
    }
    set class ""
    set hold 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      foreach end [get_fanout -from $pin -endpoints_only -flat] {
        set name [get_full_name $end]
        dict set slvt_ends $name 1
        if {$class eq "" || $class eq "other"} {
          set class [vt_class $name]
        }
        set slack [get_property $end slack_min]
        if {[string is double -strict $slack]} {
          set hold [expr {min($hold, $slack)}]
        }
      }
    }
    set lowest [expr {min($lowest, $hold)}]
    if {$hold < $::vt_swap_hold_guard} {
      incr under_guard
    }
    if {$class eq ""} {
      set class other
    }
    dict incr counts $class
    regsub {_ASAP7_75t_SL$} $master {} base
    dict incr masters $base
  }
  set hold_on_slvt 0
  foreach inst $hold_buffers {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set hit 0
      foreach end [get_fanout -from $pin -endpoints_only -flat] {
        if {[dict exists $slvt_ends [get_full_name $end]]} {
          set hit 1
        }
      }
      if {$hit} {
        incr hold_on_slvt
      }
    }
  }
  return [list $counts $masters [llength $hold_buffers] $hold_on_slvt $lowest $under_guard]
}

# Print and write the class table of a stage: worst SS setup and FF hold
# of each class, SLVT cells by class and by cell, hold buffers.
proc vt_class_report {stage} {
  set channel [open $::report_dir/${stage}_classes.tsv w]
  puts $channel "class\tss_setup_ps\tff_hold_ps\tslvt_cells"
  lassign [vt_cell_counts] counts masters holds hold_on_slvt lowest under_guard
  set total 0
  foreach {class pattern} $::vt_swap_classes {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      puts "vt_classes: FAIL class $class matches no pin ($pattern)"
      exit 1
    }
    set setup [vt_worst_slack $pins max ss]
    set hold [vt_worst_slack $pins min ff]
    puts $channel [format "%s\t%.1f\t%.1f\t%d" $class $setup $hold [dict get $counts $class]]
    puts [format "%s: class %-5s SS setup %7.1f ps, FF hold %7.1f ps, %5d SLVT cells" $stage $class $setup $hold [dict get $counts $class]]
    incr total [dict get $counts $class]
  }
  incr total [dict get $counts other]
  puts $channel [format "other\t\t\t%d" [dict get $counts other]]
  close $channel
  puts [format "%s: class other %d SLVT cells; SLVT %d in all, %.1f %% of the cap of %d" $stage [dict get $counts other] $total \
    [expr {100.0 * $total / $::vt_swap_cap}] $::vt_swap_cap]
  puts "$stage: $holds hold buffers, $hold_on_slvt of them on endpoints that SLVT cells reach"
  if {$total > 0} {
    puts [format "%s: lowest FF hold of an endpoint that an SLVT cell reaches %.1f ps, %d cells under %s ps" $stage $lowest $under_guard $::vt_swap_hold_guard]
  }
  set channel [open $::report_dir/${stage}_slvt_cells.tsv w]
  puts $channel "cell\tcount"
  foreach base [lsort [dict keys $masters]] {
    puts $channel "$base\t[dict get $masters $base]"
  }
  close $channel
}
