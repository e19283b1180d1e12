# lpm_pipe constraints

# pick the mode
# LPM_MODE selects func (default) or shift; the sign-off configuration sets it for each mode.
set mode func
if {[info exists ::env(LPM_MODE)]} {
    set mode $::env(LPM_MODE)
}
if {$mode ni {func shift}} {
    error "LPM_MODE is '$mode': use func or shift"
}

# load the mean-arrival helper
source /opt/signoff/sdc.tcl

# clk
if {$mode eq "func"} {
    set clk_period 888.8
} else {
    set clk_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# hold scan enable per mode
# scan_en is 0 in func and 1 in shift, so each mode times only its own path through the scan flops and clock gates.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# drive and load the ports
# The top drives every input, the clock too, through a BUFx4 (drive 4) after at most one station hop, and every
# output reaches the top's result-table address registers about 30 um away: 6 fF is that wire and two cell pins.
# Timing views are written with LPM_VIEWS set and no driving cells, since a driver on the clock port would add its
# delay to every arc of the view.
if {![info exists ::env(LPM_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 6 [all_outputs]

# derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# derate the typical-only SRAMs
# The SRAM models have one typical timing view, so their cells carry 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# port budget
# Every input is captured by a flop next to its pin and every output leaves a flop, and the top does the same on
# its side, so each side of a port gets half the clk period less half the setup uncertainty:
# 888.8 / 2 - 35 / 2 = 426.9 ps for the outside, counted from the mean clock arrival. One set serves all four
# placements and both modes.
set port_budget 426.9
set data_inputs [all_inputs -no_clocks]
set core [at_mean_arrival clk]
set_input_delay {*}$core -max $port_budget $data_inputs
set_input_delay {*}$core -min 0 $data_inputs
set_output_delay {*}$core -max $port_budget [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
