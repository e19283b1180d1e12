# Partition port delays with the router's reference register
# Four port delays of lpm_pipe_func.sdc as the router's session wrote them on the release layout (6701e6d): its reduced
# mean-arrival helper picked u_root.correct_side[39], where sign-off picks another register at SS.
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_root.correct_side[39]$_DFF_P_/CLK}] [get_ports {lk_key[0]}]
set_input_delay 540.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_root.correct_side[39]$_DFF_P_/CLK}] [get_ports {lk_key[0]}]
set_output_delay -10.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_root.correct_side[39]$_DFF_P_/CLK}] [get_ports {ix_corr[0]}]
set_output_delay 700.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_root.correct_side[39]$_DFF_P_/CLK}] [get_ports {ix_corr[0]}]
