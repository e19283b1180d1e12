# Panpipe-LPM

Panpipe-LPM is a longest-prefix-match engine for the IPv6 /64 forwarding stage of a line card with four packet pipes, in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C).
Each pipe has its own search partition `lpm_pipe`, a four-level range-search B-tree of sorted interval endpoints with SEC-DED protected nodes in 12 SRAMs, and answers one lookup per cycle.
The top `lpm_top` holds the request intake, a 32-bit AHB-Lite slave, the update engine that writes all four replicas, the result tables (8 SRAMs) and the long buses between them.
The four partitions stand in one row along the north edge of the die, and the top takes the south strip.

![Routed top level](doc/img/lpm_top_route.png)

The picture is the base grade's routed top of this tree, from the flow of commit `879fd3f`, the layouts of that commit's release run (`runs/make_signoff_879fd3f.rst`); `doc/img/lpm_top_1250_route.png` is the 1,250 MHz grade's, from its closure run of `879fd3f`.

## Targets and results

### Base grade, 1.125 GHz

Every figure comes from the release run of the base grade at commit `879fd3f`, the commit crossing fix: `make signoff SIGNOFF_RUN_FLAGS=--release FLOW_THREADS=8 SIGNOFF_CORES=10` in a fresh clone, on the record of the closure run of `c9ef6e2` (`runs/make_signoff_879fd3f.rst`), unless the row names another run.
The top failed that run on `record` alone, since its figures moved with the new RTL; every other check and every own check passed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, `lpm_pipe` | SIGNOFF PASS | SIGNOFF PASS under the release bars: setup +12.6 ps (SS), hold +5.6 ps (FF) | `signoff run signoff/lpm_pipe.toml --release` |
| Sign-off, `lpm_top` | SIGNOFF PASS | not met: SIGNOFF FAIL on `record` alone (cell area 3,624.9 um2 against 3,489.6 recorded, 2,224 excepted endpoints against 2,220); 29 checks passed: setup +26.7 ps (SS), hold +5.4 ps (FF) | `signoff run signoff/lpm_top.toml --release` |
| Lookups per cycle | 4 | 4.000 | `lpm_top_tb` run `workload` |
| Throughput at 888.8 ps | 4.5 G lookups/s | 4.50 G lookups/s | sign-off `goals` |
| Latency, west request register to east response register | at most 25 cycles | 20 cycles | every `lpm_top_tb` run |
| Latency spread over the four pipes | 0 | 0 cycles | every `lpm_top_tb` run |
| Top register-to-register paths, flat, SS and FF | met | met: setup +82.3 ps (SS), hold +5.4 ps (FF) | `make flat-timing` |
| Every path, flat, SS and FF, `func` and `shift` | met | met: worst setup +18.7 ps (a memory read, estimate; +32.0 ps extracted), worst hold +5.4 ps (FF, top registers) | `make flat-timing` |
| Partition port budgets, flat | held | held in every group; closest `scan_in`, 564.7 ps of 620 ps, and `flags`, 634.5 ps of 700 ps (`doc/integration.rst`) | `make flat-timing` |
| Bus plan matched by the routed layout | matched | route, layers, stations, repeaters and pins held on both levels | `make check-routed` |
| Feedthroughs identical in all four partitions | identical | none: every bus runs in the strip; one partition layout placed four times | `make check-routed` |
| Port registers from the mean clock arrival | at most 44.4 ps (5 %) | `clk`: partition 7.6 ps (FF), top 9.5 ps (SS); `hclk`: top 28.4 ps (SS), bar 125 ps | `make measure`, sign-off `clocks` |
| Clock-pin slew at TT | at most 60 ps | partition 30.6 ps, top 30.2 ps | sign-off `clocks` |
| Clock slew at SS, the flow's aim | 45 ps | partition 39.3 ps, top 40.2 ps | `make measure` |
| Static IR drop per rail | partition 1.0 %, top 2.0 %, both added 3 % | partition VDD 0.351 %, VSS 0.343 %; top at the partitions' pins VDD 1.639 %, VSS 1.916 %; sum VDD 1.991 %, VSS 2.259 % | `make measure` on sign-off `ir` of both levels |
| Die area | at most 37,782 um2 (partition), 351,400 um2 (top) | 37,782 um2, 351,399 um2 | sign-off `goals` |
| Die aspect, channels between partitions | about 3:1, at most 8 um | 1,038.69 x 338.31 um (3.07:1), 4.0 um | `plan/outline.tsv`, `make check-routed` |
| Partition utilisation at start | 56 % | 56.38 % | `make measure` |
| SLVT share | at most 35 % | 0 % both levels | `make measure` |
| Cells as placed, all levels | about 118,000 | 114,237 (4 x 22,725 + 23,337), -3.2 % | `make measure` |
| SRAMs | 56 | 56 | `make measure` |
| Flow's final slack against sign-off, SS and FF | within 5 ps | 0.0 ps at both levels | `make measure` |
| Equivalence, final netlists against RTL | proved | both levels | `make equiv-final` |
| Scan shift, four-state reset | pass | all ten chains shift; no control output unknown after reset | `make check-scan check-reset` |
| Mutants caught (release bars) | 85 % and 70 % | `lpm_pipe` 30 of 30 and 19 of 20; `lpm_top` 28 of 30 and 17 of 20 | sign-off `mutants` |
| Line and branch coverage | 90 % | `lpm_pipe` 100 % and 100 %; `lpm_top` 99.4 % and 98.5 % (the locked bench alone) | sign-off `coverage` |
| Hand-off views | written and checked | PASS; port delays name sign-off's reference registers at both levels | `make handoff HANDOFF_REBUILD=0`, `make check-views-reference` on the layouts of this run |

