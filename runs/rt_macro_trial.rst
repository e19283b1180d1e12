Result table macro orientation trial
====================================

Design
------

- Test block `rt_trial` holds one pipe's result table: two `fakeram7_2048x39` side by side.
- Every macro input is driven by a register, and every read output is captured by a register.
- Synthesis gave 172 flops (`DFFHQx4_ASAP7_75t_R`) and 295 cells in all, RVT only, SS libraries.
- Sources are in `flow/trial/` (`rt_trial.v`, `rt_trial.sdc`, `synth.ys`, `trial.tcl`, `trial_grid.tcl`, `power_check.tcl`, `picture.tcl`, `Makefile`).
- Builds are in `build/trial/<run>/`.
- The question comes from Panpipe-LPM architecture, section Floorplan: a turned pair is adopted only on clean pin access and power hookup.

What was run
------------

- You run one case with `make -f flow/trial/Makefile ORIENT=<orientation> GRID=<top|flat> RUN=<name>`.
- The router ran on 4 threads, signal layers M2 to M7, clock layers M4 to M7.
- Each run placed, built the clock tree, repaired setup and hold, routed globally and in detail.
- Each run then counted router violations, ran an independent rule check of the routed design, checked the wiring for opens and the antennas, and counted nets without wire.
- The supply check (`power_check.tcl`) counts, for every supply bar of each macro, the grid vias that land on it.
- Timing is setup and hold at SS, 0.63 V, 100 C, on extracted wires, with the macros' own Liberty view and 10 % derate on it.

Outlines
--------

=============  ==================  ===================================  ===================
Case           Die                 Macros (lower left)                  Pin edge
=============  ==================  ===================================  ===================
Upright `R0`   120 x 190 um        (30.0, 10.032) and (80.0, 10.032)    west
Flat `R90`     400 x 60 um         (23.024, 5.424) and (209.6, 5.424)   south
Flat `MYR90`   400 x 60 um         (23.024, 5.422) and (209.6, 5.422)   north
Flat `MXR90`   400 x 60 um         as `R90`                             south
Flat `R270`    400 x 60 um         as `MYR90`                           north
=============  ==================  ===================================  ===================

Grids
-----

- Grid `top` is the top's grid: M1 and M2 rails, M5 straps 0.12 um at 5.4 um pitch, M8 and M9 mesh 1.6 um at 21.6 um pitch.
- In grid `top` the macros join it where the M5 straps cross their M4 supply bars.
- Grid `flat` adds M6 straps over each macro, 0.288 um at 2.7 um pitch, with stacked vias from M6 to the M4 bars and from M6 to M8.
- The M5 to M8 and M6 to M8 vias use a cut pitch of 0.078 um; M8 to M9 uses 0.114 um.

Results
-------

All figures are from `build/trial/<run>/summary.txt`. Slack is in ps. Run time is wall time of the whole run.

================  =====  ===========  ==========  =======  ============  ===========  =============  ===========  =====  ====
Run               Grid   Router       Rule check  Wiring   Nets without  Supply bars  Worst setup    Setup into   Worst  Time
                         violations   violations  faults   wire          open         (all paths)    macros       hold   (s)
================  =====  ===========  ==========  =======  ============  ===========  =============  ===========  =====  ====
`R0`              top    0            0           0        0             0 of 868     32.8           639.8        22.2   2.4
`R90` unaligned   top    no route     not run     not run  not run       not run      not run        not run      --     1.2
`R90`             top    408          408         0        0             860 of 868   67.8           566.0        18.1   5.0
`R90`             flat   394          394         0        0             0 of 868     69.8           567.5        19.5   5.0
`MYR90`           top    402          402         0        0             860 of 868   76.1           582.8        20.4   5.2
`MYR90`           flat   394          394         0        0             0 of 868     78.1           576.9        20.2   4.8
`MXR90`           flat   401          401         0        0             0 of 868     32.3           543.2        23.6   3.8
`R270`            flat   400          400         0        0             0 of 868     69.3           555.1        24.0   3.6
================  =====  ===========  ==========  =======  ============  ===========  =============  ===========  =====  ====

- The antenna check found 0 net and 0 pin violations in every routed run.
- The worst setup path of every run is a port path under the trial's 480 ps output delay, not a macro path.
- Setup out of the macros was 499 to 566 ps in every run.

Pin access
----------

- Turned by the placer alone, the pins of a turned macro lie off the tracks, and the router found no access point for 184 of 184 signal pins. The run stopped there.
- `trial.tcl` then moves each turned macro by up to 24 nm, so that its pin centres lie on the M4 and M5 tracks. Routing then completed.
- Every turned run still ends with about 400 violations, all on M4 at the pin edge, none on the grid alone.
- Router options that keep vias inside pins on M4 and M5 (`ROUTE_OPTIONS`) left `R90` with grid `top` at the same 408 violations (`build/trial/R90-via-in-pin`).
- Each of the 184 signal pins has a short against the macro's own M4 obstruction. The rest are spacing faults against the macro's supply bars.

A short and its spacing fault from `build/trial/R90/drc.rpt`::

    violation type: Short
        srcs: net:low_ce inst:u_ram_low
        bbox = (26.6770, 5.4240) - (26.7610, 5.4480) on Layer M4
    violation type: Metal Spacing
        srcs: net:VDD net:clknet_leaf_0_clk
        bbox = (24.8880, 5.4480) - (24.9010, 5.4720) on Layer M4

Cause
-----

- Each signal pin is a 24 x 24 nm square on M4 at the macro's edge.
- The whole macro is an M4 obstruction, and the supply bars run on M4 24 nm behind the pins.
- Upright, M4 runs east to west and the router enters each pin along its own track from outside the macro.
- Turned, M4 runs across the pin edge. The only entry is a via from M5, and its M4 landing is 84 nm long, so it reaches into the obstruction and within spacing of the bars.
- No placement of the macro removes this. It is fixed by the macro's abstract.

Power hookup
------------

- Upright, the M5 straps cross all 217 bars of each supply of each macro, with 868 vias a supply and macro.
- Turned with grid `top`, the bars run parallel to the M5 straps. Only 2 of 217 bars of a supply were reached.
- Turned with grid `flat`, the M6 straps reach all 217 bars of each supply, with 1,736 vias a supply and macro, and no violation of their own.
- Power hookup of a turned macro is therefore solved by M6 straps over it. Pin access is not.

What failed or went unchecked
-----------------------------

- Pin access failed in every turned orientation (`R90`, `MYR90`, `MXR90`, `R270`).
- A run-time copy of the macro's abstract with a cut-back obstruction was not tried, because the abstract must match the macro's layout.
- The kit's own DRC deck, static IR drop, the fast corner and timing with the top's real loads were not run.
- The M6 straps of grid `flat` would cross the strip's M6 bus. Their effect on the bus routes was not measured.

Conclusion
----------

- Keep the result tables upright (`R0`), as in Panpipe-LPM architecture, section Floorplan.
- Upright routed clean: 0 router violations, 0 wiring faults, 0 antenna faults, all 868 supply bars reached, setup met by 32.8 ps at SS.
- Flat routes with about 400 violations at the 184 signal pins in every orientation, since the macro's M4 pins cannot be entered across an M4 obstruction.
- The south strip therefore stays at about 175 um or more, and the die at about 1,020 x 340 um.

Pictures
--------

- `doc/img/rt_trial_R0.png` is the routed upright pair.
- `doc/img/rt_trial_R90.png` and `doc/img/rt_trial_MYR90.png` are the routed turned pairs with grid `flat`.
