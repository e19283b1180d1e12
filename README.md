# Panpipe-LPM

Panpipe-LPM is a longest-prefix-match engine for the IPv6 /64 forwarding stage of a line card with four packet pipes, in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C).
Each pipe has its own search partition `lpm_pipe`, a four-level range-search B-tree of sorted interval endpoints with SEC-DED protected nodes in 12 SRAMs, and answers one lookup per cycle.
The top `lpm_top` holds the request intake, a 32-bit AHB-Lite slave, the update engine that writes all four replicas, the result tables (8 SRAMs) and the long buses between them.
The four partitions stand in one row along the north edge of the die, and the top takes the south strip.

![Routed top level](doc/img/lpm_top_route.png)

The picture is the base grade's routed top of this tree, from the closure run of commit `c9ef6e2`.

## Targets and results

Every figure comes from the release run: `make signoff SIGNOFF_RUN_FLAGS=--release` in a fresh clone of commit `6701e6d` with an empty build folder (`runs/make_signoff_6701e6d.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, `lpm_pipe` | SIGNOFF PASS | SIGNOFF PASS under the release bars: setup +12.6 ps (SS), hold +5.6 ps (FF) | `signoff run signoff/lpm_pipe.toml --release` |
| Sign-off, `lpm_top` | SIGNOFF PASS | SIGNOFF PASS under the release bars: setup +38.8 ps (SS), hold +4.0 ps (FF) | `signoff run signoff/lpm_top.toml --release` |
| Lookups per cycle | 4 | 4.000 | `lpm_top_tb` run `workload` |
| Throughput at 888.8 ps | 4.5 G lookups/s | 4.50 G lookups/s | from the line above |
| Latency, west request register to east response register | at most 25 cycles | 20 cycles | every `lpm_top_tb` run |
| Latency spread over the four pipes | 0 | 0 cycles | every `lpm_top_tb` run |
| Top register-to-register paths, flat, SS and FF | met | met: setup +67.6 ps (SS), hold +4.8 ps (FF) | `make flat-timing` |
| Every path, flat, SS and FF, `func` and `shift` | met | met: worst setup +18.7 ps (func SS, a memory read, estimate; +32.0 ps extracted), worst hold +4.2 ps (FF, a request input) | `make flat-timing` |
| Partition port budgets, flat | held | held in every group; closest `flags`, 678.6 ps of 700 ps (`doc/integration.rst`) | `make flat-timing` |
| Bus plan matched by the routed layout | matched | route, layers, stations, repeaters and pins held on both levels | `make check-routed` |
| Feedthroughs identical in all four partitions | identical | none: every bus runs in the strip; one partition layout placed four times | `make check-routed` |
| Port registers from the mean clock arrival | at most 44.4 ps (5 %) | partition 7.6 ps, top 39.2 ps | sign-off `clocks` |
| Clock-pin slew at TT | at most 60 ps | partition 30.6 ps, top 54.8 ps | sign-off `clocks` |
| Static IR drop per rail | partition 1.0 %, top 2.0 %, both added 3 % | partition VDD 0.351 %, VSS 0.343 %; top at the partitions' pins VDD 1.639 %, VSS 1.917 %; sum VDD 1.990 %, VSS 2.259 % | `make measure` on sign-off `ir` of both levels |
| Die area | at most 37,782 um2 (partition), 351,400 um2 (top) | 37,782 um2, 351,399 um2 | sign-off `goals` |
| Die aspect, channels between partitions | about 3:1, at most 8 um | 1,038.69 x 338.31 um (3.07:1), 4.0 um | `plan/outline.tsv`, `make check-routed` |
| Partition utilisation at start | 56 % | 56.38 % | `make measure` |
| SLVT share | at most 35 % | 0 % both levels | `make measure` |
| Cells as placed, all levels | about 118,000 | 114,712 (4 x 22,725 + 23,812), -2.8 % | `make measure` |
| SRAMs | 56 | 56 | `make measure` |
| Flow's final slack against sign-off, SS and FF | within 5 ps | 0.0 ps at both levels | `make measure` |
| Equivalence, final netlists against RTL | proved | both levels | `make equiv-final` |
| Scan shift, four-state reset | pass | all ten chains shift; no control output unknown after reset | `make check-scan check-reset` |
| Mutants caught (release bars) | 85 % and 70 % | `lpm_pipe` 30 of 30 and 19 of 20; `lpm_top` 29 of 30 and 17 of 20 | sign-off `mutants` |
| Line and branch coverage | 90 % | `lpm_pipe` 100 % and 100 %; `lpm_top` 99.3 % and 98.4 % | sign-off `coverage` |

`NB`, the boundaries per node, is 7: the largest value accepted (5 to 7), and the one whose partition comes nearest 26,000 cells.

## Release 1.0

Release 1.0 is the design at commit `6701e6d`, signed off.
One `make signoff SIGNOFF_RUN_FLAGS=--release FLOW_THREADS=8 SIGNOFF_CORES=8` from a fresh clone of that commit into an empty build folder rebuilt both levels to GDS and ran sign-off under the release bars, then every own check and measure, in 2 h 13 min, and exited 0.

```text
SIGNOFF PASS lpm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: setup_slack_ns=0.012627 hold_slack_ns=0.005579 port_skew_ns=0.0076 clock_slew_ps=30.583 ir_drop_pct=0.351 power_mw=59.80
  drc: the deck ran on 78 of the die's 390 windows
SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  figures: setup_slack_ns=0.038766 hold_slack_ns=0.004031 port_skew_ns=0.0392 clock_slew_ps=54.817 ir_drop_pct=1.917 power_mw=293.9
  figures: bench_lookups_per_cycle=4 bench_latency_cycles=20 bench_latency_spread_cycles=0 lookups_g_per_s=4.5005
  drc: the deck ran on 708 of the die's 3536 windows
signoff: every level and every own check passed
```

- The release bars compared both levels' figures with the committed record in `runs/signoff.csv`, written by the closure run of commit `958f219` (`runs/make_signoff_958f219.rst`), whose layouts the flow rebuilt unchanged at `6701e6d`.
- Nothing was open at `6701e6d` (its list `signoff/pending` was empty).
- Since then the benches `tb/lpm_pipe_tb.sv`, `tb/lpm_top_tb.sv` and `tb/lpm_tb_ecc.svh` are locked with the specification's limits, and the one list of open items is `tb/pending` (empty); `signoff/pending` is gone.
- Release notes, targets against results and the hand-off file list: `doc/release.rst`.
- Later commits add the 1,250 MHz grade and change files that both grades use (section Status), so this tree no longer rebuilds release 1.0's layouts; check out `6701e6d` for them.

## Speed grade 1,250 MHz (in progress)

A faster bin of the same hard macro: `clk` at 800 ps, 5.0 G lookups/s, with release 1.0's function, ports, pins, outline and latency (`doc/speed_grade.rst`).
`GRADE=1250` builds it from this tree; the levels are `lpm_pipe_1250` and `lpm_top_1250`.
The grade is not signed off: no closure or release run of the grade yet, and the request ports' token bit misses hold.
Figures come from the grade's layouts built at commit `834f5b5`, with `FLOW_THREADS=4` in a scratch clone (the partition's layout is the same as at `37d3bf6`; `runs/pipe_1250.rst`, `runs/top_1250.rst`, `runs/top_1250_eco.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, `lpm_pipe_1250` | SIGNOFF PASS | every check passed but `record` (no record yet): setup +16.4 ps (SS), hold +6.4 ps (FF), IR 0.264 %, 64.4 mW | `signoff run signoff/lpm_pipe_1250.toml` on the layout of `37d3bf6`, not a closure run |
| Sign-off, `lpm_top_1250` | SIGNOFF PASS | on the ECO layout of `834f5b5`, `power`, `electrical` and `clocks` passed and the run was stopped before `slack` ended; a trial on the layout of `37d3bf6` failed on slack (request ports, in `tb/pending`) and electrical (`rst_n` unbuffered, mended since `e1db43c`); 25 checks passed (`runs/signoff_trial_1250.rst`) | `signoff run signoff/lpm_top_1250.toml`, trial |
| Top, final timing, one corner a session, `func` and `shift` | met | all met but the token bit `u_req_west.control_out[4]`: hold -17.6 ps (FF), -8.1 ps (TT); SS setup +2.3 ps, SS hold +4.2 ps | `make flow-top GRADE=1250` (`flow/timing.tcl`) |
| Every path, flat, SS and FF, `func` and `shift` | met | all met but the token bit: hold -17.8 ps (FF); request ports setup +1.8 ps (SS); next worst setup +16.4 ps (L2 read, estimate), hold +6.5 ps (top, FF) | `make flat-timing GRADE=1250` |
| Partition port budgets, flat | held | held in every group at SS and FF; closest `scan_in` 529.6 of 565 ps, `flags` 569.8 of 620 ps | same |
| SLVT share | at most 35 % | partition 19.3 % (4,491 cells), top 1.4 % (359 cells) | the flow's stage summaries |
| Cells, top | at most 28,000 | 26,243, of them 769 hold cells and 2,515 pads of the ECO stage | same |
| Update hops | met | worst +110.0 ps with stations at seams 1, 2 and 3 (release at 800 ps: -30.3 ps) | flat timing |
| Bus plan and bus routes of the grade | matched | `make check-routed GRADE=1250` passes (bus plan, outline, bump points, bus routes) | layouts of `834f5b5` |
| Clock-slew aim, 45 ps at SS, at register, gate and memory clock pins | met | at most 39.9 ps (partition, layout of `37d3bf6`), 44.5 ps (top, layout of `834f5b5`) | `make measure-clock-lpm_pipe measure-clock-lpm_top GRADE=1250` |
| Port registers from the mean clock arrival, per clock | `clk` 40 ps, `hclk` 125 ps | `clk`: partition 6.1 ps, top 11.7 ps (FF); `hclk`: top 41.8 ps (SS) | same |
| Base grade netlists | unchanged | synthesis byte-identical to release 1.0; release 1.0's final netlists EQUIVALENT to the current RTL | `make synth-pipe synth-top`; `make equiv-final EQ_LAYOUT_DIR=` the release run's layout folder |

- Open: the token bit of the request register, the idle-slot decision. Its setup path is a valid bit's fall through a five-input OR, its hold path another valid bit's rise; at 800 ps its window would need a delay cell that gives a ps of FF hold for under 1.3 ps of SS setup, and no cell of the kit does. Three attempts in the flow, then the ECO stage on the routed top (`flow/eco.tcl`), which closed the other 324 request endpoints (`runs/top_1250.rst`, `runs/top_1250_eco.rst`).
- Hand-off of the grade: `make handoff GRADE=1250 HANDOFF_REBUILD=0` passed on the layouts of `37d3bf6`; not yet on the ECO layouts.
- Not yet run: sign-off of the ECO layouts, the grade's closure and release runs, the top's IR and power.

## Status

Closed (base grade, release 1.0):

- The release run again at commit `932baef`, after the benches joined the lock: both levels SIGNOFF PASS under the release bars, every own check and measure passed (`runs/make_signoff_932baef.rst`).
- Later commits change files that both grades use (the gated clock leaves, the timing views, the constraints' grade switch, the RTL's assertions, a port buffer on inputs into plain flops), and the base grade's top moved with them. The closure run of commit `c9ef6e2` (`make signoff SIGNOFF_RUN_FLAGS=--record` from a fresh clone into an empty build folder) gave SIGNOFF PASS at both levels with every own check and measure passed, and renewed the record in `runs/signoff.csv`: top setup +35.8 ps (SS), hold +5.4 ps (FF), 293.8 mW, IR at the partitions' pins VDD 1.639 % and VSS 1.916 % (`runs/make_signoff_c9ef6e2.rst`). The partition is as released.
- The release run on that record at commit `6e09330` (`make signoff SIGNOFF_RUN_FLAGS=--release`, after the grade's ECO stage changed `flow/flow.mk` and `flow/6_final.tcl`): both levels SIGNOFF PASS under the release bars, `record` passed at both (the figures equal the closure run's), every own check and measure passed, 6,917 s (`runs/make_signoff_6e09330.rst`).
- Both levels give SIGNOFF PASS under the release bars, from one `make signoff` in a clean clone (above).
- Own checks in that run: `check-flow`, `check-routed` (bus plan, outline, bump points and bus routes), `check-scan` (all ten chains), `check-reset`, `equiv-final`, `flat-timing` (func and shift at SS and FF, port budgets held), and every measure (`make measure`).
- The flow's final timing equals sign-off's to 0.1 ps at both levels, in both modes and at SS, TT and FF: it runs in openroad on openroad's extraction of the final DEF, with the clock gates' arcs read as sign-off reads them (`runs/flow_signoff_agreement.rst`).
- CI (`.ci/run`, which runs `make test`) passed in a clean clone of commit `a4b379d` in 14.2 minutes beside a sign-off run (at `8ed7100`: 28.7 minutes; at `2f989fa`: 16.8 minutes; at `b5e80f8`: 13.7 minutes alone on the machine).

Open, and known weaknesses:

- Release 1.0 misses the flow's own clock slew aim, 45 ps at SS, on 32 register clock pins of `u_ahb.leaf` at up to 60.9 ps (the tree builder's leaf buffer at the edge of the south-west placement region). The tree now moves the gated leaves to their registers' centre inside their region (trial C of `runs/top_clock_slew.rst`); the base grade's closure run of `c9ef6e2` measured at most 43.5 ps at SS at every register, gate and memory clock pin, and the grade's top of `834f5b5` 44.5 ps. Sign-off read 54.8 ps at TT on release 1.0 against its 60 ps limit.
- Sign-off's port-skew figure of release 1.0, 39.2 ps, is `hclk`'s (bar 125 ps at the grade); `clk`'s port registers lie within 15.0 ps (FF) of their mean arrival, against 44.4 ps.
- The top's flow times the partition ports against the partition's timing view, not against the port budgets; flat timing holds the top to the budgets and fails beyond them (`constraints/lpm_pipe.sdc`, port budgets).
- The stages before the final timing repair on the router's timer and extraction, which read the top's FF hold 3.7 ps above sign-off's; the worst hold margins are thin: +4.0 ps at the top and +5.6 ps in the partition at sign-off, +4.2 ps flat.
- Release 1.0's timing models and hand-off SDC were written on the router's extraction, with the SDC's reference registers picked by the mean-arrival helper's reduced form. The tree now writes the models in the router on the final extraction and the SDC in openroad with sign-off's reference registers (`make check-views-reference`); no signed-off layout has them yet.
- The bus route figures (`plan/bus_routes.tsv`) are measured layouts with margins, not derived from the floorplan; they catch growth and misplacement only.
- The DRC deck judges a draw of windows: 78 of the partition's 390 and 708 of the top's 3,536.
- The kit ships no memory layout. The memories in the GDS are drawn from their abstracts (outline and pins); the memories' insides are neither drawn nor checked.
- Every path through a memory is timed on a typical-only view with a 10 % derate, so those slacks are estimates.
- Mutant survivors that show at no port within the specification: `lpm_pipe` 94 (the node buffer stays armed after a root or L1 write until the next beat); `lpm_top` 0 (a two-beat node sends four beats, which only delays the token), 99 and 100 (a valid held one cycle inside a core reset that lasts at least 16 cycles) and 101 (counter saturation, about 2^32 events).
- The request inputs carry 681 hold cells on 320 bits: the 5 % derate on about 300 ps of top clock latency at FF, with no reconvergence credit on a port path (`runs/top_hold_buffers.rst`).

