# Final parasitics

# openroad extracts the final DEF with the kit's rules and the kit's layer
# and via resistances (setRC.tcl). The router's own extractor gave the same
# layout about 5 % more net capacitance (the partition of 958f219: 62.6
# against 59.3 pF), so the final timing, flat timing and the hand-off take
# this extraction, which is the one that sign-off makes of the same DEF.
# openroad can't read the router's database: the session reads the DEF with
# the kit's and the level's LEFs. The SDC is not read: extraction needs no
# constraints.
source $::env(FLOW_REPO)/flow/setup.tcl
source $repo_dir/flow/corners.tcl
# one corner's libraries set the session's units for setRC.tcl
read_corner_libs [list ss]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/6_final.def
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef.new
file rename -force $build_dir/6_final.spef.new $build_dir/6_final.spef
set nets [llength [get_nets *]]
puts "extract: wrote $build_dir/6_final.spef, $nets nets"
