# Result table trial constraints

# clock
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ports
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 450 -clock clk $inputs
set_output_delay 480 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 2.0 [all_outputs]
