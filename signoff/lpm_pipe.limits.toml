# lpm_pipe: the per-pipe search partition, hardened once and placed four times.
# Source: Panpipe-LPM requirements (partition hand-off sheet), sections Function,
# Clocks and modes, and Floorplan.
kind = "block"
kit = "asap7"
cells = 52000                    # ceiling: twice the 26,000-cell estimate

[limits]
ir_drop_pct = 1.0                # static drop per rail: the partition's share of 3%,
                                 # since its drop adds to the top's

[routing]
top_layer = "M6"                 # partitions route M1 to M6
top_supply_layer = "M6"          # M7 belongs to the top above the partitions

[power]
macro_mw = { fakeram7_64x256 = 1.5, fakeram_256x128 = 1.5 }   # estimates per macro

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8888               # 1.125 GHz
uncertainty_ns = [0.008, 0.035]  # hold, setup

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# Outline frozen with the RTL: 253.962 x 148.770 um, sized for 56% utilisation.
[[goal]]
figure = "die_area_um2"
max = 37782