`NB`, the boundaries per node, is 7: the largest value accepted (5 to 7), and the one whose partition comes nearest 26,000 cells.

## After release 1.1: the commit crossing fix

Commit `879fd3f` changes the top's RTL, which both grades share, for two faults of the commit crossing under resets that release 1.1 carries (`doc/design_review.rst`, DR-16 and DR-17):

- A commit that the engine had taken was lost when `hresetn` and then `rst_n` met it; `busy` fell and every pipe kept the old node.
- An AHB reset acting one `hclk` edge after a `COMMIT`'s data phase could clear `INJECT` before the engine copied it, so the node landed without its flips.

Now the AHB reset drops the commit request only while the AHB side sees the core in reset, `INJECT` clears only with no request up, and the engine starts a commit only once it sees the new flop `core_seen_running` (`doc/spec.rst`, sections Commit crossing and Resets).
`tests/lpm_top_commit_tb.sv` has a run for each fault and one for both resets; all three fail on the RTL before the fix and pass after it (`runs/commit_crossing_879fd3f.rst`).

| Grade | Level | Run at `879fd3f` | Verdict |
|---|---|---|---|
| Base | `lpm_pipe` | release run (`--release`) | SIGNOFF PASS |
| Base | `lpm_top` | release run (`--release`) | SIGNOFF FAIL on `record` alone: the top's cell area and excepted endpoints moved with its RTL; 29 checks passed |
| 1,250 MHz | `lpm_pipe_1250` | closure run (`--record`) | SIGNOFF PASS, 28 checks passed |
| 1,250 MHz | `lpm_top_1250` | closure run (`--record`) | not finished (stopped in `faults` at the session limit): `slack` failed alone, since the token bit met hold and its pending row held nothing; every path meets in sign-off (setup +10.9 ps SS, hold +1.1 ps FF); 28 checks passed. Own flat timing fails on one request data bit (FF hold -0.2 ps) |

- Base grade: the release run passed every own check and measure; `signoff run signoff/lpm_top.toml --record --only placement,exceptions` then renewed the two moved figures in `runs/signoff.csv`. The base grade is not signed off on `879fd3f` until a release run passes on that record.
- No release is cut from `879fd3f` yet; release 1.1 stays the last signed-off tree.

## Release 1.1

Release 1.1 is the tree at commit `6e09330`: the base grade, signed off again, and the 1,250 MHz grade, not signed off.
It carries the two commit crossing faults above.

| Grade | Level | Run at `6e09330` | Verdict |
|---|---|---|---|
| Base, 1.125 GHz | `lpm_pipe` | release run (`--release`) | SIGNOFF PASS |
| Base, 1.125 GHz | `lpm_top` | release run (`--release`) | SIGNOFF PASS |
| 1,250 MHz | `lpm_pipe_1250` | closure run (`--record`) | SIGNOFF PASS |
| 1,250 MHz | `lpm_top_1250` | closure run (`--record`) | SIGNOFF OPEN, not signed off: the token bit's hold (`tb/pending`) |

```text
SIGNOFF PASS lpm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
signoff: every level and every own check passed
```

```text
SIGNOFF PASS lpm_pipe_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF OPEN lpm_top_1250 (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, record
  fail hold/func/FF: -0.017601 ns (at least 0), req1_valid to u_req_west.control_out[4]$_SDFF_PP0_/D; 1 of 13077 endpoints miss
signoff: flat-timing FAILED (func_ff and shift_ff, the same endpoint, -17.8 ps)
measure: PASS every measure of both levels
```

