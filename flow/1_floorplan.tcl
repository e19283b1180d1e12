# Floorplan

source $::env(FLOW_REPO)/flow/setup.tcl

# read views and netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_slow_libs
read_verilog $netlist
link_design $design
router_settings
read_sdc $sdc_file
set block [ord::get_db_block]
set db [ord::get_db]
set site_width 0.054
set row_height 0.270

# Count cell area as it will be after the scan swap: each plain flop but
# the synchronisers' is counted at its scan twin's size.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] && ![regexp $sync_pattern [$inst getName]]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]

# snap up to the placement grid
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Find macros by master and name. With a list of patterns, each must
# match one macro, and the result follows the list.
proc find_ordered {master_name patterns} {
  set found {}
  foreach pattern $patterns {
    set matches [find_macros $master_name $pattern]
    if {[llength $matches] != 1} {
      puts "floorplan: FAIL [llength $matches] $master_name macros match $pattern, want 1"
      exit 1
    }
    lappend found [lindex $matches 0]
  }
  return $found
}
proc find_macros {master_name {pattern .}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

if {$design eq "lpm_pipe"} {

  # size the partition core
  lassign [master_size $l3_master] l3_width l3_height
  lassign [master_size $l12_master] l12_width l12_height
  set core_width [snap_up [expr {4 * (2 * $l3_width + $l3_channel)}] $site_width]
  # The outline was frozen with the RTL (plan/outline.tsv), at the height
  # that the target utilisation gave then. Synthesis under later constraints
  # moves the cell area a little, which would move the height by a row: the
  # frozen height stands, and the utilisation it gives is printed.
  set sized_height [snap_up [expr {($cell_area + $macro_area) / $target_utilisation / $core_width}] $row_height]
  set frozen_height ""
  set channel [open $repo_dir/plan/outline.tsv r]
  foreach line [split [read $channel] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "lpm_pipe" && [lindex $fields 1] eq "die"} {
      set frozen_height [lindex $fields 5]
    }
  }
  close $channel
  if {![string is double -strict $frozen_height]} {
    puts "floorplan: FAIL plan/outline.tsv gives no die height for lpm_pipe"
    exit 1
  }
  set core_height [expr {$frozen_height - 2 * $die_margin}]
  puts [format "floorplan: frozen core height %.3f um (%.3f um at %.0f %% utilisation), utilisation %.2f %%" \
    $core_height $sized_height [expr {100 * $target_utilisation}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
  if {$core_height < $l3_height + $l12_height + $min_band} {
    puts "floorplan: FAIL core height $core_height um leaves less than $min_band um between the macro rows"
    exit 1
  }
  set die_width [expr {$core_width + 2 * $die_margin}]
  set die_height [expr {$core_height + 2 * $die_margin}]
  puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]

} else {

  # Top outline: four partitions in a row along the north edge over the
  # south strip. The strip holds the result tables upright, with a band of
  # rows above them for the index hop and one below for the AHB pins.
  lassign [master_size $partition_master] part_width part_height
  lassign [master_size $rt_master] rt_width rt_height
  set strip_height [snap_up [expr {$rt_height + $rt_gap_north + $rt_gap_south}] $row_height]
  set die_width [snap_up [expr {2 * $edge_margin + 4 * $part_width + 3 * $partition_channel}] $site_width]
  set die_height [snap_up [expr {$strip_height + $part_height + $edge_margin}] $row_height]
  puts [format "floorplan: die %.3f x %.3f um, strip %.3f um, ratio %.2f" $die_width $die_height $strip_height [expr {$die_width / $die_height}]]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]

  # rows only in the strip
  set strip_top [dbu $strip_height]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $strip_top} {
      odb::dbRow_destroy $row
    }
  }
}

# tracks
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# place one macro and fix it
proc put_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %-6s at %.3f %.3f" $name $orientation [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]]
}

