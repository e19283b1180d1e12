# Clock tree

source $::env(FLOW_REPO)/flow/setup.tcl
source $repo_dir/flow/corners.tcl
set corners {ss ff}
read_stage 3_place $corners 0
set block [ord::get_db_block]
set_flow_dont_use

# Each input that meets logic gets a buffer of its own, since sign-off
# wants every switching input to enter through a buffer. A scan flop counts
# as a register; a plain flop does not: sign-off's electrical check failed
# rst_n straight into the core reset synchroniser's first stage (DFFHQNx1)
# on the 1,250 MHz top, which no repair had buffered. Repair must not take
# these buffers out again.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in {clk hclk}} {
    continue
  }
  set meets_logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      set meets_logic 1
    }
  }
  if {$meets_logic} {
    # Bus bits give names without brackets: the power run's parasitics
    # lost instances whose names held them in the middle.
    regsub -all {\W} [$bterm getName] _ port_name
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
      -buffer_name port_buffer_$port_name -net_name port_net_$port_name]
    set_dont_touch $buffer
    incr port_buffers
  }
}
puts "cts: $port_buffers input ports buffered"

# Top: result tables off the tree while it is built
# The tree builder would put the memories on the branch of the partitions,
# which comes early by the partitions' insertion delay. Each memory gets a
# leaf of its own once the tree stands.
set detached_memories {}
if {$design eq "lpm_top"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $rt_master} {
      [$inst findITerm clk] disconnect
      lappend detached_memories $inst
    }
  }
  puts "cts: [llength $detached_memories] memory clock pins taken off the tree"
}

# build the tree
# Slew is aimed at SS, where it is largest; the skew bound keeps the port
# registers close to the mean arrival. The partitions' clock pins carry
# their insertion delay in their timing view, which the tree balances.
# The same aim also stands as the sink limit, which the tree builder meets
# with room for the routed wires (nine tenths of it, with the extraction
# rules loaded): with the aim alone, the leaves behind the update engine's
# copy gate reached 46 ps at SS once routed.
clock_tree_synthesis -max_slew $cts_max_slew -max_sink_slew $cts_max_slew -max_skew $cts_max_skew
puts "cts: tree built"

# A clock net that no gate stops: only buffers and an even number of
# inverters (the tree's trunk uses both) lie between it and the port.
proc free_clock_net {net port} {
  set inverted 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port && [$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted % 2 == 0}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(CK)?INV} $master]} {
      incr inverted
    } elseif {![regexp {^(CK)?BUF} $master]} {
      return 0
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return 0
    }
  }
}
# Top: memories on leaves of their own
# Each memory gets a copy of the leaf driver of the nearest register of its
# table whose clock is not gated, on that driver's parent net, so that it
# sees the register's arrival without loading the register's leaf.
if {$design eq "lpm_top"} {
  set memory_index 0
  foreach memory $detached_memories {
    regexp {^(u_rt\d+)\.} [$memory getName] -> table
    lassign [[$memory findITerm clk] getAvgXY] found memory_x memory_y
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
      if {![string match "$table.*" [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm CLK] getNet]
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $memory_x) + abs($y - $memory_y)}]
      if {($best eq "" || $distance < $best_distance) && [free_clock_net $net clk]} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "cts: FAIL no register of $table on an ungated clock for [$memory getName]"
      exit 1
    }
    set leaf [[$best findITerm CLK] getNet]
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_driver [$iterm getInst]
      }
    }
    # A memory's clock pin is a heavy load: a copy weaker than BUFx8 left
    # it at 66 ps at SS, so the copy takes at least that drive.
    set copy_master [$leaf_driver getMaster]
    if {[regexp {^BUFx(\d+)[a-z]*_ASAP7_75t_(\w+)$} [$copy_master getName] -> drive vt] && $drive < 8} {
      set copy_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_$vt]
    }
    set copy [odb::dbInst_create $block $copy_master clkbuf_memory_$memory_index]
    set memory_net [odb::dbNet_create $block clknet_memory_$memory_index]
    $memory_net setSigType CLOCK
    foreach iterm [$leaf_driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $memory_net
      }
    }
    [$memory findITerm clk] connect $memory_net
    # The copy starts beside the pin, outside the keep-out, and detailed
    # placement legalises it.
    $copy setLocation [expr {$memory_x + ([$memory getOrient] eq "MY" ? [dbu 4.0] : -[dbu 6.0])}] $memory_y
    $copy setPlacementStatus PLACED
    puts [format "cts: %s on its own leaf, a copy of %s beside %s" [$memory getName] [$leaf_driver getName] [$best getName]]
    incr memory_index
  }
  global_connect
}

