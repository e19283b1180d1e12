# Panpipe-LPM

Panpipe-LPM is a longest-prefix-match engine for the IPv6 /64 forwarding stage of a line card with four packet pipes, in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C).
Each pipe has its own search partition `lpm_pipe`, a four-level range-search B-tree of sorted interval endpoints with SEC-DED protected nodes in 12 SRAMs, and answers one lookup per cycle.
The top `lpm_top` holds the request intake, a 32-bit AHB-Lite slave, the update engine that writes all four replicas, the result tables (8 SRAMs) and the long buses between them.
The four partitions stand in one row along the north edge of the die, and the top takes the south strip.

![Routed top level](doc/img/lpm_top_route.png)

The picture is the base grade's routed top of this tree, from the flow of commit `879fd3f`, the layouts of the release run of `12b9afa` (`runs/make_signoff_12b9afa.rst`); `doc/img/lpm_top_1250_route.png` is the 1,250 MHz grade's, from the flow of its closure run of `5e032dd` (`runs/make_signoff_1250_5e032dd.rst`).

## Targets and results

### Base grade, 1.125 GHz

Every figure comes from the release run of the base grade at commit `12b9afa`: `make signoff SIGNOFF_RUN_FLAGS=--release FLOW_THREADS=8 SIGNOFF_CORES=10` on the layouts of commit `879fd3f`, the commit crossing fix, against the record of the closure run of `c9ef6e2` with the top's two renewed rows (`runs/make_signoff_12b9afa.rst`), unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, `lpm_pipe` | SIGNOFF PASS | SIGNOFF PASS under the release bars: setup +12.6 ps (SS), hold +5.6 ps (FF) | `signoff run signoff/lpm_pipe.toml --release` |
| Sign-off, `lpm_top` | SIGNOFF PASS | SIGNOFF PASS under the release bars: setup +26.7 ps (SS), hold +5.4 ps (FF) | `signoff run signoff/lpm_top.toml --release` |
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

## Release 1.2: the commit crossing fix

Release 1.2 is this tree: the base grade signed off under the release bars, and the 1,250 MHz grade SIGNOFF PASS at both levels in its closure run, not yet run under the release bars.
Commit `879fd3f` changes the top's RTL, which both grades share, for two faults of the commit crossing under resets that release 1.1 carries (`doc/design_review.rst`, DR-16 and DR-17):

- A commit that the engine had taken was lost when `hresetn` and then `rst_n` met it; `busy` fell and every pipe kept the old node.
- An AHB reset acting one `hclk` edge after a `COMMIT`'s data phase could clear `INJECT` before the engine copied it, so the node landed without its flips.

The AHB reset drops the commit request only while the AHB side sees the core in reset, `INJECT` clears only with no request up, and the engine starts a commit only once it sees the flop `core_seen_running` (`doc/spec.rst`, sections Commit crossing and Resets).
`tests/lpm_top_commit_tb.sv` has a run for each fault and one for both resets; all three fail on the RTL before the fix and pass after it (`runs/commit_crossing_879fd3f.rst`).

| Grade | Level | Run | Verdict |
|---|---|---|---|
| Base | `lpm_pipe` | release run (`--release`) of `12b9afa` | SIGNOFF PASS |
| Base | `lpm_top` | release run (`--release`) of `12b9afa` | SIGNOFF PASS |
| 1,250 MHz | `lpm_pipe_1250` | closure run (`--record`) of `5e032dd` | SIGNOFF PASS |
| 1,250 MHz | `lpm_top_1250` | closure run (`--record`) of `5e032dd` | SIGNOFF PASS |

```text
SIGNOFF PASS lpm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
signoff: every level and every own check passed
```

```text
SIGNOFF PASS lpm_pipe_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS lpm_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, record
signoff: every level and every own check passed
```