if {$design eq "lpm_pipe"} {

  # L3 row along the north edge
  # Bank 0 of each quarter is mirrored so that its pins face bank 1 across
  # one channel; the backs of neighbouring pairs abut.
  set l3 [find_macros $l3_master]
  if {[llength $l3] != 8} {
    puts "floorplan: FAIL found [llength $l3] L3 macros, want 8"
    exit 1
  }
  set pair_width [expr {$core_width / 4.0}]
  foreach name $l3 {
    if {![regexp $l3_quarter_pattern $name -> quarter] || ![regexp $l3_bank_pattern $name -> bank]} {
      puts "floorplan: FAIL no bank and quarter in $name"
      exit 1
    }
    set pair_x [expr {$core_x0 + $quarter * $pair_width}]
    set y [expr {$core_y1 - $l3_height}]
    if {$bank == 0} {
      put_macro $name $pair_x $y MY
    } else {
      put_macro $name [expr {$pair_x + $pair_width - $l3_width}] $y R0
    }
  }

  # L1 in the south-west, L2 in the south-east
  # Both macros of a level face the centre; the outer one looks into an
  # open channel between the two.
  set l1 [find_ordered $l12_master $l1_macros]
  set l2 [find_ordered $l12_master $l2_macros]
  put_macro [lindex $l1 0] $core_x0 $core_y0 MY
  put_macro [lindex $l1 1] [expr {$core_x0 + $l12_width + $l12_channel}] $core_y0 MY
  put_macro [lindex $l2 0] [expr {$core_x1 - 2 * $l12_width - $l12_channel}] $core_y0 R0
  put_macro [lindex $l2 1] [expr {$core_x1 - $l12_width}] $core_y0 R0

  # Channels: soft blockages keep the pin channels for the macro pins'
  # wires and the repair buffers.
  for {set quarter 0} {$quarter < 4} {incr quarter} {
    set x [expr {$core_x0 + $quarter * $pair_width + $l3_width}]
    create_blockage -region [list $x [expr {$core_y1 - $l3_height}] [expr {$x + $pair_width - 2 * $l3_width}] $core_y1] -soft
  }
  create_blockage -region [list [expr {$core_x0 + $l12_width}] $core_y0 [expr {$core_x0 + $l12_width + $l12_channel}] [expr {$core_y0 + $l12_height}]] -soft
  create_blockage -region [list [expr {$core_x1 - $l12_width - $l12_channel}] $core_y0 [expr {$core_x1 - $l12_width}] [expr {$core_y0 + $l12_height}]] -soft

} else {

  # partitions in a row along the north edge, west to east
  set strip_top_um [um $strip_top]
  for {set pipe 0} {$pipe < 4} {incr pipe} {
    set x [expr {$edge_margin + $pipe * ($part_width + $partition_channel)}]
    put_macro [format $partition_instance $pipe] $x $strip_top_um R0
  }

  # Result tables under their partition, a facing pair around the centre
  # of the partition's pins.
  for {set pipe 0} {$pipe < 4} {incr pipe} {
    set tables {}
    foreach pattern $rt_macros {
      lappend tables [format $pattern $pipe]
    }
    set tables [find_ordered $rt_master $tables]
    set centre [expr {$edge_margin + $pipe * ($part_width + $partition_channel) + $part_width / 2.0}]
    set y [expr {$strip_top_um - $rt_gap_north - $rt_height}]
    put_macro [lindex $tables 0] [expr {$centre - $rt_channel / 2.0 - $rt_width}] $y MY
    put_macro [lindex $tables 1] [expr {$centre + $rt_channel / 2.0}] $y R0
  }

  # Seams and edges above the strip: the top has no cells there.
  create_blockage -region [list 0 $strip_top_um $die_width $die_height]
}

# pins from the bus plan
source $repo_dir/flow/pins.tcl

# Stations: one placement region for each station, just under the seam
# between two partitions, or beside its pins for the edge registers. All
# buses that stop at one station share its region.
proc snap_box {box} {
  lassign $box x0 y0 x1 y1
  set x0 [expr {$::core_x0 + ceil(($x0 - $::core_x0) / $::site_width - 1e-9) * $::site_width}]
  set x1 [expr {$::core_x0 + floor(($x1 - $::core_x0) / $::site_width + 1e-9) * $::site_width}]
  set y0 [expr {$::core_y0 + ceil(($y0 - $::core_y0) / $::row_height - 1e-9) * $::row_height}]
  set y1 [expr {$::core_y0 + floor(($y1 - $::core_y0) / $::row_height + 1e-9) * $::row_height}]
  return [list $x0 $y0 $x1 $y1]
}
proc add_region {name box members} {
  set block [ord::get_db_block]
  lassign [snap_box $box] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "floorplan: region $name holds [llength $members] cells in [format {%.2f %.2f %.2f %.2f} $x0 $y0 $x1 $y1] um"
}

if {$design eq "lpm_top"} {
  set station_members {}
  foreach row [read_bus_plan $bus_plan] {
    if {[dict get $row station_cells] eq "-"} {
      continue
    }
    foreach station [split [dict get $row stations] ","] pattern [split [dict get $row station_cells] ","] {
      set members {}
      foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
          lappend members $inst
        }
      }
      if {[llength $members] == 0} {
        puts "floorplan: FAIL no cells match station $station of [dict get $row bus] ($pattern)"
        exit 1
      }
      dict lappend station_members $station {*}$members
    }
  }
  dict for {station members} $station_members {
    switch -glob $station {
      S* {
        set seam [string range $station 1 end]
        set centre_x [expr {$edge_margin + $seam * ($part_width + $partition_channel) - $partition_channel / 2.0}]
        set box [list [expr {$centre_x - $station_width / 2.0}] [expr {$strip_top_um - $station_height}] \
          [expr {$centre_x + $station_width / 2.0}] [expr {$strip_top_um - $macro_halo}]]
      }
      W {
        set box [list $core_x0 [expr {$strip_height / 2.0 - $station_height}] \
          [expr {$core_x0 + $station_width}] [expr {$strip_height / 2.0 + $station_height}]]
      }
      E {
        set box [list [expr {$core_x1 - $station_width}] [expr {$strip_height / 2.0 - $station_height}] \
          $core_x1 [expr {$strip_height / 2.0 + $station_height}]]
      }
    }
    add_region station_$station $box $members
  }

  # update engine and AHB slave in the south-west, east of the west register
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $south_west_pattern [$inst getName]] && [[$inst getMaster] getType] ne "BLOCK"} {
      lappend members $inst
    }
  }
  add_region south_west [list [expr {$core_x0 + $station_width + $macro_halo}] $core_y0 $south_west_width [expr {$strip_top_um - $rt_gap_north}]] $members
}

# Taps: rows cut around macros with a keep-out, and no piece under 14 um,
# which could not hold a tap.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width 14

# power grid
source $repo_dir/flow/grid.tcl

# utilisation at the start, over the partition core
if {$design eq "lpm_pipe"} {
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  puts [format "floorplan: core area %.1f um2, utilisation %.1f %% with scan flops" $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# checkpoint
write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
puts "floorplan: wrote $build_dir/1_floorplan.odb"
