# Reference pins of a hand-off SDC against sign-off's

# Usage: tclsh flow/views_reference.tcl LABEL WRITTEN_SDC SIGNOFF_SDC
# Each port delay of the written SDC must name the same reference pin as
# the same port delay of the SDC that sign-off read (MODE/SS/effective.sdc
# of its timing folder), and both files must hold the same port delays.
# Prints PASS or FAIL lines and exits 1 on a failure.
if {[llength $argv] != 3} {
  puts "views_reference: FAIL usage: tclsh flow/views_reference.tcl LABEL WRITTEN_SDC SIGNOFF_SDC"
  exit 1
}
lassign $argv label written signoff

# Read the port delays of one SDC into a dictionary: the key is the
# command, clock, edge, side and port; the value is the reference pin, or
# "none". A port delay line that does not parse fails the check.
proc port_delays {path} {
  if {![file isfile $path]} {
    error "$path is missing"
  }
  set delays {}
  set channel [open $path r]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {![regexp {^\s*(set_input_delay|set_output_delay)\s} $line -> command]} {
      continue
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]
        || ![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> ports]} {
      error "$path line $number does not parse: $line"
    }
    set reference none
    if {[string match {*-reference_pin*} $line]
        && ![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference]} {
      error "$path line $number does not parse: $line"
    }
    set edge [expr {[regexp {\s-clock_fall(\s|$)} $line] ? "fall" : "rise"}]
    set sides {}
    foreach side {min max} {
      if {[regexp "\\s-$side\(\\s|\$\)" $line]} {
        lappend sides $side
      }
    }
    if {$sides eq ""} {
      set sides {min max}
    }
    set transitions {}
    foreach transition {rise fall} {
      if {[regexp "\\s-$transition\(\\s|\$\)" $line]} {
        lappend transitions $transition
      }
    }
    if {$transitions eq ""} {
      set transitions both
    }
    foreach port $ports {
      foreach side $sides {
        foreach transition $transitions {
          dict set delays [list $command $clock $edge $side $transition $port] $reference
        }
      }
    }
  }
  close $channel
  if {![dict size $delays]} {
    error "$path holds no port delay"
  }
  return $delays
}

# read both files
foreach {name path} [list written $written signoff $signoff] {
  if {[catch {port_delays $path} result]} {
    puts "views_reference: FAIL $label: $result"
    exit 1
  }
  set delays($name) $result
}

# compare each port delay
set differ 0
set shown 0
set only_written 0
set only_signoff 0
dict for {key reference} $delays(written) {
  if {![dict exists $delays(signoff) $key]} {
    incr only_written
    continue
  }
  set expected [dict get $delays(signoff) $key]
  if {$reference ne $expected} {
    incr differ
    if {[incr shown] <= 5} {
      puts "views_reference: FAIL $label: [lindex $key 0] [lindex $key 3] [lindex $key 5] names $reference, sign-off $expected"
    }
  }
}
dict for {key reference} $delays(signoff) {
  if {![dict exists $delays(written) $key]} {
    incr only_signoff
  }
}

# distinct reference pins of each file, for the summary
foreach name {written signoff} {
  set pins($name) [lsort -unique [dict values $delays($name)]]
}
set count [dict size $delays(written)]
if {$differ || $only_written || $only_signoff} {
  puts "views_reference: FAIL $label: $differ of $count port delays name another reference pin than sign-off, $only_written are not in sign-off's file, $only_signoff are not in the written file"
  puts "views_reference: FAIL $label: written $pins(written), sign-off $pins(signoff)"
  exit 1
}
puts "views_reference: PASS $label: $count port delays name sign-off's reference pins $pins(written)"
