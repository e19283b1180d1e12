# Top settings

# design inputs
set design lpm_top
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$build_root/../syn$grade_suffix/lpm_top/synth.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "$repo_dir/constraints/lpm_top.sdc"}]
set partition_dir $build_root/lpm_pipe

# Partition views from its routed layout. The slow view serves the stages
# up to placement; from the clock tree on each corner reads its own view.
set partition_views $partition_dir/views
set macro_lefs [list $platform_dir/lef/fakeram7_2048x39.lef $partition_views/lpm_pipe.lef]
set macro_libs [list $platform_dir/lib/NLDM/fakeram7_2048x39.lib $partition_views/lpm_pipe_ss.lib]
set corner_macro_libs {}
foreach corner {ss tt ff} {
  dict set corner_macro_libs $corner [list $platform_dir/lib/NLDM/fakeram7_2048x39.lib $partition_views/lpm_pipe_$corner.lib]
}

# routing layers: M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer M5
set pin_track_step 2

# Outline: four partitions with 4 um channels over a strip that holds the
# upright result tables. The margins are whole rows and sites.
set partition_master lpm_pipe
set partition_instance u_pipe%d
set partition_channel 4.0
set edge_margin 5.4
set die_margin 1.08
set macro_halo 2.0

# result tables: the low half (index bit 11 at 0) to the west of each pair
set rt_master fakeram7_2048x39
set rt_macros {{^u_rt%d\.u_ram_low\.} {^u_rt%d\.u_ram_high\.}}
set rt_channel 20.0
# The band above the tables carries the request and update buses from the
# west into the partitions' pins; at 8.64 um the router left about 180
# violations at the tables' north-west corners, so the band takes most of
# the strip's spare height and the tables sit near the south edge.
set rt_gap_north 15.12
set rt_gap_south 2.16

# station regions at the seams, just under the partitions
set station_width 24.0
set station_height 30.0

# Update engine, AHB slave, counters and the AHB reset synchroniser. The
# core reset synchroniser stays free, since it feeds all four partitions.
set south_west_width 96.0
set south_west_pattern {^u_(update|ahb|counters|ahb_reset_sync)\.}

# placement
set place_density 0.50
set scan_band 10.0

# Scan: synchroniser flops stay out of the chains. Chains 0 to 6 start at
# a partition's scan output, chain 7 at its port and holds the hclk flops.
set sync_pattern {(^|\.)u_\w*sync\.}
set top_chains {
  {0 u_pipe0/scan_out[0] scan_out[0] clk 1}
  {1 u_pipe0/scan_out[1] scan_out[1] clk 1}
  {2 u_pipe1/scan_out[0] scan_out[2] clk 1}
  {3 u_pipe1/scan_out[1] scan_out[3] clk 1}
  {4 u_pipe2/scan_out[0] scan_out[4] clk 1}
  {5 u_pipe2/scan_out[1] scan_out[5] clk 1}
  {6 u_pipe3/scan_out[1] scan_out[6] clk 2}
  {7 scan_in[7] scan_out[7] hclk 0}
}

# longest chain of the placed partition
proc partition_chain_length {} {
  set channel [open $::partition_dir/scan_chains.tsv r]
  set longest 0
  gets $channel
  while {[gets $channel line] >= 0} {
    set longest [expr {max($longest, [lindex [split $line "\t"] 3])}]
  }
  close $channel
  return $longest
}

# Clock tree: slew aimed at SS below the 60 ps limit that holds at TT, and
# skew bounded so that the port registers stay near the mean arrival.
# Clock wires are estimated on M5, where the tree is routed.
set clock_rc_layer M5
set cts_max_slew 45
set cts_max_skew 30
# Leaf drivers behind a clock gate whose registers share one placement region
# move to their registers' centre, inside that region (flow/4_cts.tcl): the
# u_ahb leaves otherwise stood at the region's edge at up to 60.9 ps at SS.
set gated_leaves_in_region 1

# buffer for input ports that meet logic
set port_buffer_cell BUFx2_ASAP7_75t_R

# Hold: 7 ps kept in hand at SS and FF. The repair sessions time SS and FF
# together, where the port budgets' reference register is the one nearest
# the mean at both corners; sign-off, one corner a session, read the
# response outputs up to 4 ps under the flow's figure at FF.
set hold_margin 7
set setup_margin 5

# Global route: overflow and setup at which detailed routing starts, and
# no capacity kept back, as in the partition.
set route_max_overflow 0
set route_min_setup -15
set route_adjustment 0.0

# Partitions' clock pins: delay cells until their inside registers are
# within this much of the mean arrival of the top's registers.
set partition_clock_delay_cell BUFx4_ASAP7_75t_R
set partition_clock_tolerance 10
