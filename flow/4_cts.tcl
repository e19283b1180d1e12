# Clock tree

source $::env(FLOW_REPO)/flow/setup.tcl
source $repo_dir/flow/corners.tcl
set corners {ss ff}
read_stage 3_place $corners 0
set block [ord::get_db_block]
set_flow_dont_use

# Each input that meets logic gets a buffer of its own, since sign-off
# wants every switching input to enter through a buffer or a register.
# Repair must not take these buffers out again.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] eq "clk"} {
    continue
  }
  set meets_logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set meets_logic 1
    }
  }
  if {$meets_logic} {
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
      -buffer_name port_buffer_[$bterm getName] -net_name port_net_[$bterm getName]]
    set_dont_touch $buffer
    incr port_buffers
  }
}
puts "cts: $port_buffers input ports buffered"

# build the tree
# Slew is aimed at SS, where it is largest; the skew bound keeps the port
# registers close to the mean arrival.
clock_tree_synthesis -max_slew $cts_max_slew -max_skew $cts_max_skew
puts "cts: tree built"

# Port budgets now count from the mean clock arrival, so the constraints
# are read again with the tree in place.
set clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/4_cts_skew.rpt
puts [format "cts: before repair, SS setup %.1f ps, FF hold %.1f ps" [worst_slack -max -corner ss] [worst_slack -min -corner ff]]

# repair limits, setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
