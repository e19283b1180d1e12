# Tightened core clock

# shorten clk by 100 ps
# A bad input for the flat timing check, read after the real constraints: the worst register path of the
# partition has about 13 ps of slack at 888.8 ps, so every run at SS must fail on it.
create_clock -name clk -period 788.8 [get_ports clk]
