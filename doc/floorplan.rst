Floorplan
=========

Panpipe-LPM places four copies of the search partition ``lpm_pipe`` in one row along the north edge of the die,
all in orientation R0, over a south strip that belongs to the top ``lpm_top``.
The strip holds the result tables, the bus stations, the update engine and the AHB slave.
Requests enter on the west edge, responses leave on the east edge, and AHB, scan, clocks and resets use the south edge
(Panpipe-LPM requirements, section Floorplan).

The layout flow builds both levels with one script per stage in ``flow/``, each reading the checkpoint of the stage before.
You run it with ``make place-pipe`` and ``make place-top``; ``flow/flow.mk`` holds the targets.

.. image:: img/lpm_top_place.png

Partition outline
-----------------

The partition starts at 56 % utilisation: standard cells and macros over the core, counted on the first synthesis with scan flops.
The floorplan script computes the outline from the netlist each time it runs, so a new netlist gives a new outline.
It counts every plain flop at the area of its scan twin, because the scan stage swaps them before placement.

The L3 row sets the core width. It holds four facing pairs of ``fakeram_256x128`` (16.72 um wide) with a pin channel of 29.5 um in each pair.
The core height then follows from the area.

===================================== ==================== ==================================
Quantity                              Value                Source
===================================== ==================== ==================================
Standard cells with scan flops        3,206.2 um2          netlist, 18,855 cells, 3,947 flops
Macros (4 x 64x256, 8 x 256x128)      17,460.2 um2         kit LEFs
Core width, 4 x (2 x 16.72 + 29.5) um 251.802 um           rounded up to the 0.054 um site
Core height, area / 0.56 / width      146.610 um           rounded up to the 0.270 um row
Die, core plus 1.08 um on each side   253.962 x 148.770 um
Utilisation at the start              56.0 %               56.4 % with taps
===================================== ==================== ==================================

The script stops when the height leaves less than 10 um between the L3 row and the L1 and L2 macros.
That band must hold the 2 um keep-outs of both rows and the exits of the L1 and L2 pin channels.
With the present netlist the band is 15.8 um.

Partition macros
----------------

The script finds each macro by its master and its instance name and places it from the data flow.

* The L3 row lies along the north edge. Bank 0 of each quarter is mirrored (MY) and faces bank 1 (R0) across one 29.5 um channel.
  The backs of neighbouring pairs abut. The read data pins sit at the south end of each macro, next to the logic.
* L1 takes the south-west corner and L2 the south-east corner. The low half (node bits 255 to 0) lies to the west in both.
  Both macros of a level face the centre (MY in the west, R0 in the east). The outer one looks into an open 20 um channel.
* Every macro has a 2 um keep-out in which the rows are cut.
* Soft placement blockages cover the five pin channels, so that the placer leaves them to the macro pins' wires.

Partition pins
--------------

All 364 signal pins lie on M5 in the centre of the south edge, on every second track (0.096 um), over 35 um.
Their order west to east follows ``plan/bus_plan.tsv``: requests and the commit token, the update bus, clock, reset and scan, then the interval index.
Every second track lets the router reach each pin from both sides on M5.
The supply pins are the M6 straps of the partition grid.

Top outline
-----------

================================ ====================== =======================================================
Quantity                         Value                  Derivation
================================ ====================== =======================================================
Partition                        253.962 x 148.770 um   from its abstract
Channel between partitions       4.0 um                 at most 8 um by the specification
Edge margin west, east and north 5.4 um
Strip height                     184.14 um              166.6 um result table, 15.12 um above and 2.16 um below
Die                              1,038.690 x 338.310 um ratio 3.07
================================ ====================== =======================================================

Rows exist only in the strip. A hard blockage covers everything above it.

Result tables and stations
--------------------------

* The two ``fakeram7_2048x39`` of pipe p stand upright under pipe p as a facing pair, 20 um apart, centred under the partition's pins.
  The low half (index bit 11 at 0) is mirrored and lies to the west. Their address pins lie near their north end, 15.12 um below the partition. The wider band above the tables lets the request and update buses turn up to the partitions' pins (runs/top_route.rst).
* Each station has a placement region taken from the bus plan. Stations S1 to S3 sit under the seams, 24 x 28 um.
  The west request register (W) and the east response register (E) sit beside their pins, 24 x 60 um.
  All buses that stop at one station share its region.
* The update engine, the AHB slave, the error counters and the AHB reset synchroniser share a region in the south-west.
  The core reset synchroniser stays free, because it feeds all four partitions.

Power grid
----------

============ ===================================================== =========================================
Level        Straps                                                Joins
============ ===================================================== =========================================
``lpm_pipe`` M1 and M2 rails, M5 0.12 um every 5.4 um,              M4 macro bars to M5; M6 straps are the
             M6 0.288 um every 5.4 um                              supply pins
