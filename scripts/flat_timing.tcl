# Flat timing across both levels

# stop with a reason
proc flat_fail {message} {
  puts "flat: FAIL $message"
  exit 1
}

# settings from make
foreach variable {FLOW_HOME FLAT_MODE FLAT_CORNER FLAT_TOP FLAT_OUT FLAT_PIPE_NETLIST FLAT_PIPE_SPEF FLAT_SDC} {
  if {![info exists ::env($variable)]} {
    flat_fail "$variable is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set flat_top $::env(FLAT_TOP)
set out_dir $::env(FLAT_OUT)
set run ${mode}_$corner
if {$mode ni {func shift}} {
  flat_fail "FLAT_MODE is '$mode': use func or shift"
}
if {$corner ni {ss ff}} {
  flat_fail "FLAT_CORNER is '$corner': use ss or ff"
}
file mkdir $out_dir
if {$flat_top} {
  puts "flat: $run, both levels"
} else {
  puts "flat: $run, partition alone"
}

# input files
# The partition's SPEF is read once for each instance named in FLAT_INSTANCES.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set instances {}
set inputs [list $::env(FLAT_PIPE_NETLIST) $::env(FLAT_PIPE_SPEF) $::env(FLAT_SDC)]
if {$flat_top} {
  foreach variable {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_INSTANCES} {
    if {![info exists ::env($variable)]} {
      flat_fail "$variable is not set"
    }
  }
  set instances $::env(FLAT_INSTANCES)
  lappend inputs $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF)
}
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  lappend inputs $::env(FLAT_EXTRA_SDC)
}
foreach file $inputs {
  if {![file readable $file]} {
    flat_fail "missing input $file"
  }
}