- Base grade: `make signoff SIGNOFF_RUN_FLAGS=--release` at `12b9afa` on the layouts of `879fd3f`, against the record of the closure run of `c9ef6e2` with the top's cell area and excepted endpoints renewed after the fix (`runs/make_signoff_879fd3f.rst`, `runs/make_signoff_12b9afa.rst`); every own check and measure passed (8,156 s). The later commits change no input of the base grade's build: the grade's ECO stage, records and documents.
- 1,250 MHz grade: `make signoff GRADE=1250 SIGNOFF_RUN_FLAGS=--record` at `5e032dd`, whose ECO stage pads each request endpoint under 5 ps of hold once more; it wrote the grade's record in `runs/signoff.csv`, and every own check and measure passed (8,220 s, `runs/make_signoff_1250_5e032dd.rst`). The token bit, open in release 1.1, meets: sign-off setup +10.9 ps (SS), flat FF hold +2.0 ps at the request ports. A release run of the grade on that record has not been made.
- Release notes: `doc/release.rst`.

## Release 1.1

Release 1.1 is the tree at commit `6e09330`: the base grade, signed off again, and the 1,250 MHz grade, not signed off.
It carries the two commit crossing faults that release 1.2 mends.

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
Both levels pass sign-off in the grade's closure run; no release run of the grade has been made.
The table is from that closure run: `make signoff GRADE=1250 SIGNOFF_RUN_FLAGS=--record FLOW_THREADS=4 SIGNOFF_CORES=12` at commit `5e032dd` (`runs/make_signoff_1250_5e032dd.rst`), unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, `lpm_pipe_1250` | SIGNOFF PASS | SIGNOFF PASS: setup +16.4 ps (SS), hold +6.4 ps (FF) | `signoff run signoff/lpm_pipe_1250.toml --record` |
| Sign-off, `lpm_top_1250` | SIGNOFF PASS | SIGNOFF PASS: setup +10.9 ps (SS, the token bit), hold +3.3 ps (FF, a request data bit) | `signoff run signoff/lpm_top_1250.toml --record` |
| Release run of the grade | SIGNOFF PASS under the release bars | not run | - |
| Throughput at 800 ps | 5.0 G lookups/s | 5.0 G lookups/s (4 lookups per cycle) | sign-off `goals` |
| Latency; spread over the four pipes | at most 25 cycles; 0 | 20 cycles; 0 | every `lpm_top_tb` run |
| Every path, flat, SS and FF, `func` and `shift` | met | met: worst setup +13.5 ps (request ports, SS), +16.4 ps (L2 read, estimate); worst hold +2.0 ps (request ports, FF), +5.1 ps (top, FF) | `make flat-timing GRADE=1250` |
| Partition port budgets, flat | held | held in every group at SS and FF; closest `scan_in` 542.6 of 565 ps, `flags` 509.8 of 620 ps | same |
| Update hops | met | worst +100.1 ps (SS) with stations at seams 1, 2 and 3 (release at 800 ps: -30.3 ps) | same |
| Static IR drop per rail | partition 0.7 %, top 2.3 %, both added 3 % | partition VDD 0.259 %, VSS 0.264 %; top at the partitions' pins VDD 1.764 %, VSS 2.062 %; sum VDD 2.023 %, VSS 2.326 % | `make measure` on sign-off `ir` of both levels |
| Power at TT | reported | partition 64.36 mW, top 316.97 mW (base 59.80 and 293.70 mW); by class in `doc/release.rst` | sign-off `power` |
| SLVT share | at most 35 % | partition 19.3 % (4,491 of 23,239 cells), top 0 % | `make measure` |
| Cells as placed | top at most 28,000; about 118,000 in all | top 26,183 (2,809 hold cells, of them 2,112 pads of the ECO stage); 119,139 in all (+1.0 %) | `make measure` |
| Port registers from the mean clock arrival, per clock | `clk` 40 ps, `hclk` 125 ps | `clk`: partition 6.1 ps, top 8.6 ps (FF); `hclk`: top 33.1 ps (SS) | `make measure`; sign-off `clocks` |
| Clock slew at SS, the flow's aim | 45 ps | partition 39.9 ps, top 40.2 ps | `make measure` |
| Bus plan and bus routes of the grade | matched | PASS (bus plan, outline, bump points, bus routes) | `make check-routed GRADE=1250` |
| Equivalence, scan shift through all ten chains, four-state reset | pass | pass | `make equiv-final check-scan check-reset GRADE=1250` |
| Flow's final slack against sign-off | within 5 ps | 0.0 ps at both levels | `make measure` |
| Hand-off views | written and checked | PASS; port delays name sign-off's reference registers | `make handoff GRADE=1250 HANDOFF_REBUILD=0`; `make check-views-reference GRADE=1250` with the grade's sign-off folders named |

