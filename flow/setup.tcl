# Flow setup

# Every stage sources this file first. The make file passes the level, the
# folders and the thread count through the environment.
set level $::env(FLOW_LEVEL)
set repo_dir $::env(FLOW_REPO)
set build_root $::env(FLOW_BUILD)
set build_dir $build_root/$level
set report_dir $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $report_dir

# threads
set_thread_count $::env(FLOW_THREADS)
puts "flow: $level, [thread_count] threads"

# kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Slow corner only: every stage times at SS, 0.63 V, 100 C. The cell
# libraries come first so that the session's units are ps and fF.
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Taps: the kit's well rule allows 30 um from a tap along each row.
set tap_distance 25

# bus plan
set bus_plan $repo_dir/plan/bus_plan.tsv

# level settings
# The 1,250 MHz grade's file (LPM_GRADE=1250) goes on top of the base one.
source $repo_dir/flow/$level.cfg.tcl
if {[info exists ::env(LPM_GRADE)] && $::env(LPM_GRADE) eq "1250" && [file exists $repo_dir/flow/${level}_1250.cfg.tcl]} {
  source $repo_dir/flow/${level}_1250.cfg.tcl
}

# read libraries
proc read_slow_libs {} {
  suppress_message STA 1212
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

# source the router's own settings
# The make file may name a file of settings that only this router takes.
# Each stage sources it once the design is loaded.
proc router_settings {} {
  if {[info exists ::env(FLOW_ROUTER_SETTINGS)] && $::env(FLOW_ROUTER_SETTINGS) ne ""} {
    source $::env(FLOW_ROUTER_SETTINGS)
  }
}

# read the stage before
proc read_checkpoint {name} {
  read_slow_libs
  read_db $::build_dir/$name.odb
  router_settings
  read_sdc $::sdc_file
  set_slow_derates
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# 5 % OCV; the memories have a typical view only, so their delays get 10 %
proc set_slow_derates {} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set memories [get_lib_cells -quiet */fakeram*]
  if {[llength $memories] > 0} {
    set_timing_derate -late 1.10 -cell_delay $memories
    set_timing_derate -early 0.90 -cell_delay $memories
  }
}

# Cells that repair may add: no sub-x1 drives, no scan flops or gates, and
# no SLVT, so that the share of SLVT stays where synthesis put it.
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_SL}
}

# microns to database units
proc dbu {um} {
  return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}
proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Read the bus plan into a list of dictionaries, one per row. Lines that
# begin with a hash are comments; the first other line names the columns.
proc read_bus_plan {path} {
  set rows {}
  set header {}
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    if {$header eq ""} {
      set header $fields
      continue
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $channel
  return $rows
}

# Expand a comma list of port names and buses (name[high:low]) into bits,
# in the order written.
proc expand_pins {list} {
  set bits {}
  foreach item [split $list ","] {
    if {[regexp {^(\S+)\[(\d+):(\d+)\]$} $item -> name high low]} {
      for {set i $low} {$i <= $high} {incr i} {
        lappend bits "$name\[$i\]"
      }
    } elseif {$item ne "-" && $item ne ""} {
      lappend bits $item
    }
  }
  return $bits
}