## RTL freeze and outline

The RTL was frozen at commit `3660728` for release 1.0.
After the freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit.
Since then `rtl/` gained the 1,250 MHz grade's update stations and encoder split, behind defines that only that grade's design file sets (flat timing of the release layouts at 800 ps, `runs/grade_1250_baseline.rst`), and the update order assertions of `lpm_top` (review finding DR-12); the base grade's synthesised netlists are unchanged.
The outline below is frozen with it; `plan/outline.tsv` lists it, and `make check-flow check-routed` fail on a layout that differs.

| Item | Value |
|---|---|
| Die | 1,038.690 x 338.310 um (3.07:1) |
| Partition `lpm_pipe` | 253.962 x 148.770 um, four in a row at y = 184.140 um, in R0 |
| Partition x | 5.424, 263.376, 521.328 and 779.328 um |
| Channels between partitions | 3.990, 3.990 and 4.038 um (at most 8 um) |
| Margins | 5.424 um west, 5.400 um east and north |
| South strip | 184.140 um high, the full die width |
| Pin edges, top | requests west (M6), responses east (M6), AHB, scan, clocks and resets south (M5) |
| Pin edges, partition | all signal pins on the south edge (M5), supply pins on the M6 straps |
| Layers | partition M1 to M6; top M1 to M7, with M8 and M9 for power |

