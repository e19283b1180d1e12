# Partition abstract and timing view

source $::env(FLOW_REPO)/flow/setup.tcl

# The timing view comes from the constraints without their driving cells,
# which would otherwise add the driver's delay to every arc of the view.
set channel [open $sdc_file r]
set text [read $channel]
close $channel
set model_sdc $build_dir/abstract.sdc
set channel [open $model_sdc w]
puts $channel "# Constraints for the timing view, made by flow/abstract.tcl without driving cells"
foreach line [split $text "\n"] {
  if {![string match *set_driving_cell* $line]} {
    puts $channel $line
  }
}
close $channel
set sdc_file $model_sdc
read_checkpoint 3_place

# LEF abstract with pins and supply pins
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
puts "abstract: wrote $build_dir/$design.lef"

# one corner: the slow one
estimate_parasitics -placement
write_timing_model -library_name ${design}_ss $build_dir/${design}_ss.lib
puts "abstract: wrote $build_dir/${design}_ss.lib"
