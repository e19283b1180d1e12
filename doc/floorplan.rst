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

========================================= ============= ================================
Quantity                                  Value         Source
========================================= ============= ================================
Standard cells with scan flops            3,206.2 um2   netlist, 18,855 cells, 3,947 flops
Macros (4 x 64x256, 8 x 256x128)          17,460.2 um2  kit LEFs
Core width, 4 x (2 x 16.72 + 29.5) um     251.802 um    rounded up to the 0.054 um site
Core height, area / 0.56 / width          146.610 um    rounded up to the 0.270 um row
Die, core plus 1.08 um on each side       253.962 x 148.770 um
Utilisation at the start                  56.0 %        56.4 % with taps
========================================= ============= ================================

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

========================================== ===================== =====================================
Quantity                                   Value                 Derivation
========================================== ===================== =====================================
Partition                                  253.962 x 148.770 um  from its abstract
Channel between partitions                 4.0 um                at most 8 um by the specification
Edge margin west, east and north           5.4 um
Strip height                               184.14 um             166.6 um result table, 15.12 um above and 2.16 um below
Die                                        1,038.690 x 338.310 um  ratio 3.07
========================================== ===================== =====================================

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

Placement results
-----------------

Both levels were placed with timing-driven global placement, scan stitching by location, design repair, setup repair and detailed placement.
Slacks are at SS (0.63 V, 100 C) with 5 % OCV, 35 ps setup uncertainty and ideal clocks.
The SRAMs have a typical view only and carry 10 %, so every figure is an estimate.
The top is timed against the partition's timing view written from its placed layout.

============ ========= ========= ========= ======== ============ ==================
Level        WNS (ps)  TNS (ps)  Hold (ps) Cells    Area (um2)   Route overflow
============ ========= ========= ========= ======== ============ ==================
``lpm_pipe`` 21.5      0         -6.7      21,433   3,474.4      0
``lpm_top``  -42.3     -78.3     -5.0      22,164   3,404.3      0
============ ========= ========= ========= ======== ============ ==================

* The partition's worst paths run from an L3 macro read to the correct stage (``u_l3`` uncorrectable and corrected flags).
* The top's worst path is the request hop from the west register to station S1, 260 um (-42.3 ps).
  The next is the read of pipe 3's low result table into its corrected flag, ``u_rt3.table_corrected`` (-34.9 ps), in one cycle with the SEC-DED decode.
* Hold is not repaired before the clock tree; the figures above are with ideal clocks.
* A global route of each placed level shows no overflow. The partition's tightest spot is at the mouth of the L1 pin channel (120 % of what detailed routing can fill over 2.2 % of the die).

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

The placement figures above are from the first placements. Both levels have since been routed: see ``runs/pipe_route.rst`` and ``runs/top_route.rst`` for the clock tree and routing, and the flat timing chapter for both levels timed together.
