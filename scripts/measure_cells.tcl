# Cell count measure

source [file dirname [info script]]/read_layout.tcl
foreach variable {MEASURE_LEVEL MEASURE_OUT} {
  if {![info exists ::env($variable)]} {
    check_fail cells "$variable is not set"
  }
}
set level $::env(MEASURE_LEVEL)

# Class of an instance, from its master and the net it drives. A buffer or
# inverter that drives a clock net belongs to the tree; the rest were added
# by repair.
proc cell_class {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "lpm_pipe"} {
    return partitions
  }
  if {[is_macro $inst]} {
    return memories
  }
  if {[regexp {^TAPCELL} $name]} {
    return taps
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    return fill
  }
  if {[regexp {^(S?DFF|SDF|DHL|DLL|ASYNC)} $name]} {
    return flops
  }
  if {[regexp {^ICG} $name]} {
    return clock_gates
  }
  if {[regexp {^TIE} $name]} {
    return ties
  }
  if {[regexp {^(BUF|INV|HB)} $name]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return clock_buffers
      }
    }
    return buffers
  }
  return logic
}

# count by class
set classes {flops clock_gates clock_buffers buffers logic ties taps fill memories partitions}
set counts [dict create]
foreach class $classes {
  dict set counts $class 0
}
foreach inst [$block getInsts] {
  dict incr counts [cell_class $inst]
}

# Cells as placed: every standard cell but taps and fill.
set placed 0
foreach class {flops clock_gates clock_buffers buffers logic ties} {
  incr placed [dict get $counts $class]
}
if {$placed == 0} {
  check_fail cells "no cells in $::env(CHECK_DEF)"
}
foreach class $classes {
  puts [format "cells: %s %-14s %7d" $level $class [dict get $counts $class]]
}
puts [format "cells: %s %d cells as placed, taps and fill left out" $level $placed]

# Buffers and inverters off the clock by the step that added them, from the
# names that each step gives: hold repair (hold*), repair of long wires
# (rebuffer*, split*), repair of slew and load (load_slew*, max_cap*,
# max_length*), the flow's input-port buffers (port_buffer_*); the rest
# came from synthesis.
set origins {hold_buffers long_wire_repeaters slew_buffers port_buffers synthesis_buffers}
set origin_counts [dict create]
foreach origin $origins {
  dict set origin_counts $origin 0
}
foreach inst [$block getInsts] {
  if {[cell_class $inst] ne "buffers"} {
    continue
  }
  set name [$inst getName]
  if {[string match hold* $name]} {
    dict incr origin_counts hold_buffers
  } elseif {[regexp {^(rebuffer|split)} $name]} {
    dict incr origin_counts long_wire_repeaters
  } elseif {[regexp {^(load_slew|max_cap|max_length|wire)} $name]} {
    dict incr origin_counts slew_buffers
  } elseif {[string match port_buffer_* $name]} {
    dict incr origin_counts port_buffers
  } else {
    dict incr origin_counts synthesis_buffers
  }
}
set channel [open [file rootname $::env(MEASURE_OUT)]_buffers.tsv w]
puts $channel "origin\tcount"
foreach origin $origins {
  puts [format "cells: %s buffers %-20s %7d" $level $origin [dict get $origin_counts $origin]]
  puts $channel "$origin\t[dict get $origin_counts $origin]"
}
close $channel
set channel [open $::env(MEASURE_OUT) w]
puts $channel "class\tcount"
foreach class $classes {
  puts $channel "$class\t[dict get $counts $class]"
}
puts $channel "placed\t$placed"
close $channel

# Whole design: the top's own cells and memories plus each placed partition
# at its own count, read from the partition's table.
if {[info exists ::env(MEASURE_PARTITION_CELLS)]} {
  set copies [dict get $counts partitions]
  if {$copies == 0} {
    check_fail cells "$level holds no partition, so the whole design cannot be counted"
  }
  if {![file exists $::env(MEASURE_PARTITION_CELLS)]} {
    check_fail cells "no partition table $::env(MEASURE_PARTITION_CELLS)"
  }
  set partition [dict create]
  set channel [open $::env(MEASURE_PARTITION_CELLS) r]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] class count
    dict set partition $class $count
  }
  close $channel
  set total [expr {$placed + $copies * [dict get $partition placed]}]
  set memories [expr {[dict get $counts memories] + $copies * [dict get $partition memories]}]
  foreach class {flops clock_gates clock_buffers buffers logic ties} {
    puts [format "cells: design %-14s %7d" $class [expr {[dict get $counts $class] + $copies * [dict get $partition $class]}]]
  }
  puts [format "cells: design %d cells as placed (%d + %d x %d), about 118,000 planned, %+.1f %%" \
    $total $placed $copies [dict get $partition placed] [expr {100.0 * ($total - 118000) / 118000}]]
  puts [format "cells: design %d memories (%d + %d x %d), 56 planned" $memories [dict get $counts memories] $copies [dict get $partition memories]]
  set channel [open [file rootname $::env(MEASURE_OUT)]_design.tsv w]
  puts $channel "class\tcount"
  foreach class {flops clock_gates clock_buffers buffers logic ties} {
    puts $channel "$class\t[expr {[dict get $counts $class] + $copies * [dict get $partition $class]}]"
  }
  puts $channel "placed\t$total"
  puts $channel "memories\t$memories"
  close $channel
}
puts "cells: PASS $level counted"