- The token bit of the request register, the idle-slot decision, missed FF hold by 17.6 ps in release 1.1; in the top laid out again at `879fd3f` its path meets (`runs/make_signoff_1250_879fd3f.rst`), and the ECO stage (`flow/eco.tcl`) closes the other 324 request endpoints, each under 5 ps of hold in its session padded once more at `5e032dd`.
- Not run: the grade's release run.

## Status

Closed:

- Commit crossing under resets (DR-16, DR-17): fixed in the RTL at `879fd3f`; the three runs of `tests/lpm_top_commit_tb.sv`, the locked benches, coverage and mutants pass in the base grade's release run of `12b9afa` and the 1,250 MHz grade's closure run of `5e032dd`; `equiv-final` proved both grades' final netlists equal to the RTL in those runs.
- Base grade, release 1.2: the release run of `12b9afa` passed at both levels, with every own check and measure (`runs/make_signoff_12b9afa.rst`), on the record of the closure run of `c9ef6e2` with the top's cell area and excepted endpoints renewed after the fix (`runs/make_signoff_879fd3f.rst`). The partition is as released in 1.1.
- 1,250 MHz grade, release 1.2: the closure run of `5e032dd` passed at both levels, with every own check and measure, and wrote the grade's record (`runs/make_signoff_1250_5e032dd.rst`). The token bit, open in release 1.1, meets.
- Own checks in each grade's run: `check-flow`, `check-routed` (bus plan, outline, bump points and bus routes), `check-scan` (all ten chains), `check-reset`, `equiv-final`, `flat-timing` (func and shift at SS and FF, port budgets held), and every measure (`make measure`).
- The flow's final timing equals sign-off's to 0.0 ps at both levels of both grades, in both modes and at SS, TT and FF: it runs in openroad on openroad's extraction of the final DEF, with the clock gates' arcs read as sign-off reads them (`runs/flow_signoff_agreement.rst`).
- Timing views and hand-off SDC: each timing model is written in a session of its own corner on the final extraction, without a driving cell on the inputs (the FF view's clock-to-output is FF's: 176.6 ps against 309.7 ps at SS on the `ix_valid` arc of the base partition, at the first slew and load); each SDC's port delays name sign-off's reference registers. `make handoff HANDOFF_REBUILD=0` and `make check-views-reference` passed on the base layouts of the release run of `12b9afa` and, with `GRADE=1250`, on the grade's layouts of its closure run of `5e032dd`.
- The flow's own clock slew aim, 45 ps at SS at every register, gate and memory clock pin: base 39.3 ps (partition) and 40.2 ps (top) at `12b9afa`, grade 39.9 ps and 40.2 ps at `5e032dd` (release 1.0's top missed it at `u_ahb.leaf`, 60.9 ps; `runs/top_clock_slew.rst`).
- CI (`.ci/run`, which runs `make test`) passed in a clean clone of commit `fd27130` in 1,015 s (16.9 minutes) beside the 1,250 MHz grade's top sign-off (at `367fcca`: 13.3 minutes, the machine otherwise quiet).

Open, and known weaknesses:

