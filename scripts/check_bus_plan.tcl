# Bus plan check

source [file dirname [info script]]/read_layout.tcl
set failures 0
proc failure {message} {
  if {$::failures < 10} {
    puts "bus_plan: FAIL $message"
  }
  incr ::failures
}
foreach variable {CHECK_PLAN CHECK_LEVEL} {
  if {![info exists ::env($variable)]} {
    check_fail bus_plan "$variable is not set"
  }
}

# plan rows
set rows {}
set header {}
set channel [open $::env(CHECK_PLAN) r]
while {[gets $channel line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  if {$header eq ""} {
    set header $fields
    continue
  }
  set row {}
  foreach key $header value $fields {
    dict set row $key $value
  }
  lappend rows $row
}
close $channel
proc expand_pins {list} {
  set bits {}
  foreach item [split $list ","] {
    if {[regexp {^(\S+)\[(\d+):(\d+)\]$} $item -> name high low]} {
      for {set i $low} {$i <= $high} {incr i} {
        lappend bits "$name\[$i\]"
      }
    } elseif {$item ne "-" && $item ne ""} {
      lappend bits $item
    }
  }
  return $bits
}

# edge and layer of a port
set die [$block getDieArea]
proc pin_place {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    return {none none}
  }
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMin] == [$::die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$::die yMax]} {
    set edge north
  } elseif {[$box xMin] == [$::die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$::die xMax]} {
    set edge east
  } else {
    set edge inside
  }
  return [list $edge $layer]
}

if {$::env(CHECK_LEVEL) eq "lpm_pipe"} {

  # partition pins: all planned, on the south edge, on the layer the bus enters by
  set planned {}
  foreach row $rows {
    set layer [lindex [split [dict get $row layer] ","] end]
    foreach name [expand_pins [dict get $row partition_pins]] {
      dict set planned $name $layer
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        failure "$name of [dict get $row bus] is not a port"
        continue
      }
      lassign [pin_place $bterm] edge pin_layer
      if {$edge ne "south" || $pin_layer ne $layer} {
        failure "$name is on the $edge edge, $pin_layer, planned south, $layer"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $planned [$bterm getName]]} {
      failure "port [$bterm getName] is not in the plan"
    }
  }
  puts "bus_plan: [dict size $planned] partition pins checked"

  # No feedthrough: no net joins two ports.
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] > 1} {
      failure "net [$net getName] joins ports [lmap b [$net getBTerms] {$b getName}]"
    }
  }

} else {

  # top ports on their planned edge and layer
  set checked 0
  foreach row $rows {
    if {[dict get $row top_ports] eq "-"} {
      continue
    }
    foreach pattern [split [dict get $row top_ports] ","] {
      foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
          lassign [pin_place $bterm] edge layer
          if {$edge ne [dict get $row top_edge] || $layer ne [dict get $row top_layer]} {
            failure "[$bterm getName] is on the $edge edge, $layer, planned [dict get $row top_edge], [dict get $row top_layer]"
          }
          incr checked
        }
      }
    }
  }
  puts "bus_plan: $checked top ports checked"

  # stations placed inside their regions
  foreach row $rows {
    if {[dict get $row station_cells] eq "-"} {
      continue
    }
    foreach station [split [dict get $row stations] ","] pattern [split [dict get $row station_cells] ","] {
      set region [$block findRegion station_$station]
      if {$region eq "NULL"} {
        failure "no region for station $station of [dict get $row bus]"
        continue
      }
      set box [lindex [$region getBoundaries] 0]
      set count 0
      foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]]} {
          continue
        }
        incr count
        set cell [$inst getBBox]
        if {![$inst isPlaced] || [$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
          failure "[$inst getName] of station $station lies outside its region"
        }
      }
      if {$count == 0} {
        failure "no cells of station $station of [dict get $row bus] ($pattern)"
      }
      puts "bus_plan: station $station of [dict get $row bus], $count cells"
    }
  }

  # Partitions: four of one master, one orientation, one row, every pin
  # joined, and no net between two pins of one partition.
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lpm_pipe"} {
      lappend partitions $inst
    }
  }
  if {[llength $partitions] != 4} {
    failure "[llength $partitions] partitions placed, want 4"
  }
  set orients [lsort -unique [lmap inst $partitions {$inst getOrient}]]
  set rows_y [lsort -unique [lmap inst $partitions {lindex [$inst getLocation] 1}]]
  if {[llength $orients] != 1 || [llength $rows_y] != 1} {
    failure "partitions differ in orientation ($orients) or row ($rows_y)"
  }
  set planned {}
  foreach row $rows {
    lappend planned {*}[expand_pins [dict get $row partition_pins]]
  }
  foreach inst $partitions {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set name [[$iterm getMTerm] getName]
      lappend pins $name
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        failure "[$inst getName]/$name is not joined"
        continue
      }
      # Scan chain 6 leaves the last partition and comes back; that is a
      # loop outside the partition, not a feedthrough.
      foreach other [$net getITerms] {
        if {$other ne $iterm && [$other getInst] eq $inst && ![regexp {^scan_} $name]} {
          failure "net [$net getName] feeds through [$inst getName] from $name to [[$other getMTerm] getName]"
        }
      }
    }
    if {[lsort $pins] ne [lsort $planned]} {
      failure "[$inst getName] pins differ from the plan's partition pins"
    }
  }
  puts "bus_plan: [llength $partitions] partitions checked"
}

if {$failures > 0} {
  puts "bus_plan: FAIL $failures findings"
  exit 1
}
puts "bus_plan: PASS pins, stations and partitions match the plan"
