# Panpipe-LPM

Panpipe-LPM is a longest-prefix-match engine for the IPv6 /64 forwarding stage of a line card with four packet pipes, in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C).
Each pipe has its own search partition `lpm_pipe`, a four-level range-search B-tree of sorted interval endpoints with SEC-DED protected nodes in 12 SRAMs, and answers one lookup per cycle.
The top `lpm_top` holds the request intake, a 32-bit AHB-Lite slave, the update engine that writes all four replicas, the result tables (8 SRAMs) and the long buses between them.
The four partitions stand in one row along the north edge of the die, and the top takes the south strip.

![Routed top level](doc/img/lpm_top_route.png)

## Status

Both levels are routed to GDS with their views, and both pass their whole sign-off.

- `lpm_pipe`: `signoff run signoff/lpm_pipe.toml` gives **SIGNOFF PASS** (27 checks passed, none failed) on the layout of commit `a51869d`, whose partition is byte-identical to that of `cc35ac2`. Its figures are in `runs/signoff.csv`.
- `lpm_top`: `signoff run signoff/lpm_top.toml` gives **SIGNOFF PASS** (29 checks passed, none failed, `routing` and `levels` among them) on the layout of commit `a51869d`, in 1 h 56 min at 8 cores. Its figures are in `runs/signoff.csv`.
- Own checks, all passing on the same layouts: flat timing across both levels in `func` and `shift` at SS and FF (`doc/flat_timing.rst`), the bus plan and frozen outline on the placed and routed layouts, equivalence of both final netlists with the RTL, scan shift through all 10 chains, the four-state reset check, and the measures (`doc/measures.rst`).
- `make signoff`, which rebuilds both levels from a clean checkout and runs all of the above in one command, has not been run as one command. Its parts were run on the layouts of commit `a51869d`, which a rebuild from the same inputs gives byte for byte (DEF, netlist, SPEF and GDS).
- CI (`.ci/run`, which runs `make test`) passed in a clean clone at commit `69703d7` in 14.7 minutes, against an aim of 20.
- Open items with their figures are in `signoff/pending` and in the review table (`doc/design_review.rst`); no sign-off check fails.

Known weaknesses:

- The DRC deck judges a draw of windows: 78 of the partition's 390 and 708 of the top's 3,536. At each level the default draw and a second (`--seed 2`) found nothing.
- The kit ships no memory layout. The memories in the GDS are drawn from their abstracts (outline and pins), and memory pins on one-pin nets are drawn out to the deck's 44 nm; the memories' insides are neither drawn nor checked.
- Every path through a memory is timed on a typical-only view with a 10 % derate, so those slacks are estimates.
- Mutant survivors that show at no port within the specification: `lpm_pipe` 94 (the node buffer stays armed after a root or L1 write until the next beat); `lpm_top` 0 (a two-beat node sends four beats, which only delays the token), 99 and 100 (a valid held one cycle inside a core reset that lasts at least 16 cycles) and 101 (counter saturation, about 2^32 events).
- The routed top holds 26,365 cells against the 14,000 estimate, within the 28,000-cell ceiling of its limits: 6,448 repeaters on long wires, 4,314 hold buffers and 535 clock buffers (review finding DR-9). 2,323 of the hold buffers sit on the 320 request inputs, padded at the tree stage: at FF the reference register's early clock arrival and the request registers' late arrival lay 49 ps apart, most of it the 5 % derate on about 300 ps of clock latency, for which a port path gets no reconvergence credit (`runs/top_hold_buffers.rst`).
- The flow's stage reader reads the constraints before any wire estimate, so the top's reference register for the port budgets is picked from arrivals without wires (`u_rt3.output_err` at FF, 9 ps before the extracted mean arrival of 314.5 ps, midway between early and late, where sign-off picks `u_req_west.data_out[13]` at 313.8 ps). The top's view sessions, which also leave out the driving cells, report a worst hold of -4.6 ps (TT) and -6.3 ps (FF) where sign-off finds +9.4 ps and +1.3 ps. The written Liberty views carry no port delays; a scratch build that read the constraints after the wire estimate gave nearly the same global route (`runs/top_hold_buffers.rst`).
- Sign-off's worst hold is +1.3 ps (top, FF, `ahb_hwdata[20]` into `u_ahb.image[12].value[20]`), and flat timing's +1.7 ps on the same class of path.
- The tree of the gated clock of `u_update`'s image registers misses the flow's own 45 ps slew aim at SS by up to 7.5 ps on 30 register clock pins; sign-off's clock checks pass.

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

