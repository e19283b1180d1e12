# lpm_top_1250: the top of the 1,250 MHz speed grade, the same function, ports,
# pins, outline and latency as lpm_top. Source: Panpipe-LPM requirements
# (partition hand-off sheet), sections Context, Function, Clocks and modes,
# I/O budgets, Floorplan and Targets for the bus job; Panpipe-LPM
# architecture, section Speed grade 1,250 MHz.
kind = "block"
kit = "asap7"
cells = 28000                    # ceiling: twice the 14,000-cell estimate

[limits]
ir_drop_pct = 2.3                # static drop per rail: the top's share of 3% at
                                 # this grade, measured at the partitions' supply
                                 # pins too (base grade measured 1.92%)

[routing]
top_layer = "M7"                 # the top routes M1 to M7
top_supply_layer = "M9"          # M8 and M9 carry power

[power]
macro_mw = { fakeram7_2048x39 = 2.5 }   # estimate per macro

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8                  # core, 1.25 GHz
uncertainty_ns = [0.008, 0.035]  # hold, setup

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5                  # AHB fabric, 400 MHz
uncertainty_ns = [0.008, 0.075]  # hold; setup 3% of the period

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# I/O budgets as for the base grade: they are set by the neighbours' wires.
[[timing.port]]
name = ["req*"]
modes = ["func"]
input_ns = [0.0, 0.45]           # requests: the parser abuts

[[timing.port]]
name = ["rsp*"]
modes = ["func"]
output_ns = [0.0, 0.48]          # responses: the bucket-fetch block is across the die

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Outline of release 1.0, unchanged: 1,038.690 x 338.310 um.
[[goal]]
figure = "die_area_um2"
max = 351400

# Throughput: four lookups per cycle, one per pipe, from the workload run's
# line 'FIGURE lookups_per_cycle N', and 5.0 G lookups/s at the signed-off clock.
[[goal]]
figure = "bench_lookups_per_cycle"
min = 4.0

[[goal]]
figure = "lookups_g_per_s"
value = "bench_lookups_per_cycle / period_ns"
min = 5.0

# Latency from the west request register to the east response register, the
# largest over every run ('FIGURE latency_cycles N'), and its spread over all
# lookups of all four pipes in a run ('FIGURE latency_spread_cycles N').
[[goal]]
figure = "bench_max_latency_cycles"
max = 25

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0