- Base grade: `make signoff SIGNOFF_RUN_FLAGS=--release` on the record of the closure run of `c9ef6e2`; `record` passed at both levels, and every own check and measure passed (`runs/make_signoff_6e09330.rst`).
- 1,250 MHz grade: `make signoff GRADE=1250 SIGNOFF_RUN_FLAGS=--record` from a fresh clone into an empty build folder at `FLOW_THREADS=4`; it wrote the grade's record in `runs/signoff.csv` (`runs/make_signoff_1250_6e09330.rst`). No release run of the grade: the release bars fail on the open item.
- Release notes with both grades' targets against results, power by class side by side and the hand-off files: `doc/release.rst`.

## Release 1.0

Release 1.0 is the base grade at commit `6701e6d`, signed off by `make signoff SIGNOFF_RUN_FLAGS=--release FLOW_THREADS=8 SIGNOFF_CORES=8` from a fresh clone into an empty build folder (`runs/make_signoff_6701e6d.rst`): both levels SIGNOFF PASS, every own check and measure passed, 2 h 13 min.
Later commits add the 1,250 MHz grade and change files that both grades use (section Status), so this tree no longer rebuilds release 1.0's layouts; check out `6701e6d` for them.

## Speed grade 1,250 MHz

A faster bin of the same hard macro: `clk` at 800 ps, 5.0 G lookups/s, with release 1.0's function, ports, pins, outline and latency (`doc/speed_grade.rst`).
`GRADE=1250` builds it from this tree; the levels are `lpm_pipe_1250` and `lpm_top_1250`.
The grade is not signed off.
Its closure run of `879fd3f` (section After release 1.1, `runs/make_signoff_1250_879fd3f.rst`) found the token bit met in the new top layout, but failed `slack` on the token bit's pending row, which then held nothing, and flat timing on one request data bit (FF hold -0.2 ps).
The table below is from the grade's closure run at commit `6e09330`, on the RTL before the commit crossing fix: `make signoff GRADE=1250 SIGNOFF_RUN_FLAGS=--record FLOW_THREADS=4 SIGNOFF_CORES=12` in a fresh clone with an empty build folder (`runs/make_signoff_1250_6e09330.rst`), unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, `lpm_pipe_1250` | SIGNOFF PASS | SIGNOFF PASS: setup +16.4 ps (SS), hold +6.4 ps (FF) | `signoff run signoff/lpm_pipe_1250.toml --record` |
| Sign-off, `lpm_top_1250` | SIGNOFF PASS | SIGNOFF OPEN, not signed off: 29 checks passed; `slack` open on the token bit `u_req_west.control_out[4]`, hold -17.6 ps (FF), -8.1 ps (TT); setup +2.3 ps (SS) | `signoff run signoff/lpm_top_1250.toml --record` |
| Throughput at 800 ps | 5.0 G lookups/s | 5.0 G lookups/s (4 lookups per cycle) | sign-off `goals` |
| Latency; spread over the four pipes | at most 25 cycles; 0 | 20 cycles; 0 | every `lpm_top_tb` run |
| Every path, flat, SS and FF, `func` and `shift` | met | all met but the token bit: hold -17.8 ps (FF); request ports setup +1.8 ps (SS); next worst setup +16.4 ps (L2 read, estimate), hold +6.5 ps (top, FF) | `make flat-timing GRADE=1250` |
| Partition port budgets, flat | held | held in every group at SS and FF; closest `scan_in` 529.6 of 565 ps, `flags` 569.8 of 620 ps | same |
| Update hops | met | worst +110.0 ps with stations at seams 1, 2 and 3 (release at 800 ps: -30.3 ps) | same |
| Static IR drop per rail | partition 0.7 %, top 2.3 %, both added 3 % | partition VDD 0.259 %, VSS 0.264 %; top at the partitions' pins VDD 1.764 %, VSS 2.062 %; sum VDD 2.023 %, VSS 2.326 % | `make measure` on sign-off `ir` of both levels |
| Power at TT | reported | partition 64.36 mW, top 316.95 mW (base 59.80 and 293.78 mW); by class in `doc/release.rst` | sign-off `power` |
| SLVT share | at most 35 % | partition 19.3 % (4,491 of 23,239 cells), top 1.4 % (359 of 26,243) | `make measure` |
| Cells as placed | top at most 28,000; about 118,000 in all | top 26,243 (769 hold cells, 2,515 pads of the ECO stage); 119,199 in all (+1.0 %) | `make measure` |
| Port registers from the mean clock arrival, per clock | `clk` 40 ps, `hclk` 125 ps | `clk`: partition 6.1 ps, top 11.7 ps (FF); `hclk`: top 41.8 ps (SS) | `make measure`; sign-off `clocks` |
| Clock slew at SS, the flow's aim; at TT | 45 ps; 60 ps | SS: partition 39.9 ps, top 44.5 ps; TT: top 34.4 ps | `make measure`; sign-off `clocks` |
| Bus plan and bus routes of the grade | matched | PASS (bus plan, outline, bump points, bus routes) | `make check-routed GRADE=1250` |
| Equivalence, scan shift through all ten chains, four-state reset | pass | pass | `make equiv-final check-scan check-reset GRADE=1250` |
| Flow's final slack against sign-off | within 5 ps | 0.0 ps at both levels | `make measure` |
| Hand-off views | written and checked | PASS; port delays name sign-off's reference registers | `make handoff GRADE=1250 HANDOFF_REBUILD=0`; `make check-views-reference GRADE=1250` with the grade's sign-off folders named |
| Base grade netlists | unchanged | synthesis byte-identical to release 1.0; release 1.0's final netlists EQUIVALENT to the current RTL | `make synth-pipe synth-top`; `make equiv-final EQ_LAYOUT_DIR=` the release run's layout folder |

