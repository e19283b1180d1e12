# Late clock branch for the clock measure

# load the clock leaf of the register behind lk_valid
# Read after constraints/lpm_pipe.sdc. An extra 80 fF on that leaf net makes
# its registers late, outside the 44.4 ps port-register bar.
set late_path [find_timing_paths -from [get_ports lk_valid] -path_delay max]
set late_register [[get_property $late_path endpoint] instance]
set late_clock_pin [get_pins [get_full_name $late_register]/CLK]
set late_net [get_nets -of_objects $late_clock_pin]
set_load 80 $late_net
puts "clock: test case adds 80 fF to [get_full_name $late_net], the clock of [get_full_name $late_register]"
