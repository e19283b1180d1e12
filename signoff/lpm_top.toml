# lpm_top sign-off configuration: request intake, AHB-Lite slave, update engine, result tables and the long buses,
# with the four partitions as hardened blocks.
# The bumps' supply points are generated from the routed DEF by scripts/bump_points.py.
include = ["signoff/lpm_top.limits.toml", "signoff/lpm_top.bumps.toml"]
design = "designs/lpm_top.json"


# Layout files from the flow. CI checks the placed DEF (build/flow/lpm_top/3_place.def) with --early.
[files]
synth = "build/syn/lpm_top/synth.v"
def = "build/flow/lpm_top/6_final.def"
gds = "build/flow/lpm_top/6_final.gds"

# Modes: one constraints file, with the mode chosen by LPM_MODE.
[[mode]]
name = "func"
sdc = ["constraints/lpm_top.sdc"]
vars = { LPM_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lpm_top.sdc"]
vars = { LPM_MODE = "shift" }

# SRAMs: the kit's views with the project's own behavioural models. The partition's two kinds are listed here too.
[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/macros/fakeram7_2048x39.v"]

# The partition, hardened once and placed four times; its RTL is in the design's file list.
[[macro]]
name = "lpm_pipe"
lef = "build/flow/lpm_pipe/views/lpm_pipe.lef"
gds = "build/flow/lpm_pipe/6_final.gds"
lib = { slow = "build/flow/lpm_pipe/views/lpm_pipe_ss.lib", typical = "build/flow/lpm_pipe/views/lpm_pipe_tt.lib", fast = "build/flow/lpm_pipe/views/lpm_pipe_ff.lib" }

# AHB inputs that the slave never reads: it decodes haddr[7:0] only (a 256-byte window), takes
# htrans[1] alone to tell a transfer from IDLE or BUSY, and ignores hburst and hprot, as the interface
# chapter states.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]",
         "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]",
         "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]",
         "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
         "ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "the slave decodes haddr[7:0], needs only htrans[1], and ignores hburst and hprot, as the interface chapter says"

# Scan: the RTL declares the ports and ties scan_out low; the flow swaps the flops and stitches eight chains.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps flops for scan flops and stitches the eight chains after the floorplan"

# Scan port budget: a fifth of the port's clock period on either side, 2 ns at the 10 ns shift clock.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

# Functional ports in shift keep their func budgets, the least of which is 0.45 ns.
[[timing.port]]
name = ["req*", "rsp*", "ahb_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Drivers and loads: BUFx4 (drive 4) in the neighbouring blocks and at the clock sources; one cell input and
# about 15 um of wire on each output.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Resets: each enters its own three-flop synchroniser (lpm_rst_sync), the only flops that see the raw input.
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "outside pins, asynchronous to both clocks; assertion and release both pass the synchroniser"

# Handshake requests, hclk to clk, and the AHB side's view of the core reset, each into a two-flop lpm_sync.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.commit_request*", "u_ahb.snapshot_request*", "u_ahb.core_seen_running*"]
reason = "four-phase commit and snapshot requests, each held until the acknowledge returns; the engine starts a commit only once the AHB side is out of reset and sees the core running"

# Handshake acknowledges and the core's reset state, clk to hclk, each into a two-flop lpm_sync.
[[crossing]]
scheme = "synchroniser"
from = ["u_update.commit_ack*", "u_update.commit_active*", "u_counters.snapshot_ack*", "u_core_reset_sync.reset_stage*"]
reason = "four-phase acknowledges, and the core reset that refuses staging writes while the core is in reset"

# Staging data, hclk to clk: held still while the commit is busy and copied by the core behind the synchronised request.
[[crossing]]
scheme = "qualified"
from = ["u_ahb.image*", "u_ahb.leaf*", "u_ahb.target_address*", "u_ahb.target_kind*", "u_ahb.inject*"]
reason = "staging writes are refused while busy, and the AHB reset clears INJECT only with no commit request up; the core's copy register is gated by the synchronised commit request"

# Counter snapshot, clk to hclk: loaded before the snapshot acknowledge and read only once it is seen.
[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_values*"]
reason = "COUNT reads are refused while snap_busy; the snapshot holds still from the acknowledge until the next SNAPSHOT write"

# Token slot bench: the first idle slot that the token can take moves with the number of beats of the
# commit (1 for a leaf, 4 for L3), which the locked bench does not time; it counts for coverage and mutants.
[[extra_bench]]
top = "lpm_top_slot_tb"
files = ["tests/lpm_top_slot_tb.sv"]
plusargs = ["+test=slot"]

# Commit crossing bench: a taken commit that meets hresetn and then rst_n; a COMMIT whose data phase ends one hclk
# edge before the AHB reset acts, at 16 phases of hclk against clk (888.8 ps clk); and a taken commit that both
# resets drop just after the core's reset ends. The locked bench does not set these phases; it counts for
# coverage and mutants.
[[extra_bench]]
top = "lpm_top_commit_tb"
files = ["tests/lpm_top_commit_tb.sv"]
plusargs = ["+test=hresetn_then_rst_n", "+test=inject_at_reset", "+test=both_resets_drop"]
