# Abstract of the final layout

# The router writes the abstract from its final database. openroad's
# abstract of the final DEF leaves the die margin (1.08 um) open on every
# layer, where this one closes the whole outline.
source $::env(FLOW_REPO)/flow/setup.tcl
set views_dir $build_dir/views
file mkdir $views_dir
read_db $build_dir/6_final.odb
router_settings

# Every layer in use is closed over the die but the pins, so that the level
# above routes over the block only on free layers (the top over a partition
# on M7 alone). The top's grid makes no supply pins, and the abstract would
# then carry every supply shape as a pin (26 MB): its M9 straps, which
# carry power only, become the supply pins in this session alone.
if {![info exists supply_pin_layer]} {
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    $bpin setPlacementStatus FIRM
  }
}
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
puts "views: wrote $views_dir/$design.lef"
