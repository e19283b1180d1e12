# Floorplan check

source [file dirname [info script]]/read_layout.tcl
set failures 0
proc failure {message} {
  puts "floorplan: FAIL $message"
  incr ::failures
}
foreach variable {CHECK_TOP_LAYER CHECK_HALO CHECK_CONFIG} {
  if {![info exists ::env($variable)]} {
    check_fail floorplan "$variable is not set"
  }
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(CHECK_TOP_LAYER)] getRoutingLevel]
set halo [expr {round($::env(CHECK_HALO) * $units)}]
set die [$block getDieArea]

# Side of a master that holds its signal pins, in its own frame
proc pin_side {master} {
  set sides {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box xMin] == 0} {
      dict incr sides west
    } elseif {[$box yMin] == 0} {
      dict incr sides south
    } elseif {[$box xMax] == [$master getWidth]} {
      dict incr sides east
    } else {
      dict incr sides north
    }
  }
  if {[dict size $sides] != 1} {
    return mixed
  }
  return [lindex [dict keys $sides] 0]
}

# the same side after placing in an orientation
proc placed_side {side orient} {
  set flip_x [dict create west east east west south south north north]
  set flip_y [dict create west west east east south north north south]
  switch $orient {
    R0 {return $side}
    MY {return [dict get $flip_x $side]}
    MX {return [dict get $flip_y $side]}
    R180 {return [dict get $flip_y [dict get $flip_x $side]]}
    default {return turned}
  }
}

# macros: orientation, die, overlap, pin side
set macros {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set master [$inst getMaster]
  set orient [$inst getOrient]
  set legal {R0 MX MY R180}
  if {[$master getSymmetryR90]} {
    lappend legal R90 R270 MXR90 MYR90
  }
  if {$orient ni $legal} {
    failure "[$inst getName] in $orient, which [$master getName] does not allow"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    failure "[$inst getName] lies outside the die"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {[string compare [$inst getName] [$other getName]] < 0 && [$box xMax] > [$next xMin] && [$box xMin] < [$next xMax] \
      && [$box yMax] > [$next yMin] && [$box yMin] < [$next yMax]} {
      failure "[$inst getName] overlaps [$other getName]"
    }
  }

  # pins must face into the design, never the die edge
  set side [placed_side [pin_side $master] $orient]
  switch $side {
    west {set gap [expr {[$box xMin] - [$die xMin]}]}
    east {set gap [expr {[$die xMax] - [$box xMax]}]}
    south {set gap [expr {[$box yMin] - [$die yMin]}]}
    north {set gap [expr {[$die yMax] - [$box yMax]}]}
    default {set gap -1}
  }
  if {$gap < 0} {
    failure "[$inst getName] has pins on more than one side or is turned"
  } elseif {$gap <= 2 * $halo && ![string match lpm_pipe [$master getName]]} {
    failure "[$inst getName] faces its pins ($side) to the die edge, [format %.2f [um $gap]] um away"
  }
  if {[string match lpm_pipe [$master getName]] && $side ne "south"} {
    failure "[$inst getName] has its pins on the $side side, not facing the strip"
  }
}
puts "floorplan: [llength $macros] macros checked"

# keep-outs around macros
set crowded 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach inst [$block getInsts] {
    if {[is_macro $inst] || [is_physical $inst]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      if {$crowded < 5} {
        failure "[$inst getName] lies in the keep-out of [$macro getName]"
      }
      incr crowded
    }
  }
}
puts "floorplan: $crowded cells in macro keep-outs of $::env(CHECK_HALO) um"
if {$crowded > 5} {
  incr failures
}

# routing layers: no pin above the top layer
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        failure "pin [$bterm getName] on [[$box getTechLayer] getName], above $::env(CHECK_TOP_LAYER)"
      }
    }
  }
}

# settings: the flow's signal layers end at the same top layer
# CHECK_CONFIG lists the settings files in the order the flow sources them
# (a grade's file after the base file), so the last setting found holds.
set config ""
foreach config_file $::env(CHECK_CONFIG) {
  set channel [open $config_file r]
  append config [read $channel] "\n"
  close $channel
}
foreach {match layer} [regexp -all -inline {set signal_layers M\d+-(M\d+)} $config] {
  set configured $layer
}
if {![info exists configured] || $configured ne $::env(CHECK_TOP_LAYER)} {
  failure "flow settings route signals up to [expr {[info exists configured] ? $configured : {an unknown layer}}], want $::env(CHECK_TOP_LAYER)"
}

# frozen outline: die and hardened blocks as the outline file lists them
# Rows are level, item (die or an instance), x, y, width and height in um.
if {[info exists ::env(CHECK_OUTLINE)]} {
  if {![info exists ::env(CHECK_LEVEL)]} {
    check_fail floorplan "CHECK_OUTLINE is set without CHECK_LEVEL"
  }
  set channel [open $::env(CHECK_OUTLINE) r]
  set rows 0
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq "" || [string match "level\t*" $line]} {
      continue
    }
    lassign [split $line "\t"] level item x y width height
    if {$level ne $::env(CHECK_LEVEL)} {
      continue
    }
    incr rows
    if {$item eq "die"} {
      set box $die
    } else {
      set inst [$block findInst $item]
      if {$inst eq "NULL"} {
        failure "outline lists $item, which the layout does not hold"
        continue
      }
      set box [$inst getBBox]
    }
    set found [list [um [$box xMin]] [um [$box yMin]] [um [expr {[$box xMax] - [$box xMin]}]] [um [expr {[$box yMax] - [$box yMin]}]]]
    foreach want [list $x $y $width $height] have $found name {x y width height} {
      if {abs($want - $have) > 0.0005} {
        failure "$item $name [format %.3f $have] um, the frozen outline has $want um"
      }
    }
  }
  close $channel
  if {$rows == 0} {
    failure "outline file has no row for $::env(CHECK_LEVEL)"
  }
  puts "floorplan: $rows outline items compared with $::env(CHECK_OUTLINE)"
}

if {$failures > 0} {
  puts "floorplan: FAIL $failures findings"
  exit 1
}
puts "floorplan: PASS orientations, pin sides, keep-outs, layers[expr {[info exists ::env(CHECK_OUTLINE)] ? { and outline} : {}}]"