# cell and memory timing of the corner
# The memories have one typical view, read at both corners and derated below.
set memories {fakeram7_64x256 fakeram_256x128 fakeram7_2048x39}
suppress_msg 1212
set corner_tag [dict get {ss SS ff FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner_tag}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach memory $memories {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}
puts "flat: read the $corner_tag cell views and the memories' typical views"

# link the netlists
# The partition's timing view is not read, so each lpm_pipe instance in the top
# links to the partition's own final netlist, and the hierarchy is kept.
read_verilog $::env(FLAT_PIPE_NETLIST)
if {$flat_top} {
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design lpm_top
  set found [lmap cell [get_cells -filter "is_hierarchical == 1" *] {get_full_name $cell}]
  if {[llength $found] == 0} {
    flat_fail "the top holds no partition instance"
  }
  foreach instance $instances {
    if {$instance ni $found} {
      flat_fail "FLAT_INSTANCES names $instance, which the top does not hold"
    }
  }
  foreach instance $found {
    if {$instance ni $instances} {
      puts "flat: no parasitics named for $instance"
    }
  }
} else {
  link_design lpm_pipe
  set found {}
}
puts "flat: linked [llength [get_cells -hierarchical *]] instances"

# read the parasitics
# The flow writes one SPEF for every corner, since the kit has one RC set.
if {$flat_top} {
  read_spef $::env(FLAT_TOP_SPEF)
  puts "flat: read $::env(FLAT_TOP_SPEF)"
  foreach instance $instances {
    read_spef -path $instance $::env(FLAT_PIPE_SPEF)
    puts "flat: read $::env(FLAT_PIPE_SPEF) into $instance"
  }
} else {
  read_spef $::env(FLAT_PIPE_SPEF)
  puts "flat: read $::env(FLAT_PIPE_SPEF)"
}

# hide the partitions and memories from the port reference
# The top's port delays count from the mean clock arrival of the top's own
# registers, as in the top's sign-off, where each partition and memory is a
# macro. The SDC takes that mean over every register that the clock reaches
# when it is read, so the clock is stopped at each partition's clock input and
# at the memories' clock pins until the SDC is read.
set hidden_pins {}
if {$flat_top} {
  foreach instance $found {
    set entry_pins {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk]] {
      if {[string match $instance/* [get_full_name $pin]] && ![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend entry_pins $pin
      }
    }
    if {[llength $entry_pins] == 0} {
      flat_fail "no cell inside $instance takes its clk"
    }
    lappend hidden_pins {*}$entry_pins
  }
  set memory_instances [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
  set memory_clock_pins [get_pins -of_objects $memory_instances -filter "lib_pin_name == clk"]
  lappend hidden_pins {*}$memory_clock_pins
  set_disable_timing $hidden_pins
  puts "flat: clock stopped at [llength $hidden_pins] pins of the partitions and memories while the SDC is read"
}

# open the clock gates while the SDC is read in shift
# The SDC holds scan_en at 1, which closes the rising edge through the clock
# gates (see below). The top's sign-off still counts every register behind a
# gate into the mean, so the gates' SE pins are held at 0 until the SDC is read.
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
if {$mode eq "shift"} {
  set_case_analysis 0 $gate_pins
}

# read the constraints
# The SDC measures port budgets from the mean clock arrival once the tree is
# built, so clock_tree_built is set. LPM_VIEWS, which only the timing views
# use, stays unset. The SDC sets 5 % derates on cells and nets.
set ::clock_tree_built 1
set ::env(LPM_MODE) $mode
if {[info exists ::env(LPM_VIEWS)]} {
  unset ::env(LPM_VIEWS)
}
read_sdc $::env(FLAT_SDC)
puts "flat: read $::env(FLAT_SDC) for $mode"
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  read_sdc $::env(FLAT_EXTRA_SDC)
  puts "flat: read the extra constraints $::env(FLAT_EXTRA_SDC)"
}
set_propagated_clock [all_clocks]

# collect failures, report them at the end
set failures {}

# measure the port reference
# The set is every top register with a rising clock edge, clock gates and
# memories left out. The arrival of a register is midway between its early
# and late arrival.
set reference_lines {}
set reference_sets [dict create]
if {$flat_top} {
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set registers [dict create]
    foreach pin [all_registers -clock $clock_name -clock_pins] {
      set name [get_full_name $pin]
      set cell_type [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match ICG* $cell_type] || $cell_type in $memories} {
        continue
      }
      set inside 0
      foreach instance $found {
        if {[string match $instance/* $name]} {
          set inside 1
        }
      }
      if {$inside} {
        continue
      }
      set early_time [get_property $pin arrival_min_rise]
      set late_time [get_property $pin arrival_max_rise]
      if {![string is double -strict $early_time] || ![string is double -strict $late_time] || abs($late_time) > 1e6 || abs($early_time) > 1e6} {
        continue
      }
      dict set registers $name [expr {($early_time + $late_time) / 2}]
    }
    if {[dict size $registers] == 0} {
      lappend failures "$clock_name reaches no top register, so its port delays have no reference"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
    dict set reference_sets $clock_name [list [dict size $registers] $mean [mean_clock_arrival $clock_name] $registers]
  }
}

# read back the reference registers
# write_sdc gives every port delay with its reference pin. Each top port delay
# must count from a top register of the set above.
set reference_pins [dict create]
if {$flat_top} {
  set sdc_file $out_dir/constraints_$run.sdc
  write_sdc -no_timestamp $sdc_file
  set channel [open $sdc_file]
  set delays 0
  set wrong [dict create]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\]} $line -> direction clock_name]} {
      continue
    }
    incr delays
    if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference]} {
      dict incr wrong [list $clock_name "the ideal $clock_name edge"]
    } elseif {![dict exists $reference_sets $clock_name] || ![dict exists [lindex [dict get $reference_sets $clock_name] 3] $reference]} {
      dict incr wrong [list $clock_name $reference]
    } else {
      dict set reference_pins $clock_name $reference 1
    }
  }
  close $channel
  dict for {key count} $wrong {
    lassign $key clock_name reference
    lappend failures "$count port delays on $clock_name count from $reference, which is not a top register on $clock_name"
  }
  if {$delays == 0} {
    lappend failures "the SDC sets no port delay"
  }
}

# restart the clock at the hidden pins
if {$flat_top} {
  unset_disable_timing $hidden_pins
}
if {$mode eq "shift"} {
  unset_case_analysis $gate_pins
}

# move the shift case onto the scan flops
# With scan_en held at 1 the timer passes no rising edge through a clock
# gate (its SE pin is then constant), and most registers go untimed. In
# shift the case therefore sits on the scan flops' SE pins, and the gates
# keep their enables.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_cells [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  set flop_pins [get_pins -of_objects $scan_cells -filter "lib_pin_name == SE"]
  set_case_analysis 1 $flop_pins
  puts "flat: shift case on [llength $flop_pins] scan flop SE pins"
}

# print the reference
# The arrival of the reference register is read again with the partitions'
# and memories' clock pins in place and the shift case on the scan flops.
dict for {clock_name set} $reference_sets {
  lassign $set count mean helper_mean
  foreach reference [dict keys [expr {[dict exists $reference_pins $clock_name] ? [dict get $reference_pins $clock_name] : {}}]] {
    set pin [get_pins $reference]
    set early_time [get_property $pin arrival_min_rise]
    set late_time [get_property $pin arrival_max_rise]
    if {![string is double -strict $early_time] || ![string is double -strict $late_time] || abs($late_time) > 1e6 || abs($early_time) > 1e6} {
      lappend failures "the $clock_name reference register $reference gets no rising clock edge"
      continue
    }
    set line [format "%-6s %-3s %-5s %9d %8.1f %8.1f %8.1f %8.1f %s" $mode $corner $clock_name $count $mean $helper_mean $early_time $late_time $reference]
    lappend reference_lines $line
    puts [format "flat: %s port delays count from %s, clock early %.1f ps, late %.1f ps; mean of %d top registers %.1f ps (SDC helper %.1f ps)" \
      $clock_name $reference $early_time $late_time $count $mean $helper_mean]
  }
}

# derate every memory by 10 %
# The top's SDC derates only its own memory, and the partition's two have
# the same typical-only view.
set memory_cells [get_lib_cells [lmap memory $memories {string cat */ $memory}]]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# run a report into a file and return its text
# The report goes through a file so that an error in it stops the script.
proc report_text {command} {
  set file $::out_dir/report_$::run.tmp
  {*}$command > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  return $text
}

# check the annotation in each scope
# A driver whose net has no load is left out: the router draws no wire for it.
# A driver that cannot be found by its reported name counts as unannotated.
set scopes [concat [list ""] $found]
set annotation [report_text {report_parasitic_annotation -report_unannotated}]
set channel [open $out_dir/unannotated_$run.txt w]
puts -nonewline $channel $annotation
close $channel
set missing [dict create]
foreach scope $scopes {
  dict set missing $scope 0
}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line]} {
    set section $line
    continue
  }
  # drivers are indented by one space, their unannotated loads by two
  if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set net ""
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    continue
  }
  set scope ""
  foreach instance $found {
    if {[string match $instance/* $name]} {
      set scope $instance
    }
  }
  dict incr missing $scope
}
set annotation_lines {}
foreach scope $scopes {
  if {$scope eq ""} {
    set nets [llength [get_nets *]]
    set label [expr {$flat_top ? "lpm_top" : "lpm_pipe"}]
  } else {
    set nets [llength [get_nets $scope/*]]
    set label $scope
  }
  set misses [dict get $missing $scope]
  set percent [expr {$nets > 0 ? 100.0 * ($nets - $misses) / $nets : 0.0}]
  lappend annotation_lines [format "%-6s %-3s %-8s %7d nets %6d unannotated %6.2f %%" $mode $corner $label $nets $misses $percent]
  puts [format "flat: %s annotated %.2f %% of %d nets" $label $percent $nets]
  if {$percent < 99.0} {
    lappend failures "parasitics cover $label at [format %.2f $percent] %, under 99 %"
  }
}

# sort the registers by level
# Clock gates count as registers, since their enables are checked against
# the clock. Memories form classes of their own: their one typical view makes
# every path that starts or ends at a memory an estimate.
set memory_names [dict create]
set top_memories {}
set pipe_memories {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
  set name [get_full_name $cell]
  dict set memory_names $name 1
  set inside 0
  foreach instance $found {
    if {[string match $instance/* $name]} {
      set inside 1
    }
  }
  if {$inside || !$flat_top} {
    lappend pipe_memories $cell
  } else {
    lappend top_memories $cell
  }
}
set top_registers {}
set pipe_registers {}
foreach cell [concat [all_registers] [get_cells -hierarchical -filter "ref_name =~ ICG*" *]] {
  set name [get_full_name $cell]
  if {[dict exists $memory_names $name]} {
    continue
  }
  set inside 0
  foreach instance $found {
    if {[string match $instance/* $name]} {
      set inside 1
    }
  }
  if {$inside || !$flat_top} {
    lappend pipe_registers $cell
  } else {
    lappend top_registers $cell
  }
}
puts "flat: [llength $top_registers] top registers, [llength $pipe_registers] partition registers, [llength $top_memories] top memories, [llength $pipe_memories] partition memories"
if {[llength $pipe_memories] == 0 || ($flat_top && [llength $top_memories] == 0)} {
  flat_fail "a level holds no memory, so the memory classes would be empty"
}

# path classes
# Each is {name description filter...}. A class with several filters takes
# the worst of them.
set memories_all [concat $top_memories $pipe_memories]
if {$flat_top} {
  set classes [list \
    [list top "top register to top register" [list -from $top_registers -to $top_registers]] \
    [list into "top register to partition register" [list -from $top_registers -to $pipe_registers]] \
    [list out_of "partition register to top register" [list -from $pipe_registers -to $top_registers]] \
    [list inside "partition register to partition register" [list -from $pipe_registers -to $pipe_registers]] \
    [list mem_pipe "to or from a partition memory" [list -from $pipe_memories] [list -to $pipe_memories]] \
    [list mem_top "to or from a top memory" [list -from $top_memories] [list -to $top_memories]] \
    [list ports "top ports" [list -from [all_inputs]] [list -to [all_outputs]]]]
} else {
  set classes [list \
    [list inside "partition register to partition register" [list -from $pipe_registers -to $pipe_registers]] \
    [list mem_pipe "to or from a partition memory" [list -from $pipe_memories] [list -to $pipe_memories]] \
    [list ports "partition ports" [list -from [all_inputs]] [list -to [all_outputs]]]]
}

# worst slack of one report, or "none"
proc worst_slack {text} {
  set worst none
  foreach {whole slack} [regexp -all -inline {(-?[0-9]+\.[0-9]+)\s+slack \((?:MET|VIOLATED)} $text] {
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# worst path of one report: {slack startpoint endpoint}, or {none - -}
proc worst_path {text} {
  set worst [list none - -]
  foreach block [lrange [regexp -all -inline -indices {Startpoint: } $text] 0 end] {
    set from [lindex $block 0]
    set rest [string range $text $from end]
    set next [string first "Startpoint: " $rest 1]
    if {$next > 0} {
      set rest [string range $rest 0 [expr {$next - 1}]]
    }
    if {![regexp {Startpoint: (\S+)} $rest -> start] || ![regexp {Endpoint: (\S+)} $rest -> end]} {
      continue
    }
    set slack [worst_slack $rest]
    if {$slack ne "none" && ([lindex $worst 0] eq "none" || $slack < [lindex $worst 0])} {
      set worst [list $slack $start $end]
    }
  }
  return $worst
}

# a path is an estimate when it starts or ends at a memory
proc path_basis {start end} {
  foreach name [list $start $end] {
    if {[dict exists $::memory_names $name]} {
      return estimate
    }
  }
  return extracted
}

# time each class
# Clock paths are expanded, so a port path shows the register that the SDC
# took as the mean clock arrival.
set paths_file [open $out_dir/paths_$run.txt w]
puts $paths_file "Worst paths by class, $run"
puts $paths_file "A path that starts or ends at a memory rests on the memory's typical-only view with a 10 % derate: an estimate."
set summary_lines {}
set worst_lines {}
set class_worst {max none min none}
foreach class $classes {
  set filters [lassign $class name description]
  set row [list $name]
  foreach side {max min} {
    set worst [list none - -]
    set side_name [dict get {max setup min hold} $side]
    foreach filter $filters {
      set text [report_text [list report_checks -path_delay $side {*}$filter -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1]]
      set path [worst_path $text]
      set basis [expr {[lindex $path 0] eq "none" ? "-" : [path_basis {*}[lrange $path 1 2]]}]
      puts $paths_file "\n==== $name ($description), $side_name, $basis\n$text"
      if {[lindex $path 0] ne "none" && ([lindex $worst 0] eq "none" || [lindex $path 0] < [lindex $worst 0])} {
        set worst $path
      }
    }
    lassign $worst slack start end
    lappend row $slack
    if {$slack eq "none"} {
      lappend failures "$name has no $side_name path"
      lappend worst_lines [format "%-6s %-3s %-8s %-5s %9s %-9s - -" $mode $corner $name $side_name none -]
    } else {
      if {$slack < 0} {
        lappend failures "$name $side_name slack $slack ps"
      }
      lappend worst_lines [format "%-6s %-3s %-8s %-5s %9s %-9s %s %s" $mode $corner $name $side_name $slack [path_basis $start $end] $start $end]
    }
    if {$slack ne "none" && ([dict get $class_worst $side] eq "none" || $slack < [dict get $class_worst $side])} {
      dict set class_worst $side $slack
    }
  }
  lassign $row name setup hold
  lappend summary_lines [format "%-6s %-3s %-8s %9s %9s" $mode $corner $name $setup $hold]
  puts [format "flat: %-8s setup %9s ps, hold %9s ps (%s)" $name $setup $hold $description]
}

# worst slack of each bus hop
# The hops come from the bus route plan: from and to are regular
# expressions on INSTANCE/PIN (PORT/NAME for a port), as the bus route check
# reads them. A hop is timed through its driver pins to its load pins; each
# hop must have a setup and a hold path.
set hop_lines {}
if {$flat_top} {
  if {![info exists ::env(FLAT_BUS_ROUTES)] || ![file readable $::env(FLAT_BUS_ROUTES)]} {
    flat_fail "FLAT_BUS_ROUTES does not name a readable bus route plan"
  }
  set pin_objects [dict create]
  foreach pin [get_pins */*] {
    dict set pin_objects [get_full_name $pin] $pin
  }
  foreach port [get_ports *] {
    dict set pin_objects PORT/[get_full_name $port] $port
  }
  set pin_names [dict keys $pin_objects]
  set header {}
  set channel [open $::env(FLAT_BUS_ROUTES)]
  while {[gets $channel line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    if {$header eq ""} {
      set header $fields
      continue
    }
    set hop [dict create]
    foreach key $header value $fields {
      dict set hop $key $value
    }
    set label "[dict get $hop bus] [dict get $hop hop]"

    # driver and load objects
    # A port starts or ends a path; a driver's output pin and a partition
    # pin are passed through; a load register's pin ends the path.
    set objects [dict create from_ports {} from_pins {} to_ports {} to_pins {} to_through {}]
    foreach side {from to} {
      foreach name [lsearch -all -inline -regexp $pin_names [dict get $hop $side]] {
        set object [dict get $pin_objects $name]
        if {[string match PORT/* $name]} {
          dict lappend objects ${side}_ports $object
        } elseif {$side eq "from"} {
          if {[get_property $object is_hierarchical] || [get_property $object direction] eq "output"} {
            dict lappend objects from_pins $object
          }
        } elseif {[get_property $object is_hierarchical]} {
          dict lappend objects to_through $object
        } else {
          dict lappend objects to_pins $object
        }
      }
    }
    set starts {}
    if {[llength [dict get $objects from_ports]]} {
      lappend starts [list -from [dict get $objects from_ports]]
    }
    if {[llength [dict get $objects from_pins]]} {
      lappend starts [list -through [dict get $objects from_pins]]
    }
    set ends {}
    if {[llength [dict get $objects to_ports]]} {
      lappend ends [list -to [dict get $objects to_ports]]
    }
    if {[llength [dict get $objects to_pins]]} {
      lappend ends [list -to [dict get $objects to_pins]]
    }
    if {[llength [dict get $objects to_through]]} {
      lappend ends [list -through [dict get $objects to_through]]
    }
    set filters {}
    foreach start $starts {
      foreach end $ends {
        lappend filters [concat $start $end]
      }
    }
    set row [list [dict get $hop bus] [dict get $hop hop]]
    foreach side {max min} {
      set worst none
      foreach filter $filters {
        set text [report_text [list report_checks -path_delay $side {*}$filter -group_path_count 1 -digits 1]]
        set slack [worst_slack $text]
        if {$slack ne "none" && ($worst eq "none" || $slack < $worst)} {
          set worst $slack
        }
      }
      lappend row $worst
      if {$worst eq "none"} {
        lappend failures "bus hop $label has no [dict get {max setup min hold} $side] path"
      }
    }
    lappend hop_lines [format "%-6s %-3s %-10s %-15s %9s %9s" $mode $corner {*}$row]
    puts [format "flat: hop %-10s %-15s setup %9s ps, hold %9s ps" {*}$row]
  }
  close $channel
}

# plan classes
# Finer classes from a table (FLAT_PLAN_CLASSES, tab-separated: name, from,
# to, description), one row for each item of the speed-grade plan. From and
# to are lists of glob patterns on the full names of registers, clock gates
# and memories, or port:PATTERN for top ports; * alone is any of them. Each
# class gets its worst setup and hold path. They are reported, not judged:
# the classes above judge every path. A pattern that matches nothing fails
# the run, since the row would then time nothing.
set plan_lines {}
if {[info exists ::env(FLAT_PLAN_CLASSES)] && $::env(FLAT_PLAN_CLASSES) ne ""} {
  if {![file readable $::env(FLAT_PLAN_CLASSES)]} {
    flat_fail "FLAT_PLAN_CLASSES names $::env(FLAT_PLAN_CLASSES), which can't be read"
  }
  set endpoint_cells [concat $top_registers $pipe_registers $top_memories $pipe_memories]
  set endpoint_names {}
  foreach cell $endpoint_cells {
    lappend endpoint_names [get_full_name $cell]
  }
  set plan_file [open $out_dir/plan_paths_$run.txt w]
  puts $plan_file "Worst paths of the plan classes, $run"
  set channel [open $::env(FLAT_PLAN_CLASSES)]
  while {[gets $channel line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line "\t"] name from_text to_text description
    set filter {}
    foreach {side text} [list from $from_text to $to_text] {
      if {$text eq "*"} {
        continue
      }
      set objects {}
      foreach pattern [split $text " "] {
        if {$pattern eq ""} {
          continue
        }
        if {[string match port:* $pattern]} {
          set found_objects [get_ports -quiet [string range $pattern 5 end]]
        } else {
          set found_objects {}
          foreach index [lsearch -all -glob $endpoint_names $pattern] {
            lappend found_objects [lindex $endpoint_cells $index]
          }
        }
        if {[llength $found_objects] == 0} {
          lappend failures "plan class $name: $side pattern $pattern matches nothing"
        }
        lappend objects {*}$found_objects
      }
      lappend filter -$side $objects
    }
    set row [list $name]
    foreach side {max min} {
      set text [report_text [list report_checks -path_delay $side {*}$filter -group_path_count 1 -format full_clock_expanded -digits 1]]
      lassign [worst_path $text] slack start end
      puts $plan_file "\n==== $name ($description), [dict get {max setup min hold} $side]\n$text"
      lappend row $slack $start $end
    }
    lassign $row name setup setup_start setup_end hold hold_start hold_end
    lappend plan_lines [format "%-6s %-3s %-18s %9s %9s %s -> %s" $mode $corner $name $setup $hold $setup_start $setup_end]
    puts [format "flat: plan %-18s setup %9s ps, hold %9s ps (%s)" $name $setup $hold $description]
  }
  close $channel
  close $plan_file
}

# every path in one of the classes
# The worst path of the whole design must be no worse than the worst class,
# or a path escaped the classes.
foreach side {max min} {
  set text [report_text [list report_checks -path_delay $side -group_path_count 1 -digits 1]]
  set worst [worst_slack $text]
  set side_name [dict get {max setup min hold} $side]
  if {$worst ne "none" && ([dict get $class_worst $side] eq "none" || $worst < [dict get $class_worst $side])} {
    puts $paths_file "\n==== unclassified, $side_name\n$text"
    lappend failures "a $side_name path of $worst ps lies in no class"
  }
}
close $paths_file

# clock latency at the register clock pins
# Latency is the propagated arrival of the rising clock edge, early and late
# with the derates. Clock gates and memories are left out, as in the port
# reference: gates sit part way up the tree.
# A register that the rising edge does not reach is not timed at all, which
# fails the run.
# vs_top is a level's mean late latency less the top registers' mean.
set clock_file [open $out_dir/clock_$run.txt w]
puts $clock_file "Clock latency at register clock pins, $run (ps)"
puts $clock_file [format "%-8s %-6s %6s %9s %9s %9s %9s" level clock pins early_min late_mean late_max vs_top]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set early [dict create]
  set late [dict create]
  set unclocked 0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set cell_type [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell_type] || $cell_type in $memories} {
      continue
    }
    set name [get_full_name $pin]
    set level [expr {$flat_top ? "lpm_top" : "lpm_pipe"}]
    foreach instance $found {
      if {[string match $instance/* $name]} {
        set level $instance
      }
    }
    set early_time [get_property $pin arrival_min_rise]
    set late_time [get_property $pin arrival_max_rise]
    if {![string is double -strict $early_time] || ![string is double -strict $late_time] || abs($late_time) > 1e6 || abs($early_time) > 1e6} {
      incr unclocked
      continue
    }
    dict lappend early $level $early_time
    dict lappend late $level $late_time
  }
  if {$unclocked > 0} {
    puts $clock_file "$clock_name: $unclocked register clock pins with no rising arrival"
    lappend failures "$clock_name reaches $unclocked register clock pins with no rising edge, so their paths are not timed"
  }
  set means [dict map {level times} $late {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
  foreach level [lsort [dict keys $late]] {
    set times [dict get $late $level]
    set offset [expr {[dict exists $means lpm_top] ? [format %.1f [expr {[dict get $means $level] - [dict get $means lpm_top]}]] : "-"}]
    set line [format "%-8s %-6s %6d %9.1f %9.1f %9.1f %9s" $level $clock_name [llength $times] \
      [tcl::mathfunc::min {*}[dict get $early $level]] [dict get $means $level] [tcl::mathfunc::max {*}$times] $offset]
    puts $clock_file $line
    puts "flat: latency $line"
  }
}

# clock skew as the timer sees it
set setup_skew [report_text {report_clock_skew -setup -digits 1}]
set hold_skew [report_text {report_clock_skew -hold -digits 1}]
puts $clock_file "\n$setup_skew\n$hold_skew"
close $clock_file

# partition port groups
# One set of port budgets serves all four placements, so each group is timed
# through the pins of the four instances at once, and the worst instance shows
# in the path. The outside delay is the part of the worst path that lies in
# the top, in the terms of the partition's SDC: counted from the mean clock
# arrival (midway between early and late) at that instance's registers, to
# the first cell input inside the partition for an input, and from the last
# cell output inside to the required time for an output. It holds the
# partition's own wire to that pin. The budget holds when the setup figure is
# at most the SDC's -max delay and the hold figure at least its -min delay.
set port_group_lines {}
if {$flat_top} {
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
  set period [get_property [get_clocks clk] period]

  # the partition's budgets, read from the table in its SDC (FLAT_PIPE_SDC):
  # each group's outside delay in ps, for func and for shift
  set budgets {}
  if {![info exists ::env(FLAT_PIPE_SDC)] || ![file readable $::env(FLAT_PIPE_SDC)]} {
    lappend failures "the partition's constraints (FLAT_PIPE_SDC) can't be read, so its port budgets are unknown"
  } else {
    set channel [open $::env(FLAT_PIPE_SDC)]
    set sdc_text [read $channel]
    close $channel
    # the grade's table: port_budgets_base, or port_budgets_1250 with LPM_GRADE=1250, as the SDC picks it
    set grade base
    if {[info exists ::env(LPM_GRADE)] && $::env(LPM_GRADE) ne ""} {
      set grade $::env(LPM_GRADE)
    }
    set pattern [string map [list @GRADE@ $grade] {\nset port_budgets_@GRADE@ \{([^\}]*(?:\{[^\}]*\}[^\}]*)*)\n\}}]
    if {![regexp $pattern $sdc_text -> budget_text]} {
      lappend failures "$::env(FLAT_PIPE_SDC) holds no port_budgets_$grade table"
    } else {
      set budgets $budget_text
    }
  }

  # mean clock arrival of each instance's registers
  set instance_mean [dict create]
  foreach instance $found {
    set times {}
    foreach pin [all_registers -clock clk -clock_pins] {
      set name [get_full_name $pin]
      if {![string match $instance/* $name]} {
        continue
      }
      set cell_type [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match ICG* $cell_type] || $cell_type in $memories} {
        continue
      }
      set early_time [get_property $pin arrival_min_rise]
      set late_time [get_property $pin arrival_max_rise]
      if {[string is double -strict $early_time] && [string is double -strict $late_time] && abs($late_time) < 1e6 && abs($early_time) < 1e6} {
        lappend times [expr {($early_time + $late_time) / 2}]
      }
    }
    if {[llength $times] == 0} {
      lappend failures "no register of $instance gets a clock arrival, so its port budgets have no reference"
      continue
    }
    dict set instance_mean $instance [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }

  set ports_file [open $out_dir/ports_$run.txt w]
  puts $ports_file "Worst paths through the partition port groups, $run"
  foreach {group direction patterns} $port_groups {
    set pins {}
    foreach instance $found {
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $instance/$pattern]
      }
    }
    if {[llength $pins] == 0} {
      lappend failures "port group $group matches no partition pin"
      continue
    }
    set row [list $group $direction [expr {[llength $pins] / [llength $found]}]]
    foreach side {max min} {
      set side_name [dict get {max setup min hold} $side]
      set text [report_text [list report_checks -path_delay $side -through $pins -group_path_count 1 -format full_clock_expanded -fields {input_pin} -digits 1]]
      lassign [worst_path $text] slack start end
      if {$slack eq "none"} {
        puts $ports_file "\n==== $group ($direction), $side_name: no path\n$text"
        lappend row none -
        continue
      }
      set basis [path_basis $start $end]
      puts $ports_file "\n==== $group ($direction), $side_name, $basis\n$text"
      lappend row [expr {$basis eq "estimate" ? "$slack*" : $slack}]

      # arrival at the partition's edge, from the path with that slack
      set from [string first "Startpoint: $start" $text]
      set block [string range $text $from end]
      set stop [string first "data arrival time" $block]
      # Only the data path counts: the launch clock's own path, which the
      # expanded report lists first, is skipped up to the startpoint. An
      # input's pin time is the first partition pin after a top cell; an
      # output's, the last partition pin before one.
      set instance ""
      set pin_time ""
      set in_data 0
      set outside_seen 0
      set loop 1
      foreach line [split [string range $block 0 $stop] "\n"] {
        if {![regexp {(-?[0-9]+\.[0-9]+) [\^v] (\S+) \(} $line -> time pin]} {
          continue
        }
        if {!$in_data} {
          if {[string first $start $pin] == 0} {
            set in_data 1
          } else {
            continue
          }
        }
        set inside ""
        foreach candidate $found {
          if {[string match $candidate/* $pin]} {
            set inside $candidate
          }
        }
        if {$inside eq ""} {
          set outside_seen 1
          set loop 0
          continue
        }
        # a bare wire from one partition into another leaves the first too
        if {$instance ne "" && $inside ne $instance && !$outside_seen} {
          set outside_seen 1
          set loop 0
        }
        if {$direction eq "in" && $outside_seen && $pin_time eq ""} {
          set instance $inside
          set pin_time $time
        } elseif {!$outside_seen} {
          set instance $inside
          if {$direction eq "out"} {
            set pin_time $time
          }
        }
      }
      # A path that never meets a top cell runs from a partition back into
      # itself by a bare wire (scan chain 6 on u_pipe3): it has no outside
      # part to hold to the budget, and flat slack alone judges it.
      if {$loop} {
        lappend row "loop"
        continue
      }
      if {$pin_time eq "" || ![dict exists $instance_mean $instance]} {
        lappend failures "the worst $side_name path through port group $group crosses no partition pin in its report"
        lappend row -
        continue
      }

      # outside delay against the budget: at most the budget, at least 0
      set mean [dict get $instance_mean $instance]
      if {$direction eq "in"} {
        set outside [expr {$pin_time - $mean}]
      } elseif {$side eq "max"} {
        set outside [expr {$period + $mean - $pin_time - $slack}]
      } else {
        set outside [expr {$mean - $pin_time + $slack}]
      }
      lappend row "[format %.1f $outside]/$instance"
      if {![dict exists $budgets $group]} {
        lappend failures "port group $group has no budget in the partition's constraints"
      } elseif {$side eq "max"} {
        set budget [lindex [dict get $budgets $group] [expr {$mode eq "func" ? 0 : 1}]]
        if {$outside > $budget} {
          lappend failures [format "port group %s: outside delay %.1f ps at %s over its budget of %.1f ps" $group $outside $instance $budget]
        }
      } elseif {$outside < [lindex [dict get $budgets $group] 2]} {
        lappend failures [format "port group %s: outside hold delay %.1f ps at %s under its budget of %.1f ps" $group $outside $instance [lindex [dict get $budgets $group] 2]]
      }
    }
    lassign $row group direction bits setup setup_outside hold hold_outside
    set line [format "%-6s %-3s %-8s %-3s %4d %9s %-16s %9s %-16s" $mode $corner $group $direction $bits $setup $setup_outside $hold $hold_outside]
    lappend port_group_lines $line
    puts "flat: port group $line"
  }
  close $ports_file
}

# write the summary rows
set summary_file [open $out_dir/summary_$run.txt w]
puts $summary_file [join $summary_lines "\n"]
close $summary_file
set annotation_file [open $out_dir/annotation_$run.txt w]
puts $annotation_file [join $annotation_lines "\n"]
close $annotation_file
set plan_out [open $out_dir/plan_$run.txt w]
puts $plan_out [join $plan_lines "\n"]
close $plan_out
set worst_file [open $out_dir/worst_$run.txt w]
puts $worst_file [join $worst_lines "\n"]
close $worst_file
if {$flat_top} {
  set hop_file [open $out_dir/hops_$run.txt w]
  puts $hop_file [join $hop_lines "\n"]
  close $hop_file
  set port_group_file [open $out_dir/port_groups_$run.txt w]
  puts $port_group_file [join $port_group_lines "\n"]
  close $port_group_file
  set reference_file [open $out_dir/reference_$run.txt w]
  puts $reference_file [join $reference_lines "\n"]
  close $reference_file
}

# verdict
foreach failure $failures {
  puts "flat: FAIL $run $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "flat: PASS $run"
