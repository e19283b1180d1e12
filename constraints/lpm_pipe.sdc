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

# clk
if {$mode eq "func"} {
    set clk_period [dict get {base 888.8 1250 800.0} $grade]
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

# port budgets
# Every input is captured by a flop near its pin and every output leaves a flop, and the top does the same on its
# side. Each group has three figures in ps, counted from the mean clock arrival: the outside delay for setup (-max)
# in func and in shift, and the earliest outside delay for hold (-min). One set serves all four placements.
# Half the period less half the setup uncertainty, 888.8 / 2 - 35 / 2 = 426.9 ps, was the first split. The top's
# side of most groups runs far along its strip and took more: flat timing measured the outside delay at SS over
# seven layouts of the top, and each figure below is the largest of those plus 30 to 60 ps, while the partition
# keeps more than its side took (inside delay at SS in brackets):
# lookup 403 to 474 ps (152), update 562 to 658 (128 to 190), reset 361 to 476 (222), scan_in 512 to 577 (179),
# index 182 to 226 (under 130), error flags 626 to 647 (103), scan_out 462 to 545 (158).
# The top's flow times these paths against the partition's timing view, not against these figures, so flat timing
# holds the top to them. In shift the scan ports meet the tester's 2000 ps at the top, so they get half the 10 ns
# scan period. Hold: the specification's limits let no input count on the top for hold (-min at most 0), so every
# input keeps 0 ps and the partition pads its input paths for the whole hold. The update figure is then bound from
# both sides: the partition's update registers need about 120 ps at SS of hold padding on their inputs, so 660 ps
# leaves the partition about 13 ps of setup, and the top's side measured up to 658 ps. The index outputs and the
# error flags, which the top takes to its result tables and counters close by, leave the top up to 3 ps short on
# hold: the partition holds them 10 ps after the mean arrival, which its output flops' clock-to-output covers.
# Scan chain 6 runs from scan_out[0] of u_pipe3 straight back into its scan_in[1], a bare wire at the top: the
# scan inputs keep 0 ps, and the scan outputs, which leave a flop, are held 20 ps by the partition.
set port_budgets_base {
    lookup   {540.0 540.0 0.0}
    update   {660.0 660.0 0.0}
    reset    {540.0 540.0 0.0}
    scan_en  {426.9 426.9 0.0}
    scan_in  {620.0 4982.5 0.0}
    index    {426.9 426.9 -10.0}
    flags    {700.0 700.0 -10.0}
    scan_out {600.0 4982.5 -20.0}
}
# The 1,250 MHz grade (clk 800 ps), one split of the 765 ps that the setup uncertainty leaves. The inside delay at SS
# comes from the grade's own final partition layout (run A3 of the partition's 1,250 MHz run record, section Port
# budgets): the period less the uncertainty, the budget and the group's worst slack, in a session of one corner as
# sign-off reads it. The top's side comes from flat timing of the release layouts at 800 ps. Where both fit, the spare
# time is split evenly; inside and top's side in ps: lookup 204 and 430, reset 245 and 404, scan_in 180 and 549,
# scan_out 159 and 409. Where they don't, the partition keeps its inside delay and 20 ps and the top's side must come
# down: update (inside 204, top 610 without the update stations of the speed-grade plan) and flags (inside 111, top 679;
# the plan allows at most 650 ps). flags takes 10 ps less than that rule gives: in the router's sessions the
# mean-arrival procedure takes its reduced form, picks another reference register and reads these outputs up to 30 ps
# later, and the flow's repair worked on them at every stage. index (inside 149, top 165) and scan_en, which case
# analysis holds in both sign-off modes, keep half the period less half the uncertainty. Shift and hold figures are the
# base grade's.
set port_budgets_1250 {
    lookup   {495.0 495.0 0.0}
    update   {540.0 540.0 0.0}
    reset    {460.0 460.0 0.0}
    scan_en  {382.5 382.5 0.0}
    scan_in  {565.0 4982.5 0.0}
    index    {382.5 382.5 -10.0}
    flags    {620.0 620.0 -10.0}
    scan_out {505.0 4982.5 -20.0}
}
set port_budgets [set port_budgets_$grade]
set port_groups {
    lookup   in  {lk_valid lk_upd lk_key*}
    update   in  {up_*}
    reset    in  {rst_n}
    scan_en  in  {scan_en}
    scan_in  in  {scan_in*}
    index    out {ix_valid ix_index*}
    flags    out {ix_err* ix_corr*}
    scan_out out {scan_out*}
}
set core [at_mean_arrival clk]
foreach {group direction patterns} $port_groups {
    lassign [dict get $port_budgets $group] func_budget shift_budget hold_budget
    set budget [expr {$mode eq "func" ? $func_budget : $shift_budget}]
    set ports [get_ports $patterns]
    if {$direction eq "in"} {
        set_input_delay {*}$core -max $budget $ports
        set_input_delay {*}$core -min $hold_budget $ports
    } else {
        set_output_delay {*}$core -max $budget $ports
        set_output_delay {*}$core -min $hold_budget $ports
    }
}
