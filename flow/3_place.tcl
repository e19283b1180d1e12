# Placement

source $::env(FLOW_REPO)/flow/setup.tcl
read_checkpoint 2_scan
set block [ord::get_db_block]
set_flow_dont_use

# global placement
global_placement -timing_driven -density $place_density
puts "place: global placement done"

# scan flops of one clock, or all
proc scan_flops {{clock ""}} {
  set flops {}
  if {$clock eq ""} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
  } else {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

# Order flops in bands along y, west to east and back, so that each
# shift wire is short.
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int([um $y] / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# net at a port or an instance pin
proc net_of {name} {
  set block [ord::get_db_block]
  if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin]} {
    set net [[[$block findInst $inst_name] findITerm $pin] getNet]
  } else {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_net"]
      $bterm connect $net
    }
  }
  return $net
}

# Link a chain: the head net feeds the first SI, each QN the next SI, and
# the last QN drives the scan output port. The port's tie cell goes.
proc stitch {head flops tail} {
  set block [ord::get_db_block]
  set net [net_of $head]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $net
    }
  }
  set port [$block findBTerm $tail]
  set old [$port getNet]
  $port connect $net
  if {$old ne "NULL"} {
    remove_tie_driver $old
  }
}

# Count the inputs and ports that a net still feeds.
proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Remove the tie cell that held a scan output low, with the port buffer
# that the floorplan put between them, so the chain's last flop is the
# port's only driver.
proc remove_tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master] && [sink_count $net] == 0} {
      odb::dbInst_destroy $driver
    } elseif {[string match BUF* $master]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      if {$input ne "NULL" && [sink_count $input] == 0} {
        remove_tie_driver $input
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# scan chains, stitched by location
set chain_file [open $build_dir/scan_chains.tsv w]
puts $chain_file "chain\thead\ttail\tflops\tfirst\tlast"
proc record_chain {channel chain head tail flops} {
  puts $channel "$chain\t$head\t$tail\t[llength $flops]\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]"
  puts "place: chain $chain has [llength $flops] flops from $head to $tail"
}

if {$design eq "lpm_pipe"} {

  # two chains, the west and the east half of the flops
  set keyed {}
  foreach inst [scan_flops] {
    lappend keyed [list [lindex [$inst getLocation] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  set west [serpentine [lrange $sorted 0 [expr {$half - 1}]] $scan_band]
  set east [serpentine [lrange $sorted $half end] $scan_band]
  stitch {scan_in[0]} $west {scan_out[0]}
  stitch {scan_in[1]} $east {scan_out[1]}
  record_chain $chain_file 0 {scan_in[0]} {scan_out[0]} $west
  record_chain $chain_file 1 {scan_in[1]} {scan_out[1]} $east

} else {

  # Top: chains 0 to 6 each end in a segment of clk flops, chain 7 holds
  # the hclk flops. Segments are cut west to east so that each lies under
  # the partition whose chains it follows, and sized to even out the
  # chains with the partitions' own lengths.
  set partition_length [partition_chain_length]
  set clk_flops [scan_flops clk]
  set hclk_flops [scan_flops hclk]
  set unclocked [expr {[llength [scan_flops]] - [llength $clk_flops] - [llength $hclk_flops]}]
  if {$unclocked != 0} {
    puts "place: FAIL $unclocked scan flops on neither clk nor hclk"
    exit 1
  }
  set total [expr {[llength $clk_flops] + 8 * $partition_length}]
  set target [expr {$total / 7.0}]
  set shares {}
  set share_sum 0.0
  foreach chain $top_chains {
    lassign $chain number head tail clock partitions
    if {$clock ne "clk"} {
      continue
    }
    set share [expr {max($target - $partitions * $partition_length, 0.01 * [llength $clk_flops])}]
    lappend shares $share
    set share_sum [expr {$share_sum + $share}]
  }
  set keyed {}
  foreach inst $clk_flops {
    lappend keyed [list [lindex [$inst getLocation] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set start 0
  set index 0
  foreach chain $top_chains {
    lassign $chain number head tail clock partitions
    if {$clock eq "clk"} {
      set count [expr {round([lindex $shares $index] / $share_sum * [llength $sorted])}]
      if {$index == [llength $shares] - 1} {
        set count [expr {[llength $sorted] - $start}]
      }
      set segment [serpentine [lrange $sorted $start [expr {$start + $count - 1}]] $scan_band]
      incr start $count
      incr index
    } else {
      set segment [serpentine $hclk_flops $scan_band]
    }
    stitch $head $segment $tail
    record_chain $chain_file $number $head $tail $segment
  }
}
close $chain_file

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
puts "place: repair done"

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
puts "place: detailed placement done"

# checkpoint
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
puts "place: wrote $build_dir/3_place.odb"

# timing at SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/3_place_electrical.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]

# area and cells
set cell_count 0
set cell_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

# Quick global route: overflow at the macro channels, no checkpoint.
tee -quiet -file $report_dir/3_place_groute.rpt {global_route -verbose -allow_congestion}
set overflow unknown
regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)} [read [open $report_dir/3_place_groute.rpt]] -> horizontal vertical overflow

# summary
set summary [open $report_dir/3_place_summary.tsv w]
puts $summary "stage\twns_ps\ttns_ps\thold_ps\tcells\tcell_area_um2\tslvt_cells\toverflow"
puts $summary [format "3_place\t%.1f\t%.1f\t%.1f\t%d\t%.1f\t%d\t%s" $wns $tns $hold $cell_count $cell_area $slvt $overflow]
close $summary
puts [format "place: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps (ideal clocks)" $wns $tns $hold]
puts [format "place: %d cells, %.1f um2, %d SLVT, global-route overflow %s" $cell_count $cell_area $slvt $overflow]
