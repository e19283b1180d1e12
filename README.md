# Panpipe-LPM

Panpipe-LPM is a longest-prefix-match engine for the IPv6 /64 forwarding stage of a line card with four packet pipes, in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C).
Each pipe has its own search partition `lpm_pipe`, a four-level range-search B-tree of sorted interval endpoints with SEC-DED protected nodes in 12 SRAMs, and answers one lookup per cycle.
The top `lpm_top` holds the request intake, a 32-bit AHB-Lite slave, the update engine that writes all four replicas, the result tables (8 SRAMs) and the long buses between them.
The four partitions stand in one row along the north edge of the die, and the top takes the south strip.

![Routed top level](doc/img/lpm_top_route.png)

## Status

Both levels are routed to GDS with their views. The design is **not signed off**: the partition passes its sign-off, and the top's whole sign-off has not yet passed.

- `lpm_pipe`: `signoff run signoff/lpm_pipe.toml` gives **SIGNOFF PASS** (27 checks passed, none failed) on the layout of commit `064a9ff`. Its figures are in `runs/signoff.csv`.
- `lpm_top`: routed with no router violation and no overflow. Its whole sign-off run had passed 14 checks and failed `drc` (M4.W.5 on unconnected stand-in memory pins, M6.W.2 and V7.M7.EN.1 where the top's grid meets the partitions' supply pins) when these figures were taken; power, IR and timing had no verdict yet.
- Own checks: flat timing across both levels passes in `func` at SS and FF and fails by 2.1 ps on one port hold in `shift` at FF (`doc/flat_timing.rst`); the scan shift through all 8 top chains and both partition chains, and the four-state reset check, pass (`tests/`); measures in `doc/measures.rst`.
- Open items with their figures are in `signoff/pending` and in the review table (`doc/design_review.rst`).

Known weaknesses:

- The DRC deck judges a draw of 78 of the partition's 390 windows. A second draw (`--seed 2`) found 16 `M4.W.5` markers on unconnected read-data pins (bits 504 to 511) of the L1 and L2 high memories, whose stand-in GDS is drawn from the kit's LEF because the kit ships none.
- Every path through a memory is timed on a typical-only view with a 10 % derate, so those slacks are estimates.
- Top mutants: survivors 0 (four beats sent for a two-beat node, not visible at a port), 23 and 28 (need a double error in one boundary).
- The top holds about 11,000 hold and edge buffers, so it is 32,594 cells against the 14,000 estimate.

Figures below come from commit `064a9ff` (layouts rebuilt by `make flow-pipe flow-top` there) unless a row says otherwise.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookups per cycle | 4 | 4.000 | `lpm_top_tb` run `workload` |
| Throughput at 888.8 ps | 4.5 G lookups/s | 4.50 G lookups/s | from the line above |
| Latency, west request register to east response register | at most 25 cycles | 20 cycles | every `lpm_top_tb` run |
| Latency spread over the four pipes | 0 | 0 cycles | every `lpm_top_tb` run |
| Cells per partition | about 26,000 (ceiling 52,000) | 18,855 synthesised, 23,878 routed | synthesis; placement |
| Cells in the top | about 14,000 (ceiling 28,000) | 14,306 synthesised, 32,594 routed (about 11,000 of them hold and edge buffers) | synthesis; placement |
| Cells as placed, all levels | about 118,000 | 128,106 routed (4 x 23,878 + 32,594), 8.6 % over | 4 x partition + top |
| Partition utilisation at start | 56 % | 56.0 % | `make check-flow-pipe` |
| Channels between partitions | at most 8 um | 4.0 um | floorplan |
| Die | about 3:1 | 1,038.69 x 338.31 um (3.07) | floorplan |
| Sign-off, `lpm_pipe` | SIGNOFF PASS | SIGNOFF PASS: setup +10.3 ps (SS), hold +11.1 ps (FF), clock skew 14.5 ps, port skew 5.1 ps | `runs/signoff.csv` |
| Sign-off, `lpm_top` | SIGNOFF PASS | not finished: 14 checks passed, `drc` failed, the rest not reached | `signoff/pending` |
| Placed setup slack at SS, `lpm_pipe` | at least -44 ps (trial goal) | +20.8 ps placed; +9.4 ps routed (SS), hold +11.2 ps (FF) | `runs/runs.csv` |
| Placed setup slack at SS, `lpm_top` | at least -44 ps (trial goal) | +7.7 ps placed; +5.6 ps routed (SS), hold +6.6 ps (FF) | `runs/runs.csv` |
| SLVT share | at most 35 % | 0 % both levels | `make check-flow` |
| Static IR drop per rail, both levels added | at most 3 % | partition 0.38 %; top not measured | sign-off `ir`; `make measure` |
| Setup and hold, flat, SS and FF | met | func met (worst +9.5 ps setup, +6.8 ps hold); shift FF port hold -2.1 ps | `make flat-timing` |
| Mutants caught, `lpm_pipe` | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | `signoff run --only mutants` |
| Mutants caught, `lpm_top` | 26 of 30 and 14 of 20 | 27 of 30 and 16 of 20 | `signoff run --only mutants` |
| Line and branch coverage | 90 % | `lpm_pipe` 100 % and 100 %; `lpm_top` 99.3 % and 98.4 % | `signoff run --only coverage` |

`NB`, the boundaries per node, is 7: the largest value accepted (5 to 7), and the one whose partition comes nearest 26,000 cells.

## Build and test

You need these installed tools: `signoff` (the sign-off command), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, Verilator, OpenROAD (pictures only), Python 3.11 and GNU make.

| Command | What it does |
|---|---|
| `make test` | The test that CI runs: model tests, vectors, both benches, sign-off's source checks and mutants, synthesis, the partition placed, equivalence, early constraint checks and the own layout checks |
| `make bench` | Both benches in Verilator |
| `make bench-fourstate` | Both benches in the four-state simulator |
| `make synth-pipe synth-top` | Synthesis of each level |
| `make place-pipe place-top` | Floorplan, scan and placement of each level |
| `make flow-pipe flow-top` | Each level from synthesis to GDS and views |
| `make flat-timing` | Both levels timed flat with their parasitics |
| `make check-scan check-reset measure` | Scan shift through every chain, four-state reset check, layout measures |
| `make check-flow` | Own checks: utilisation, SLVT share, bus plan, floorplan |
| `make signoff` | Both levels rebuilt to GDS, sign-off of the partition, then the top, then every own check |

Make `build/` a link to a folder outside the checkout before you start, for example `ln -s /var/cache/panpipe/build build`.
A stage is redone only when the content of one of its inputs changes.

## Documents

- `doc/spec.rst`: the specification.
- `doc/interface.rst`: ports, register map and the outcome wherever requests meet.
- `doc/floorplan.rst`: outline, macros, pins, grid and placement results.
- `doc/design_review.rst`: review findings with their tests.
- `plan/bus_plan.tsv`: the bus plan that the floorplan reads and the bus-plan check holds the layout to.
- `runs/`: one table of the runs and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, with versions.
