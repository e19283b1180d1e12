# Panpipe-LPM

Panpipe-LPM is a longest-prefix-match engine for the IPv6 /64 forwarding stage of a line card with four packet pipes, in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C).
Each pipe has its own search partition `lpm_pipe`, a four-level range-search B-tree of sorted interval endpoints with SEC-DED protected nodes in 12 SRAMs, and answers one lookup per cycle.
The top `lpm_top` holds the request intake, a 32-bit AHB-Lite slave, the update engine that writes all four replicas, the result tables (8 SRAMs) and the long buses between them.
The four partitions stand in one row along the north edge of the die, and the top takes the south strip.

![Routed top level](doc/img/lpm_top_route.png)

## Status

`make signoff` ran as one command from a fresh clone of commit `958f219` into an empty build folder, at 8 threads and 8 sign-off cores, in 1 h 52 min (`runs/make_signoff_958f219.rst`). Every figure below comes from the layouts of that run unless a row says otherwise.

- `lpm_pipe`: **SIGNOFF PASS** (27 checks passed, none failed): setup +12.6 ps (SS), hold +5.6 ps (FF).
- `lpm_top`: **SIGNOFF PASS** (28 checks passed, none failed, `routing` and `levels` among them): setup +38.8 ps (SS), hold +4.0 ps (FF).
- Own checks that passed in that run: `check-flow`, `check-routed` (bus plan, outline, bump points and bus routes), `check-scan` (all ten chains), `check-reset`, `equiv-final`, `flat-timing` (func and shift at SS and FF, port budgets held).
- `make signoff` exited 2: `make measure` failed on one measure, the agreement of the flow's final FF setup with sign-off's (13.6 ps at `lpm_pipe`, 13.3 ps at `lpm_top`, aim 5 ps). Every other measure passed (`make -k measure` in the same clone). The item stands in `signoff/pending`.
- Sign-off's `lock` check was not applicable in the clone, which lay outside the workplace that holds the locked limits; `signoff run --only lock` passed at both levels in the main checkout, with the same limits files.
- The design is therefore not signed off as one command: both levels give SIGNOFF PASS, and one own measure fails.
- CI (`.ci/run`, which runs `make test`) passed in a clean clone at commit `958f219` in 20.0 minutes, at 3 cores beside the sign-off run.

Known weaknesses:

- The flow's final FF setup reads 13 ps under sign-off's at both levels: each timer, on its own extraction, picks a different register as the port budgets' reference at FF (`runs/flow_signoff_agreement.rst`). SS setup and every hold agree within 3.9 ps.
- The flow's own clock slew aim, 45 ps at SS, is missed on 32 register clock pins of `u_ahb.leaf` at up to 60.9 ps: the leaf buffer stands outside the south-west placement region, since new clock buffers join no region (`runs/top_clock_slew.rst`). Sign-off reads 54.8 ps at TT against its 60 ps bar.
- The top's port registers lie within 39.2 ps of the mean arrival at sign-off, against the 44.4 ps bar.
- The top's flow times the partition ports against the partition's timing view, not against the port budgets; flat timing holds the top to the budgets (`constraints/lpm_pipe.sdc`, port budgets). The top's side of the update bus measured 562 to 658 ps at SS over the trial layouts, against the 660 ps figure.
- The bus route figures (`plan/bus_routes.tsv`) are measured layouts with margins, not derived from the floorplan; they catch growth and misplacement only.
- The worst hold margins are thin: +4.0 ps at the top (sign-off, FF) and +5.6 ps in the partition; flat timing +7.0 ps.
- The DRC deck judges a draw of windows: 78 of the partition's 390 and 708 of the top's 3,536.
- The kit ships no memory layout. The memories in the GDS are drawn from their abstracts (outline and pins); the memories' insides are neither drawn nor checked.
- Every path through a memory is timed on a typical-only view with a 10 % derate, so those slacks are estimates.
- Mutant survivors that show at no port within the specification: `lpm_pipe` 94 (the node buffer stays armed after a root or L1 write until the next beat); `lpm_top` 0 (a two-beat node sends four beats, which only delays the token), 99 and 100 (a valid held one cycle inside a core reset that lasts at least 16 cycles) and 101 (counter saturation, about 2^32 events).
- The request inputs still carry 681 hold cells on 320 bits: the 5 % derate on about 300 ps of top clock latency at FF, with no reconvergence credit on a port path (`runs/top_hold_buffers.rst`).
- Release 1.0 is not made: `signoff run --release` has not been run, and `doc/release.rst` is a draft. The chapters `doc/floorplan.rst`, `doc/measures.rst` and `doc/flat_timing.rst` still give figures of earlier layouts, each naming its commit.

## RTL freeze and outline

The RTL is frozen at commit `3660728`, the last commit that changed `rtl/`.
After the freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit.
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

## Targets and results

