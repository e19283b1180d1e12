# Synthesis script

# read the arguments
# gatesyn tools/synth.tcl LEVEL OUT_DIR INCLUDE_DIR [-define NAME].. SOURCES..
# The defines come from the design file; the base grade's files have none.
set level [lindex $argv 0]
set out_dir [lindex $argv 1]
set include_dir [lindex $argv 2]
set sources [lrange $argv 3 end]
set define_options {}
while {[lindex $sources 0] eq "-define"} {
    lappend define_options -define [lindex $sources 1]
    set sources [lrange $sources 2 end]
}
file mkdir $out_dir
puts "synth: $level, [llength $sources] sources, into $out_dir"
if {[llength $define_options] > 0} {
    puts "synth: defines [join [lmap {flag name} $define_options {set name}] {, }]"
}
if {[info exists ::env(LPM_GRADE)] && $::env(LPM_GRADE) ne ""} {
    puts "synth: grade $::env(LPM_GRADE) for the constraints"
}

# use four threads
set_thread_count 4

# read the slow corner, RVT and LVT
# The slow corner (SS, 0.63 V, 100 C) sets the clock. SLVT stays out unless timing asks for it.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# read the SRAM views last
# Their Liberty is in ns and pF; the first library read sets the units, ps and fF.
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_2048x39} {
    read_liberty $lib_dir/$macro.lib
}

# bar cells
# DFFHQx4 has no scan twin, and the flow swaps every flop for a scan flop after the floorplan. Scan flops come
# only from that swap. The small xp and x1p cells are barred as the layout flow bars them. Clock gates are not
# inferred: the lpm_icg wrapper places every one, with its test enable on scan_en.
set_dont_use {*/DFFHQx4_ASAP7_75t_* */SDF* */*x1p*_ASAP7_75t_* */*xp*_ASAP7_75t_*}

# read the RTL
# The partition is hardened apart, so the top keeps it as a black box.
if {$level eq "lpm_top"} {
    read_rtl -top lpm_top -include $include_dir {*}$define_options -blackbox lpm_pipe -language 1364-2005 $sources
} else {
    read_rtl -top $level -include $include_dir {*}$define_options -language 1364-2005 $sources
}

# name the resets
# The partition's rst_n comes synchronised from the top; at the top both resets pass their own synchronisers.
if {$level eq "lpm_top"} {
    set_reset_inputs {rst_n hresetn}
} else {
    set_reset_inputs rst_n
}

# keep registers as written
# Every register of the RTL keeps its name and polarity, also constant and equal ones, so that equivalence and
# sign-off pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the functional constraints
set ::env(LPM_MODE) func
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# synthesise
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cells.txt
write_netlist $out_dir/synth.v

# count cells by class
# Macros and the partition's black box are counted apart from standard cells.
array set count {flops 0 clock_gates 0 buffers_inverters 0 ties 0 logic 0 macros 0 RVT 0 LVT 0 SLVT 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -glob -- $master {
        *_ASAP7_75t_R { incr count(RVT) }
        *_ASAP7_75t_L { incr count(LVT) }
        *_ASAP7_75t_SL { incr count(SLVT) }
    }
    switch -glob -- $master {
        DFF* - SDF* - DHL* - DLL* { incr count(flops) }
        ICG* { incr count(clock_gates) }
        BUF* - INV* - HB* - CKINV* { incr count(buffers_inverters) }
        TIE* { incr count(ties) }
        fakeram* - lpm_pipe { incr count(macros) }
        default { incr count(logic) }
    }
}
set standard [expr {$count(flops) + $count(clock_gates) + $count(buffers_inverters) + $count(ties) + $count(logic)}]
set counts [open $out_dir/counts.txt w]
puts $counts "# Cell counts of $level after synthesis, written by tools/synth.tcl"
foreach class {flops clock_gates logic buffers_inverters ties} {
    puts $counts [format "%-18s %7d" $class $count($class)]
}
puts $counts [format "%-18s %7d" standard_cells $standard]
puts $counts [format "%-18s %7d" macros $count(macros)]
foreach vt {RVT LVT SLVT} {
    puts $counts [format "%-18s %7d %5.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / max(1, $standard)}]]
}
close $counts
puts "synth: $level has $standard standard cells and $count(macros) macros"
