# lpm_pipe sign-off configuration: the search partition, hardened once and placed four times.
include = "signoff/lpm_pipe.limits.toml"
design = "designs/lpm_pipe.json"


# Layout files from the flow. CI checks the placed DEF (build/flow/lpm_pipe/3_place.def) with --early.
[files]
synth = "build/syn/lpm_pipe/synth.v"
def = "build/flow/lpm_pipe/6_final.def"
gds = "build/flow/lpm_pipe/6_final.gds"

# Modes: one constraints file, with the mode chosen by LPM_MODE.
[[mode]]
name = "func"
sdc = ["constraints/lpm_pipe.sdc"]
vars = { LPM_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lpm_pipe.sdc"]
vars = { LPM_MODE = "shift" }

# SRAMs: the kit's views with the project's own behavioural models.
[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

# Scan: the RTL declares the ports and ties scan_out low; the flow swaps the flops and stitches two chains.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps flops for scan flops and stitches the two chains after the floorplan"

# Port budget floor, one set for all four placements: every port is registered on both sides. Half the clk period
# less half the setup uncertainty, 444.4 - 17.5 = 426.9 ps from the mean clock arrival, is the floor that every port
# group's budget in the constraints meets; most groups give the top's side more (integration notes, section Port
# budgets of the partition).
# The top drives the pins through BUFx4 cells and each output sees about 30 um of wire and two pins.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4269]
output_ns = [0.0, 0.4269]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6