Figures come from the `make signoff` run of commit `958f219`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookups per cycle | 4 | 4.000 | `lpm_top_tb` run `workload` |
| Throughput at 888.8 ps | 4.5 G lookups/s | 4.50 G lookups/s | from the line above |
| Latency, west request register to east response register | at most 25 cycles | 20 cycles | every `lpm_top_tb` run |
| Latency spread over the four pipes | 0 | 0 cycles | every `lpm_top_tb` run |
| Cells per partition | about 26,000 | 18,874 synthesised, 22,725 routed | `make measure` |
| Cells in the top | about 14,000 | 14,281 synthesised, 23,812 routed (1,533 hold buffers, 6,498 long-wire repeaters) | `make measure` |
| Cells as placed, all levels | about 118,000 | 114,712 (4 x 22,725 + 23,812), -2.8 % | `make measure` |
| SRAMs | 56 | 56 | `make measure` |
| Partition utilisation at start | 56 % | 56.38 % | `make measure` |
| Die area | at most 37,782 um2 (partition), 351,400 um2 (top) | 37,782 um2, 351,399 um2 | sign-off `goals` |
| Sign-off, `lpm_pipe` | SIGNOFF PASS | SIGNOFF PASS: setup +12.6 ps (SS), hold +5.6 ps (FF) | `signoff run signoff/lpm_pipe.toml --record` |
| Sign-off, `lpm_top` | SIGNOFF PASS | SIGNOFF PASS: setup +38.8 ps (SS), hold +4.0 ps (FF) | `signoff run signoff/lpm_top.toml --record` |
| Setup and hold, flat, SS and FF, `func` and `shift` | met | met: worst setup +14.3 ps (func SS, a memory read, estimate; +22.4 ps extracted), worst hold +7.0 ps (FF, inside a partition) | `make flat-timing` |
| Partition port budgets, flat | held | held in every group (`constraints/lpm_pipe.sdc`) | `make flat-timing` |
| Flow against sign-off, SS and FF | within 5 ps | within 3.9 ps but FF setup: 13.6 ps (partition), 13.3 ps (top) | `make measure` |
| Port registers from the mean clock arrival | at most 44.4 ps (5 %) | partition 7.6 ps, top 39.2 ps (sign-off) | sign-off `clocks` |
| Clock-pin slew at TT | at most 60 ps | partition 30.6 ps, top 54.8 ps | sign-off `clocks` |
| SLVT share | at most 35 % | 0 % both levels | `make measure` |
| Static IR drop per rail | partition 1.0 %, top 2.0 %, both added 3 % | partition VDD 0.351 %, VSS 0.343 %; top at the partitions' pins VDD 1.639 %, VSS 1.917 %; sum VDD 1.990 %, VSS 2.259 % | `make measure` on sign-off `ir` of both levels |
| Equivalence, final netlists against RTL | proved | both levels | `make equiv-final` |
| Mutants caught | 26 of 30 and 14 of 20 | `lpm_pipe` 30 of 30 and 19 of 20; `lpm_top` 29 of 30 and 17 of 20 | sign-off `mutants` |
| Line and branch coverage | 90 % | `lpm_pipe` 100 % and 100 %; `lpm_top` 99.3 % and 98.4 % | sign-off `coverage` |

`NB`, the boundaries per node, is 7: the largest value accepted (5 to 7), and the one whose partition comes nearest 26,000 cells.

Short excerpts of the sign-off reports (run of commit `958f219`):

```text
SIGNOFF PASS lpm_pipe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  figures: setup_slack_ns=0.012627 hold_slack_ns=0.005579 port_skew_ns=0.0076 clock_slew_ps=30.583 ir_drop_pct=0.351 power_mw=59.80
  drc: the deck ran on 78 of the die's 390 windows
SIGNOFF PASS lpm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  figures: setup_slack_ns=0.038766 hold_slack_ns=0.004031 port_skew_ns=0.0392 clock_slew_ps=54.817 ir_drop_pct=1.917 power_mw=293.9
  figures: bench_lookups_per_cycle=4 bench_latency_cycles=20 bench_latency_spread_cycles=0 lookups_g_per_s=4.5005
  drc: the deck ran on 708 of the die's 3536 windows
```

## Build and test

You need these installed tools: `signoff` (the sign-off command), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, Verilator, OpenSTA and OpenROAD (flat timing, measures and pictures), KLayout's Python module (the GDS stream), Python 3.11 and GNU make.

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
| `make signoff` | Both levels rebuilt to GDS, sign-off of the partition, then the top with `--record`, the own checks beside the top, then the measures |

Make `build/` a link to a folder outside the checkout before you start, for example `ln -s /var/cache/panpipe/build build`.
A stage is redone only when the content of one of its inputs changes.

## Documents

- `doc/spec.rst`: the specification.
- `doc/interface.rst`: ports, register map and the outcome wherever requests meet.
- `doc/floorplan.rst`: outline, macros, pins, grid and placement results.
- `doc/integration.rst`: hand-off views and how to place the block.
- `doc/flat_timing.rst`: flat timing across both levels.
- `doc/release.rst`: release notes for version 1.0 (draft).
- `doc/measures.rst`: utilisation, clocks, SLVT share, cells and IR drop.
- `doc/design_review.rst`: review findings with their tests.
- `plan/bus_plan.tsv`: the bus plan that the floorplan reads and the bus-plan check holds the layout to.
- `plan/bus_routes.tsv`: each bus hop's layers, repeaters and length, which the bus route check holds the routed top to; `doc/bus_plan.rst` is the chapter for integration.
- `runs/`: one table of the runs and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, with versions.
