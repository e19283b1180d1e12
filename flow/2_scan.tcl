# Scan flop swap

source $::env(FLOW_REPO)/flow/setup.tcl
read_checkpoint 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap each plain flop for its scan twin, keeping name and nets. The
# twins have two more pins, so this makes a new instance rather than
# swapping the master. Synchroniser flops stay plain.
set swapped 0
set kept 0
set unscannable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQN|DFFLQN|DFFHQ|DFFLQ)x(\d)_ASAP7_75t_(\w+)$} $master_name -> kind drive vt]} {
    continue
  }
  if {[regexp $sync_pattern $name]} {
    incr kept
    continue
  }
  set twin_name [string map {DFFHQN SDFH DFFLQN SDFL} $kind]x${drive}_ASAP7_75t_$vt
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    lappend unscannable "$name $master_name"
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  set new [odb::dbInst_create $block $twin "${name}__scan"]
  foreach pin {D CLK QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$new findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$new findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $new rename $name

  # keep the floorplan's placement region
  if {$group ne "NULL"} {
    $group addInst $new
  }
  incr swapped
}
puts "scan: $swapped flops swapped, $kept synchroniser flops kept plain"
if {[llength $unscannable] > 0} {
  puts "scan: FAIL [llength $unscannable] flops have no scan twin, first [lindex $unscannable 0]"
  exit 1
}

# supplies of the new cells
global_connect

# checkpoint
write_db $build_dir/2_scan.odb
write_def $build_dir/2_scan.def
puts "scan: wrote $build_dir/2_scan.odb"
