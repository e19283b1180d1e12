# Heavy clock leaf for the clock measure's slew aim

# load the clock leaf of the register behind lk_valid
# Read after constraints/lpm_pipe.sdc. An extra 60 fF on that leaf net slows
# the edge at its register clock pins past the 45 ps slew aim at SS.
set heavy_path [find_timing_paths -from [get_ports lk_valid] -path_delay max]
set heavy_register [[get_property $heavy_path endpoint] instance]
set heavy_clock_pin [get_pins [get_full_name $heavy_register]/CLK]
set heavy_net [get_nets -of_objects $heavy_clock_pin]
set_load 60 $heavy_net
puts "clock: test case adds 60 fF to [get_full_name $heavy_net], the clock of [get_full_name $heavy_register]"
