# Partition settings

# design inputs
set design lpm_pipe
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$build_root/../syn$grade_suffix/lpm_pipe/synth.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "$repo_dir/constraints/lpm_pipe.sdc"}]
set macro_lefs [list $platform_dir/lef/fakeram7_64x256.lef $platform_dir/lef/fakeram_256x128.lef]
set macro_libs [list $platform_dir/lib/NLDM/fakeram7_64x256.lib $platform_dir/lib/NLDM/fakeram_256x128.lib]

# routing layers
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5
set supply_pin_layer M6

# Outline: standard cells (scan flops counted) and macros fill 56 % of the
# core. The L3 row of four facing pairs sets the core width, the area sets
# its height.
set target_utilisation 0.56
set l3_channel 29.5
set min_band 10.0
set die_margin 1.08

# macro queries: master, and a pattern on the instance name
set l12_master fakeram7_64x256
set l3_master fakeram_256x128
# L1 and L2 macros west to east: the low half (node bits 255 to 0), then
# the high half
set l1_macros {{^u_l1_low\.} {^u_l1_high\.}}
set l2_macros {{^u_l2_low\.} {^u_l2_high\.}}
set l12_channel 20.0
set macro_halo 2.0

# Pins: every second track, so that each pin can be reached from both sides.
set pin_track_step 2

# scan
set scan_chains 2
set sync_pattern {^$}

# L3 quarter and bank from the instance name (g_l3[q].u_bank<b>, with
# the brackets escaped in the database)
set l3_quarter_pattern {^g_l3\W+(\d)\W}
set l3_bank_pattern {\.u_bank(\d)\.}


# placement: cells take about a fifth of the room left by the macros
set place_density 0.50
set scan_band 10.0

# buffer for input ports that meet logic
set port_buffer_cell BUFx2_ASAP7_75t_R

# Clock tree: slew aimed at SS below the 60 ps limit that holds at TT, and
# skew bounded so that the port registers stay near the mean arrival.
# Clock wires are estimated on M5, where the tree is routed.
set clock_rc_layer M5
set cts_max_slew 45
set cts_max_skew 30

# Hold: 7 ps kept inside the partition. Flat timing at the top reads hold
# 4 to 6 ps worse than the partition alone; 10 ps left the update inputs no
# setup, since their hold padding and the top's long update wires share one
# period.
set hold_margin 7
set setup_margin 5

# Global route: overflow and setup at which detailed routing starts.
set route_max_overflow 0
set route_min_setup -15
# Global route keeps no capacity back. With 0.15 to 0.25 kept back, as the
# kit's own flow does, 4 to 18 edges above the pin field stayed over the
# reduced capacity; with none the route has no overflow and the detailed
# route is clean.
set route_adjustment 0.0