- 1,250 MHz grade: no release run has been made (about 2 h 15 min alone on the machine); the grade passes sign-off in a closure run only, whose record a release run would compare.
- Release 1.1 (`6e09330`) carries the commit crossing faults; release 1.2 mends them.
- The 1,250 MHz grade's request inputs carry the ECO stage's LVT pads (2,112 at `5e032dd`), with +13.5 ps of flat SS setup and +2.0 ps of flat FF hold left; the ECO stage's own session reads these endpoints up to 3 ps better in FF hold than flat timing does, which its 5 ps floor allows for; the update rows and the `pipe1-RT1` indices of `plan/bus_routes_1250.tsv` are set from one routed top of the grade (`37d3bf6`), where the base grade's rule took three layouts; its other rows are the base grade's.
- The 1,250 MHz grade's ECO stage still pads the scan input of `u_tag_line3.tag_line[154]`, set for the layout of `8ed7100` (final timing -0.6 ps there); on the layout of `5e032dd` the stage's session read that input at +29.2 ps of FF hold before the pad. The pad stays in this layout, which sign-off passed; taking it out means a new layout and run.
- `make tools-check` does not test that `FLOW_HOME` is set; `.ci/run` under `env -i` at `9ff3e71` stopped in synthesis for want of it (section Build and test).
- `make check-views-reference` reads the base grade's sign-off folders unless the grade's are named (`VIEWS_REFERENCE_lpm_pipe`, `VIEWS_REFERENCE_lpm_top`).
- Sign-off's port-skew figure is `hclk`'s at both grades' tops (28.4 ps base at `12b9afa`, 33.1 ps grade at `5e032dd`; bar 125 ps in sign-off's `clocks`); `clk`'s port registers lie within 9.5 ps of their mean arrival at both.
- The tops' flow times the partition ports against the partition's timing view, not against the port budgets; flat timing holds the tops to the budgets and fails beyond them (`constraints/lpm_pipe.sdc`, port budgets).
- The stages before the final timing repair on the router's timer and extraction; the worst hold margins are thin: base top +5.4 ps and partition +5.6 ps at sign-off (FF), grade partition +6.4 ps, grade top +3.3 ps (a request data bit; +2.0 ps flat).
- The bus route figures (`plan/bus_routes.tsv`) are measured layouts with margins, not derived from the floorplan; they catch growth and misplacement only.
- The DRC deck judges a draw of windows: 78 of the partition's 390 and 708 of the top's 3,536.
- The kit ships no memory layout. The memories in the GDS are drawn from their abstracts (outline and pins); the memories' insides are neither drawn nor checked.
- Every path through a memory is timed on a typical-only view with a 10 % derate, so those slacks are estimates.
- Mutant survivors of the base release run of `12b9afa`, which counts the locked benches alone: `lpm_pipe` 94 (the node buffer stays armed after a root or L1 write until the next beat); `lpm_top` 99 and 100 (a valid held one cycle inside a core reset that lasts at least 16 cycles) and 101 (counter saturation, about 2^32 events), which show at no port within the specification; `lpm_top` 0 (a two-beat node sends four beats, which only delays the token) and 23 (the AHB reset never drops the commit request, so a commit that both resets should lose completes), which the extra benches catch (`lpm_top_slot_tb` and `lpm_top_commit_tb` run `both_resets_drop`, in `make test`'s source checks) but a release does not count.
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
- `doc/release.rst`: release notes for versions 1.2, 1.1 and 1.0.
- `doc/speed_grade.rst`: the 1,250 MHz speed grade: what changed and why, paths per class, SLVT, open items.
- `doc/measures.rst`: utilisation, clocks, SLVT share, cells and IR drop.
- `doc/design_review.rst`: review findings with their tests.
- `plan/bus_plan.tsv`: the bus plan that the floorplan reads and the bus-plan check holds the layout to.
- `plan/bus_routes.tsv`: each bus hop's layers, repeaters and length, which the bus route check holds the routed top to; `doc/bus_plan.rst` is the chapter for integration.
- `runs/`: one table of the runs and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, with versions.