``lpm_top``  M1 and M2 rails, M5 0.12 um and M6 0.288 um every      M7 straps land on the partitions' M6
             5.4 um outside the partitions, M7 0.544 um every      pins; M4 macro bars of the result tables
             10.8 um, M8 and M9 1.6 um every 21.6 um, all three    to M5
             over the whole die
============ ===================================================== =========================================

Each layer from M5 up carries straps of its own at the top.
A via stack from M5 straight to M8 would leave M6 and M7 pads as tall as an M8 strap, which breaks the deck's 640 nm width of M6 and its V7 enclosure.
The partitions obstruct M5 and M6, so the top's M5 and M6 straps stop at their edges.
The vias from M6 to M7 use a cut pitch of 0.078 um, and those from M8 to M9 one of 0.114 um, to keep the cuts at the deck's spacing.

Layout results
--------------

Both levels were routed to GDS by ``make signoff`` in a fresh clone of commit ``6701e6d`` (``runs/make_signoff_6701e6d.rst``).
Every figure below comes from the flow's own summary of one stage; ``make doc-stage-table`` writes the table from the files under ``build/flow/LEVEL/reports/``.

The stages time SS (0.63 V, 100 C) for setup and FF (0.77 V, 0 C) for hold, with 5 % OCV, 35 ps setup and 8 ps hold uncertainty.
The memories have a typical view only and carry 10 %, so every figure that a memory path sets is an estimate.
The top sees each partition through its timing view, so the top's figures leave out the paths inside the partitions (the flat timing chapter has both levels together).
Placement uses ideal clocks, and the later stages the propagated tree with estimated or extracted wires (the router's own extraction).
Sign-off's figures for the same layouts are in the README; the flow's final timing (``flow/timing.tcl``, on the final SPEF) equals them.

.. include:: stage_table.rst

A dash marks a figure that the stage does not report.
The placement stage times SS alone, so its hold figure is at SS with ideal clocks.
The final stage also times TT: ``lpm_pipe`` 59.6 ps setup and 15.8 ps hold, ``lpm_top`` 153.7 ps and 16.2 ps (``6_final_summary.tsv``).
Neither level uses SLVT cells. LVT cells number 9,489 in the partition and 6,139 in the top after routing.

* The partition's worst setup path at the final stage is the update input ``up_data[107]`` into ``update_data[107]`` (12.5 ps; ``6_final_setup_ss.rpt``), behind the input's hold delay cell.
* The partition's worst hold path is ``u_l3.correct_side[78]`` into ``u_l3.out_side[8]`` (7.0 ps at FF; ``6_final_hold_ff.rpt``).
* The top's worst setup path at the final stage is the east response register ``u_rsp_east.data_out[29]`` to the output ``rsp0_ptr[11]`` (34.6 ps; ``6_final_setup_ss.rpt``).
* The top's worst hold path is the request input ``req1_tag[15]`` into ``u_req_west.data_out[159]`` (7.5 ps at FF; ``6_final_hold_ff.rpt``).
* At placement the partition's worst path is an L2 memory read into ``u_l2.correct_uncorrectable`` (-29.5 ps, an estimate), and the top's the update broadcast's hop from ``u_update.beat_data[241]`` to station S2 (-656.6 ps with ideal clocks and no repair yet; ``3_place_setup.rpt``).
  Both meet setup from global route on.
* Neither level's final stage finds a router violation or an antenna violation (``6_final_drc.rpt``, ``6_final_antenna.rpt``).

Earlier layouts' figures are kept with their runs in ``runs/runs.csv``; the first placements' records are in ``runs/pipe_first_place.rst`` and ``runs/top_route.rst``.

Checks
------

``make check-flow`` runs four checks on both placed levels; each prints PASS or FAIL and exits 1 on a failure.
``make check-flow-demos`` runs each once on a bad input from ``tests/cases`` and passes only when all four fail.

========================= ============================================================== ================================
Script                    Holds                                                          Bad input
========================= ============================================================== ================================
``check_utilisation.tcl`` partition 56 +- 0.5 % after the scan swap; top strip at most 70 % ``flow_utilisation_sparse.def``
``check_vt.tcl``          SLVT at most 35 % of cells                                     ``flow_vt_slvt.def``
``check_bus_plan.tcl``    pins on planned edges and layers, stations in their regions,    ``flow_bus_plan_wrong_edge.tsv``
                          four identical partitions with every pin joined, no feedthrough
``check_floorplan.tcl``   legal macro orientations, pins facing inwards, no overlap,      ``flow_floorplan_pins_out.def``
                          keep-outs, no pin above the top layer, flow layer settings
========================= ============================================================== ================================

The routing records are ``runs/pipe_route.rst`` and ``runs/top_route.rst``.