- Open: the token bit of the request register, the idle-slot decision. Its setup path is a valid bit's fall through a five-input OR, its hold path another valid bit's rise; at 800 ps its window would need a delay cell that gives a ps of FF hold for under 1.3 ps of SS setup, and no cell of the kit does. Three attempts in the flow, then the ECO stage on the routed top (`flow/eco.tcl`), which closed the other 324 request endpoints (`runs/top_1250.rst`, `runs/top_1250_eco.rst`).
- Not run: the grade's release run, which fails while the token bit is open.

## Status

Closed:

- Commit crossing under resets (DR-16, DR-17): fixed in the RTL at `879fd3f`; the three runs of `tests/lpm_top_commit_tb.sv`, the locked benches, coverage and mutants pass in both grades' sign-off runs of `879fd3f`; `equiv-final` proved both grades' final netlists equal to the RTL.
- Base grade, release 1.1: the release run of `6e09330` passed at both levels, with every own check and measure (`runs/make_signoff_6e09330.rst`), on the record of the closure run of `c9ef6e2`.
- Base grade, `879fd3f`: the release run passed every check of both levels but the top's `record`, and every own check and measure; the two moved figures are renewed in `runs/signoff.csv` (`runs/make_signoff_879fd3f.rst`). The partition is as released.
- Own checks in each grade's run: `check-flow`, `check-routed` (bus plan, outline, bump points and bus routes), `check-scan` (all ten chains), `check-reset`, `equiv-final`, `flat-timing` (func and shift at SS and FF, port budgets held), and every measure (`make measure`).
- The flow's final timing equals sign-off's to 0.0 ps at both levels of both grades, in both modes and at SS, TT and FF: it runs in openroad on openroad's extraction of the final DEF, with the clock gates' arcs read as sign-off reads them (`runs/flow_signoff_agreement.rst`).
- Timing views and hand-off SDC: each timing model is written in a session of its own corner on the final extraction, without a driving cell on the inputs; each SDC's port delays name sign-off's reference registers. `make handoff HANDOFF_REBUILD=0` and `make check-views-reference` passed on the base layouts of the release run of `6e09330` and, with `GRADE=1250`, on the grade's layouts of its closure run.
- The flow's own clock slew aim, 45 ps at SS at every register, gate and memory clock pin: base 39.3 ps (partition) and 40.2 ps (top) at `879fd3f`, grade 39.9 ps and 44.5 ps at `6e09330` (release 1.0's top missed it at `u_ahb.leaf`, 60.9 ps; `runs/top_clock_slew.rst`).
- CI (`.ci/run`, which runs `make test`) passed in a clean clone of commit `2bcd0c3` in 949 s (15.8 minutes) beside the base grade's top sign-off (at `367fcca`: 13.3 minutes, the machine otherwise quiet).

Open, and known weaknesses:

