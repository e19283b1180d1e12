# Macro supply check

# Counts the supply bars of each macro that no via of the grid lands on.
# A bar counts as reached when a via whose bottom layer is the bar's layer
# overlaps it; the grid is the only special wiring, so that via belongs to it.
proc check_macro_supply {block} {
  set open_total 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        puts "trial: [$inst getName]/[$mterm getName] has no net"
        incr open_total
        continue
      }

      # vias of the net's grid, by bottom layer
      set vias {}
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} {
            continue
          }
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lappend vias [[$via getBottomLayer] getName] \
            [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }

      # bars with at least one via
      set bars 0
      set reached 0
      set via_count 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          set rect [$box getBox]
          $transform apply $rect
          incr bars
          set hits 0
          foreach {via_layer via_box} $vias {
            lassign $via_box vx0 vy0 vx1 vy1
            if {$via_layer eq $layer && $vx0 < [$rect xMax] && $vx1 > [$rect xMin] \
                && $vy0 < [$rect yMax] && $vy1 > [$rect yMin]} {
              incr hits
            }
          }
          if {$hits > 0} {
            incr reached
          }
          incr via_count $hits
        }
      }
      set open [expr {$bars - $reached}]
      incr open_total $open
      puts "trial: supply [$inst getName]/[$mterm getName] on [$net getName]: $reached of $bars bars reached, $via_count vias, $open open"
    }
  }
  return $open_total
}