Figures come from the layouts of commit `a51869d` (a rebuild from the same inputs gives the same DEF, netlist, SPEF and GDS bytes), unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookups per cycle | 4 | 4.000 | `lpm_top_tb` run `workload` |
| Throughput at 888.8 ps | 4.5 G lookups/s | 4.50 G lookups/s | from the line above |
| Latency, west request register to east response register | at most 25 cycles | 20 cycles | every `lpm_top_tb` run |
| Latency spread over the four pipes | 0 | 0 cycles | every `lpm_top_tb` run |
| Cells per partition | about 26,000 | 18,855 synthesised, 23,878 routed | `make measure` |
| Cells in the top | about 14,000 | 14,306 synthesised, 26,365 routed | `make measure` |
| Cells as placed, all levels | about 118,000 | 121,877 (4 x 23,878 + 26,365), +3.3 % | `make measure` |
| SRAMs | 56 | 56 | `make measure` |
| Partition utilisation at start | 56 % | 56.36 % | `make measure` |
| Channels between partitions | at most 8 um | 4.0 um | floorplan |
| Die | about 3:1 | 1,038.69 x 338.31 um (3.07) | floorplan |
| Sign-off, `lpm_pipe` | SIGNOFF PASS | SIGNOFF PASS: setup +10.3 ps (SS), hold +11.1 ps (FF) | `signoff run signoff/lpm_pipe.toml` |
| Sign-off, `lpm_top` | SIGNOFF PASS | SIGNOFF PASS: setup +25.4 ps (SS), hold +1.3 ps (FF) | `signoff run signoff/lpm_top.toml` |
| Setup and hold, flat, SS and FF, `func` and `shift` | met | met: worst setup +9.5 ps (func SS, inside a partition), worst hold +1.7 ps (FF, an AHB data input) | `make flat-timing` |
| Port registers from the mean clock arrival | at most 44.4 ps (5 %) | partition 5.4 ps, top 11.7 ps (SS) | `make measure` |
| SLVT share | at most 35 % | 0 % both levels | `make measure` |
| Static IR drop per rail, both levels added | at most 3 % (1.0 % partition, 2.0 % top) | partition VDD 0.38 %, VSS 0.34 %; top at the partitions' pins VDD 1.64 %, VSS 1.92 %; sum VDD 2.02 %, VSS 2.26 % | `make measure` on sign-off `ir` of both levels |
| Equivalence, final netlists against RTL | proved | both levels, no point open | `make equiv-final` |
| Mutants caught, `lpm_pipe` | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | `signoff run --only mutants` |
| Mutants caught, `lpm_top` | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20 | `signoff run --only mutants` |
| Line and branch coverage | 90 % | `lpm_pipe` 100 % and 100 %; `lpm_top` passes with two points left (counter saturation, the update engine's default state) | `signoff run --only coverage` |

`NB`, the boundaries per node, is 7: the largest value accepted (5 to 7), and the one whose partition comes nearest 26,000 cells.

Short excerpts of the sign-off reports:

```text
lpm_pipe: SIGNOFF PASS lpm_pipe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  slack setup/func/SS: 0.010255 ns (at least 0), g_l3[2].u_bank1.u_macro/rd_out[26] to u_l3.correct_uncorrectable$_DFF_P_/D
  slack hold/func/FF: 0.011137 ns (at least 0), u_root.out_side[35]$_DFF_P_/QN to u_l1.g_read.side_q[35]$_DFF_P_/SI
  clocks port_skew/func/SS/clk: 0.0051005 ns (at most 0.04444), 0 of 379 port registers over
  clocks slew/func/TT: 28.955 ps (at most 60), 0 of 3947 pins over
  ir drop/VDD: 0.38214 % (at most 3), 2.67 mV
  power total: 59.87 mW on the run test=workload, mode func, corner TT
  mutants all: 30 of 30 caught; control: 19 of 20 caught
  drc: the deck ran on 78 of the die's 390 windows (a second draw, --seed 2, also passed)

lpm_top: SIGNOFF PASS lpm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  slack setup/func/SS: 0.025436 ns (at least 0), req3_key[45] to u_req_west.data_out[285]$_DFF_P_/D
  slack hold/func/FF: 0.001282 ns (at least 0), ahb_hwdata[20] to u_ahb.image[12].value[20]$_DFF_P_/D
  clocks port_skew/func/SS/clk: 0.011629 ns (at most 0.04444), 0 of 535 port registers over
  clocks slew/func/TT: 40.664 ps (at most 60), 0 of 5299 pins over
  ir drop/VDD: 1.641 % (at most 3), 11.5 mV at u_pipe0 (132.405, 256.317)
  ir drop/VSS: 1.9184 % (at most 3), 13.4 mV at u_pipe3 (906.309, 258.633)
  routing rules: 0 violations; opens: 0 of 27301 signal nets open; shorts: 0 shorts
  lvs: 7 of 7 items passed; asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  drc: the deck ran on 708 of the die's 3536 windows (a second draw, --seed 2, also passed)
  power: 294.04 mW; goals: 4.000 lookups per cycle, 4.50 G lookups/s, latency 20 cycles, spread 0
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
| `make signoff` | Both levels rebuilt to GDS, sign-off of the partition, then the top, then every own check |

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
- `runs/`: one table of the runs and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, with versions.