## Build and test

You need these installed tools: `signoff` (the sign-off command), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, Verilator, OpenSTA and OpenROAD (final extraction and timing, flat timing, measures and pictures), KLayout's Python module (the GDS stream), Python 3.11 and GNU make.

| Command | What it does |
|---|---|
| `make test` | The test that CI runs: model tests, vectors, sign-off's source checks with both benches, coverage and mutants, synthesis, the partition placed, equivalence of its placed netlist, early constraint checks and the own layout checks |
| `make bench` | Both benches in Verilator |
| `make bench-fourstate` | Both benches in the four-state simulator |
| `make synth-pipe synth-top` | Synthesis of each level |
| `make place-pipe place-top` | Floorplan, scan and placement of each level |
| `make flow-pipe flow-top` | Each level from synthesis to GDS and views |
| `make handoff` | Both levels built, and their hand-off views gathered in `build/handoff`; `HANDOFF_REBUILD=0` takes the routed layouts as they stand |
| `make flat-timing` | Both levels timed flat with their parasitics |
| `make equiv-final` | Both final netlists proved equal to the RTL |
| `make check-scan check-reset measure` | Scan shift through every chain, four-state reset check, layout measures |
| `make check-flow check-routed` | Own checks: utilisation, SLVT share, bus plan, floorplan and outline, placed and routed |
| `make signoff` | Both levels rebuilt to GDS, sign-off of the partition, then the top, each with `--record`, the own checks beside the top, then the measures |
| `make signoff SIGNOFF_RUN_FLAGS=--release` | The same with the release bars, against the committed record in `runs/signoff.csv` |

