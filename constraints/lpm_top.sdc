# lpm_top constraints

# pick the mode
# LPM_MODE selects func (default) or shift; the sign-off configuration sets it for each mode.
set mode func
if {[info exists ::env(LPM_MODE)]} {
    set mode $::env(LPM_MODE)
}
if {$mode ni {func shift}} {
    error "LPM_MODE is '$mode': use func or shift"
}

# pick the speed grade
# LPM_GRADE selects the grade: unset or empty for the base grade (clk 888.8 ps), 1250 for the 1,250 MHz grade
# (clk 800 ps); the grade's sign-off configuration and build set it. Nothing else in the file depends on it
# unless stated.
set grade base
if {[info exists ::env(LPM_GRADE)] && $::env(LPM_GRADE) ne ""} {
    set grade $::env(LPM_GRADE)
}
if {$grade ni {base 1250}} {
    error "LPM_GRADE is '$grade': leave it unset or use 1250"
}

# load the mean-arrival helper
source /opt/signoff/sdc.tcl

# clk, the core
if {$mode eq "func"} {
    set clk_period [dict get {base 888.8 1250 800.0} $grade]
} else {
    set clk_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# hclk, the AHB fabric
# Setup uncertainty is 3% of the 2500 ps period in func; shift keeps the 35 ps of the scan clock.
if {$mode eq "func"} {
    set hclk_period 2500.0
    set hclk_setup_uncertainty 75
} else {
    set hclk_period 10000.0
    set hclk_setup_uncertainty 35
}
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup $hclk_setup_uncertainty [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# hold scan enable per mode
# scan_en is 0 in func and 1 in shift, so each mode times only its own path through the scan flops and clock gates.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# drive and load the ports
# Neighbouring blocks and the clock sources drive every input from a BUFx4 (drive 4), and each output carries one
# cell input and about 15 um of wire, 4 fF. Timing views are written with LPM_VIEWS set and no driving cells, since
# a driver on a clock port would add its delay to every arc of the view.
if {![info exists ::env(LPM_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# derate the typical-only SRAMs
# The result-table SRAM model has one typical timing view, so its cells carry 10% in place of 5%.
set sram_cells [get_lib_cells */fakeram7_2048x39]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# group the ports by clock
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_scan_inputs [get_ports {scan_in[7]}]
set fabric_scan_outputs [get_ports {scan_out[7]}]
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# requests, west edge
set_input_delay {*}$core -max 450 [get_ports req*]
set_input_delay {*}$core -min 0 [get_ports req*]

# responses, east edge
set_output_delay {*}$core -max 480 [get_ports rsp*]
set_output_delay {*}$core -min 0 [get_ports rsp*]

# AHB-Lite, south edge
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan ports, south edge
# Chains 0 to 6 run on clk and chain 7 on hclk. The tester gets a fifth of each clock's period on either side,
# 2000 ps at the 10 ns shift clock.
set_input_delay {*}$core -max [expr {0.2 * $clk_period}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [expr {0.2 * $clk_period}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max [expr {0.2 * $hclk_period}] $fabric_scan_inputs
set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric -max [expr {0.2 * $hclk_period}] $fabric_scan_outputs
set_output_delay {*}$fabric -min 0 $fabric_scan_outputs

# bound the asynchronous resets
# rst_n and hresetn change at any time and enter only their own three-flop synchronisers, so each wire is bounded
# to one period of its clock and has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $hclk_period -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# bound the clk to hclk crossings
# clk and hclk are asynchronous. Each crossing is a two-flop synchroniser or data that a four-phase handshake holds
# still until the synchronised request is seen, so each is bounded to one clk period, the shorter of the two, and
# has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# bound the hclk to clk crossings
# Same reason and bound as the other direction.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