- Base grade: not signed off on `879fd3f`; a release run on the renewed record (about 2 h 15 min alone on the machine) has not been made. Release 1.1 (`6e09330`) stays the signed-off tree and carries the commit crossing faults.
- 1,250 MHz grade: not signed off. In its closure run of `879fd3f` the token bit met hold, so sign-off's `slack` failed the token bit's pending row, which held nothing; the row is now dropped from `tb/pending`, and no sign-off has run without it. Flat timing fails on one request data bit, `req3_key[13]` into `u_req_west.data_out[253]`, FF hold -0.2 ps (sign-off on the partitions' views: +1.1 ps). No release run of the grade.
- The 1,250 MHz grade's request inputs carry the ECO stage's LVT pads (2,515 at `6e09330`), with +1.8 ps of flat SS setup left at `6e09330` and +13.5 ps at `879fd3f`; the update rows and the `pipe1-RT1` indices of `plan/bus_routes_1250.tsv` are set from one routed top of the grade (`37d3bf6`), where the base grade's rule took three layouts; its other rows are the base grade's.
- `make tools-check` does not test that `FLOW_HOME` is set; `.ci/run` under `env -i` at `9ff3e71` stopped in synthesis for want of it (section Build and test).
- `make check-views-reference` reads the base grade's sign-off folders unless the grade's are named (`VIEWS_REFERENCE_lpm_pipe`, `VIEWS_REFERENCE_lpm_top`).
- Sign-off's port-skew figure is `hclk`'s at both grades' tops (28.4 ps base at `879fd3f`, 41.8 ps grade at `6e09330`; bar 125 ps in sign-off's `clocks`); `clk`'s port registers lie within 11.7 ps of their mean arrival at both.
- The tops' flow times the partition ports against the partition's timing view, not against the port budgets; flat timing holds the tops to the budgets and fails beyond them (`constraints/lpm_pipe.sdc`, port budgets).
- The stages before the final timing repair on the router's timer and extraction; the worst hold margins are thin: base top +5.4 ps and partition +5.6 ps at sign-off (FF), grade partition +6.4 ps, grade top +1.1 ps (request data bits).
- The bus route figures (`plan/bus_routes.tsv`) are measured layouts with margins, not derived from the floorplan; they catch growth and misplacement only.
- The DRC deck judges a draw of windows: 78 of the partition's 390 and 708 of the top's 3,536.
- The kit ships no memory layout. The memories in the GDS are drawn from their abstracts (outline and pins); the memories' insides are neither drawn nor checked.
- Every path through a memory is timed on a typical-only view with a 10 % derate, so those slacks are estimates.
- Mutant survivors of the base release run of `879fd3f`, which counts the locked benches alone: `lpm_pipe` 94 (the node buffer stays armed after a root or L1 write until the next beat); `lpm_top` 99 and 100 (a valid held one cycle inside a core reset that lasts at least 16 cycles) and 101 (counter saturation, about 2^32 events), which show at no port within the specification; `lpm_top` 0 (a two-beat node sends four beats, which only delays the token) and 23 (the AHB reset never drops the commit request, so a commit that both resets should lose completes), which the extra benches catch (`lpm_top_slot_tb` and `lpm_top_commit_tb` run `both_resets_drop`, in `make test`'s source checks) but a release does not count.
- Release 1.0's request inputs carried 681 hold cells on 320 bits: the 5 % derate on about 300 ps of top clock latency at FF, with no reconvergence credit on a port path (`runs/top_hold_buffers.rst`).

## RTL freeze and outline

The RTL was frozen at commit `3660728` for release 1.0.
After the freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit.
Since then `rtl/` gained the 1,250 MHz grade's update stations and encoder split, behind defines that only that grade's design file sets (flat timing of the release layouts at 800 ps, `runs/grade_1250_baseline.rst`), the update order assertions of `lpm_top` (review finding DR-12), and at `879fd3f` the commit crossing fix in `lpm_ahb`, `lpm_update` and `lpm_top` (defect report on the commit crossing under resets; findings DR-16 and DR-17), which changes the top of both grades; the base grade's partition netlist is unchanged.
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
The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`, and `FLOW_HOME` must be set in the environment (`/opt/orfs/flow` on the build machine); `make tools-check` does not test it, and synthesis stops with `can't read "::env(FLOW_HOME)"` without it (seen when `.ci/run` ran under `env -i` at `9ff3e71`).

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
- `doc/release.rst`: release notes for versions 1.1 and 1.0.
- `doc/speed_grade.rst`: the 1,250 MHz speed grade: what changed and why, paths per class, SLVT, open items.
- `doc/measures.rst`: utilisation, clocks, SLVT share, cells and IR drop.
- `doc/design_review.rst`: review findings with their tests.
- `plan/bus_plan.tsv`: the bus plan that the floorplan reads and the bus-plan check holds the layout to.
- `plan/bus_routes.tsv`: each bus hop's layers, repeaters and length, which the bus route check holds the routed top to; `doc/bus_plan.rst` is the chapter for integration.
- `runs/`: one table of the runs and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, with versions.
