# lpm_pipe_1250: the search partition of the 1,250 MHz speed grade, the same
# function, ports, pins and outline as lpm_pipe. Source: Panpipe-LPM
# requirements (partition hand-off sheet), sections Function, Clocks and modes,
# and Floorplan; Panpipe-LPM architecture, section Speed grade 1,250 MHz.
kind = "block"
kit = "asap7"
cells = 52000                    # ceiling: twice the 26,000-cell estimate

[limits]
ir_drop_pct = 0.7                # static drop per rail: the partition's share of 3%
                                 # at this grade (base grade measured 0.35%)

[routing]
top_layer = "M6"                 # partitions route M1 to M6
top_supply_layer = "M6"          # M7 belongs to the top above the partitions

[power]
macro_mw = { fakeram7_64x256 = 1.5, fakeram_256x128 = 1.5 }   # estimates per macro

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8                  # 1.25 GHz
uncertainty_ns = [0.008, 0.035]  # hold, setup

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# Outline of release 1.0, unchanged: 253.962 x 148.770 um.
[[goal]]
figure = "die_area_um2"
max = 37782
