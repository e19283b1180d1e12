# Timing corners

# Stages from the clock tree on time SS (0.63 V, 100 C) for setup and FF
# (0.77 V, 0 C) for hold, both with the SDC's derates. The views take one
# corner a session, TT among them.
proc corner_libs {corner} {
  set corner_tag [dict get {ss SS tt TT ff FF} $corner]
  set libs {}
  foreach vt {RVT LVT SLVT} {
    lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner_tag}_nldm_211120.lib.gz
    lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz
    lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner_tag}_nldm_211120.lib.gz
    lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz
    lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
  }
  return $libs
}

# Macro views of one corner. A level that holds hardened blocks names a
# view for each corner in corner_macro_libs; the memories have one typical
# view, which every corner reads and the SDC derates by 10 %.
proc corner_macro_libs {corner} {
  if {[info exists ::corner_macro_libs]} {
    return [dict get $::corner_macro_libs $corner]
  }
  return $::macro_libs
}

# read the cell and macro views of the given corners
proc read_corner_libs {corners} {
  suppress_message STA 1212
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [concat [corner_libs $corner] [corner_macro_libs $corner]] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [concat [corner_libs $corners] [corner_macro_libs $corners]] {
      read_liberty $lib
    }
  }
}

# read a stage with its corners and constraints
# Behind the clock tree the SDC measures the port budgets from the mean
# clock arrival, so it is read with clock_tree_built set. scan_en is left
# free, so that one session times the functional and the shift paths
# (flops behind clock gates included) and hold repair covers both.
# The port budgets' reference register is picked from the clock arrivals
# as the constraints are read, so they are read once more after the wire
# estimate: read before it, the pick came from arrivals without wires,
# 9 ps early at the top at FF. Stages that extract read them again after
# extraction (reread_constraints).
proc read_stage {name corners {tree_built 1}} {
  set ::clock_tree_built $tree_built
  read_corner_libs $corners
  read_db $::build_dir/$name.odb
  router_settings
  read_constraints
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_rc_layer
  set_extraction_rules_file $::platform_dir/rcx_patterns.rules
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  estimate_parasitics -placement
  read_constraints
}

# read the constraints again on the wires in place, so that the reference
# register is the one nearest the mean arrival on those wires
proc reread_constraints {} {
  read_constraints
}

# Hold repair may take the kit's delay cells (HB1xp67 to HB4xp67), which
# the bar on sub-x1 cells keeps from every other repair: one delay cell
# gives the tens of ps that a request input needs at FF, where a chain of
# five to nine BUFx2 stood before.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc repair_hold {args} {
  unset_dont_use [get_lib_cells $::hold_cells]
  repair_timing -hold {*}$args
  set_dont_use [get_lib_cells $::hold_cells]
}

# read the SDC, free scan_en and bound the clock slew
# The slew bound holds every pin of the tree, not only the register clock
# pins that the tree builder aims at: long trunks behind the clock gates
# otherwise reached 69 ps at TT.
proc read_constraints {} {
  read_sdc $::sdc_file
  unset_case_analysis [get_ports scan_en]
  set_max_transition $::cts_max_slew -clock_path [all_clocks]
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# count cells, area and SLVT share, taps and fill left out
proc cell_counts {} {
  set count 0
  set area 0.0
  set slvt 0
  set lvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "BLOCK" || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    incr count
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match *_SL $name]} {
      incr slvt
    } elseif {[string match *_L $name]} {
      incr lvt
    }
  }
  return [list $count $area $slvt $lvt]
}

# worst slacks at each corner, in ps
proc corner_slacks {corners} {
  set figures {}
  foreach corner $corners {
    if {[llength $corners] > 1} {
      dict set figures $corner wns [worst_slack -max -corner $corner]
      dict set figures $corner tns [total_negative_slack -max -corner $corner]
      dict set figures $corner hold [worst_slack -min -corner $corner]
    } else {
      dict set figures $corner wns [worst_slack -max]
      dict set figures $corner tns [total_negative_slack -max]
      dict set figures $corner hold [worst_slack -min]
    }
  }
  return $figures
}

# write a stage's summary line and print it
proc write_summary {stage corners extra} {
  lassign [cell_counts] count area slvt lvt
  set figures [corner_slacks $corners]
  set channel [open $::report_dir/${stage}_summary.tsv w]
  set header "stage\tcorner\twns_ps\ttns_ps\thold_ps\tcells\tcell_area_um2\tslvt_cells\tlvt_cells"
  foreach {key value} $extra {
    append header "\t$key"
  }
  puts $channel $header
  foreach corner $corners {
    set line [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%d\t%.1f\t%d\t%d" $stage $corner \
      [dict get $figures $corner wns] [dict get $figures $corner tns] [dict get $figures $corner hold] $count $area $slvt $lvt]
    foreach {key value} $extra {
      append line "\t$value"
    }
    puts $channel $line
    puts [format "%s: %s worst setup %.1f ps, total %.1f ps, worst hold %.1f ps" $stage $corner \
      [dict get $figures $corner wns] [dict get $figures $corner tns] [dict get $figures $corner hold]]
  }
  close $channel
  puts [format "%s: %d cells, %.1f um2, SLVT %d (%.1f %%), LVT %d" $stage $count $area $slvt [expr {100.0 * $slvt / $count}] $lvt]
}
