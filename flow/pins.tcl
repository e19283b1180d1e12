# Pin placement from the bus plan

set plan_rows [read_bus_plan $bus_plan]
set die [$block getDieArea]
set die_width_um [um [$die xMax]]
set die_height_um [um [$die yMax]]

# track positions
proc track_position {layer position} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set origins [$grid getGridX]
  } else {
    set origins [$grid getGridY]
  }
  set first [lindex $origins 0]
  set pitch [expr {[lindex $origins 1] - $first}]
  return [um [expr {$first + round(([dbu $position] - $first) / double($pitch)) * $pitch}]]
}
proc track_pitch {layer} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set origins [$grid getGridX]
  } else {
    set origins [$grid getGridY]
  }
  return [um [expr {[lindex $origins 1] - [lindex $origins 0]}]]
}

# Put a list of pins in order along one edge, centred on a point of it,
# on every step-th track of the layer.
proc place_pin_row {names edge layer centre step} {
  set pitch [expr {$step * [track_pitch $layer]}]
  set count [llength $names]
  set index 0
  foreach name $names {
    set offset [track_position $layer [expr {$centre + ($index - ($count - 1) / 2.0) * $pitch}]]
    switch $edge {
      south {set location [list $offset 0]}
      north {set location [list $offset $::die_height_um]}
      west {set location [list 0 $offset]}
      east {set location [list $::die_width_um $offset]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "pins: $count on the $edge edge, $layer, centred at [format %.2f $centre] um"
}

if {$design eq "lpm_pipe"} {

  # partition pins in the centre of the south edge, in the plan's order
  set names {}
  foreach row $plan_rows {
    lappend names {*}[expand_pins [dict get $row partition_pins]]
  }
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      puts "pins: FAIL the bus plan names $name, which the netlist lacks"
      exit 1
    }
  }
  if {[llength $names] != [llength [$block getBTerms]]} {
    puts "pins: FAIL the bus plan places [llength $names] of [llength [$block getBTerms]] ports"
    exit 1
  }
  place_pin_row $names south $pin_layer [expr {$die_width_um / 2.0}] $pin_track_step

} else {

  # top ports by group, each on its planned edge
  set placed {}
  foreach row $plan_rows {
    if {[dict get $row top_ports] eq "-"} {
      continue
    }
    set names {}
    foreach pattern [split [dict get $row top_ports] ","] {
      set matched {}
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && [lsearch -exact $placed $name] < 0 && [lsearch -exact $names $name] < 0} {
          lappend matched $name
        }
      }
      lappend names {*}[lsort -dictionary $matched]
    }
    set edge [dict get $row top_edge]
    switch $edge {
      west - east {set centre [expr {$strip_height / 2.0}]}
      south {
        if {[dict get $row bus] eq "ahb"} {
          set centre [expr {$south_west_width / 2.0}]
        } else {
          set centre [expr {$die_width_um / 2.0}]
        }
      }
    }
    place_pin_row $names $edge [dict get $row top_layer] $centre $pin_track_step
    lappend placed {*}$names
  }
  if {[llength $placed] != [llength [$block getBTerms]]} {
    puts "pins: FAIL the bus plan places [llength $placed] of [llength [$block getBTerms]] ports"
    exit 1
  }
}