`GRADE=1250` on any of these commands builds the 1,250 MHz grade (clk 800 ps) from the same tree, from `designs/LEVEL_1250.json`, `flow/LEVEL_1250.cfg.tcl` and `signoff/LEVEL_1250.toml`, into `build/syn_1250`, `build/flow_1250`, `build/flat_1250` and the like; without it the base grade builds as released.
`make signoff-ci-1250` runs sign-off's source checks, benches, coverage and mutants of the grade's two levels, which CI leaves out.

Make `build/` a link to a folder outside the checkout before you start, for example `ln -s /var/cache/panpipe/build build`.
A stage is redone only when the content of one of its inputs changes.

## Documents

- `doc/spec.rst`: the specification.
- `doc/interface.rst`: ports, register map and the outcome wherever requests meet.
- `doc/floorplan.rst`: outline, macros, pins, grid and placement results.
- `doc/integration.rst`: hand-off views and how to place the block.
- `doc/flat_timing.rst`: flat timing across both levels.
- `doc/release.rst`: release notes for version 1.0.
- `doc/speed_grade.rst`: the 1,250 MHz speed grade: what changed and why, paths per class, SLVT, open items.
- `doc/measures.rst`: utilisation, clocks, SLVT share, cells and IR drop.
- `doc/design_review.rst`: review findings with their tests.
- `plan/bus_plan.tsv`: the bus plan that the floorplan reads and the bus-plan check holds the layout to.
- `plan/bus_routes.tsv`: each bus hop's layers, repeaters and length, which the bus route check holds the routed top to; `doc/bus_plan.rst` is the chapter for integration.
- `runs/`: one table of the runs and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, with versions.