# Top: each partition's clock pin gets the delay that sets its inside
# registers at the mean arrival of the top's own registers. The inside
# latency is the partition's insertion delay from its slow timing view.
proc partition_insertion {slew} {
  set channel [open [lindex [dict get $::corner_macro_libs ss] end] r]
  set text [read $channel]
  close $channel
  regexp {lu_table_template\(template_2\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text -> index
  regexp {max_clock_tree_path;\s*cell_rise\(template_2\)\s*\{\s*values\("([^"]+)"\)} $text -> values
  set index [split $index ","]
  set values [split $values ","]
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * (min($slew, $x1) - $x0) / ($x1 - $x0)}]
    }
  }
}
proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
  }
  return [expr {$sum / $count}]
}
if {$design eq "lpm_top"} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set target [mean_register_arrival clk]
  for {set pipe 0} {$pipe < 4} {incr pipe} {
    set pin_name [format $partition_instance $pipe]/clk
    for {set step 0} {$step < 12} {incr step} {
      set pin [get_pins $pin_name]
      set inside [expr {[get_property $pin arrival_max_rise] + [partition_insertion [get_property $pin slew_max]]}]
      if {$inside >= $target - $partition_clock_tolerance} {
        break
      }
      set iterm [[$block findInst [format $partition_instance $pipe]] findITerm clk]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $partition_clock_delay_cell -load_pins [list $pin_name] \
        -location [list [um $x] [expr {[um $y] - 2.0}]] -buffer_name clkdelay_pipe${pipe}_$step -net_name clknet_pipe${pipe}_$step
      estimate_parasitics -placement
    }
    puts [format "cts: %s inside at %.1f ps against a mean of %.1f ps, %d delay cells" $pin_name $inside $target $step]
  }
}

# Gated leaves beside their registers
# The tree builder leaves the leaf drivers behind a clock gate at the edge of
# the placement region that holds the gate's registers, and legalisation then
# pushes a driver that is no member of the region to the nearest place
# outside it: in release 1.0 the u_ahb leaves stood up to 25 um outside
# their registers' box, at 60.9 ps of slew at SS against the 45 ps aim. Each
# leaf driver behind a clock gate whose registers all lie in one region moves
# to the centre of the registers it drives and joins that region. Leaves of
# ungated branches and of the stations stay where the tree builder put them:
# moving those as well disturbed the repair of the long buses.
set gated_leaves_moved 0
if {[info exists gated_leaves_in_region] && $gated_leaves_in_region} {
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gclk [$gate findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
      continue
    }
    # walk the gate's subtree: buffers and inverters pass the clock on,
    # every other load is a register (or a memory) of the gate
    set nets [list [$gclk getNet]]
    set registers {}
    set leaf_loads [dict create]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[regexp {^(CK)?(BUF|INV)} [[$load getMaster] getName]]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        } else {
          lappend registers $load
          if {$driver ne "" && $driver ne $gate} {
            dict lappend leaf_loads [$driver getName] $iterm
          }
        }
      }
    }
    if {[llength $registers] == 0 || [dict size $leaf_loads] == 0} {
      continue
    }
    set groups {}
    foreach register $registers {
      set group [$register getGroup]
      lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}]
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] != 1 || [lindex $groups 0] eq ""} {
      continue
    }
    set group [$block findGroup [lindex $groups 0]]
    dict for {leaf_name loads} $leaf_loads {
      set leaf [$block findInst $leaf_name]
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set master [$leaf getMaster]
      set x [expr {round($sum_x / [llength $loads] - [$master getWidth] / 2.0)}]
      set y [expr {round($sum_y / [llength $loads] - [$master getHeight] / 2.0)}]
      $leaf setLocation $x $y
      $leaf setPlacementStatus PLACED
      if {[$leaf getGroup] eq "NULL"} {
        $group addInst $leaf
      }
      incr gated_leaves_moved
    }
  }
  puts "cts: $gated_leaves_moved gated leaf drivers moved to their registers' centre, in their registers' region"
}

# Port budgets now count from the mean clock arrival, so the constraints
# are read again with the tree in place.
set clock_tree_built 1
estimate_parasitics -placement
read_constraints
report_clock_skew -digits 1 > $report_dir/4_cts_skew.rpt
puts [format "cts: before repair, SS setup %.1f ps, FF hold %.1f ps" [worst_slack -max -corner ss] [worst_slack -min -corner ff]]

# repair limits, setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin

# SLVT by endpoint, where the grade's settings ask for it
# The swap follows the first setup repair, which leaves the cones it can't
# close with RVT and LVT sized; a second repair takes up what the swap moved.
if {[info exists vt_swap_classes]} {
  source $repo_dir/flow/vt_swap.tcl
  repair_timing -setup -setup_margin $setup_margin
}
repair_hold -hold_margin $hold_margin
if {[info exists vt_swap_classes]} {
  vt_guard 4_cts
}
puts "cts: repair done"

# legalise
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# checkpoint
write_db $build_dir/4_cts.odb
puts "cts: wrote $build_dir/4_cts.odb"

# reports
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/4_cts_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $report_dir/4_cts_hold_$corner.rpt
}
report_clock_skew -digits 1 >> $report_dir/4_cts_skew.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/4_cts_electrical.rpt
write_summary 4_cts $corners {}
if {[info exists vt_swap_classes]} {
  vt_class_report 4_cts
}
