Partition at 1,250 MHz, SLVT by endpoint
========================================

The partition ``lpm_pipe`` was taken to clk 800 ps (SS, 0.63 V, 100 C) with ``LPM_GRADE=1250``, which gives the constraints the grade's clock and port budget table.
Every run was ``LPM_GRADE=1250 make synth-pipe route-pipe final-pipe timing-pipe FLOW_THREADS=4`` (A1 and A2: ``make synth-pipe cts-pipe``), which starts at the first stage whose inputs changed; the final run started from an empty build folder.
A full run to final timing took 4 to 5 minutes.
The final run, at commit ``9aaf117``, ended in the flow's GDS and views as well (``make gds-pipe views-pipe``).

The flow's stage figures come from sessions that time SS and FF together, in the router.
Final timing (``make timing-pipe``) reads the final DEF and its openroad extraction one corner and one mode a session, as sign-off does; those figures are marked one-corner.
Every path through a memory rests on its typical-only view with 10 % derate, so the read classes are estimates.

Starting point
--------------

A0 is the flow of commit ``246f7a3`` with the grade's constraints and their first split of port budgets.

.. code-block:: text

   4_cts       class l1  SS setup  -59.6 ps   u_l1_low.u_macro/rd_out[135] -> u_l1.correct_uncorrectable
   4_cts       class l2  SS setup  -57.4 ps   u_l2_low.u_macro/rd_out[63] -> u_l2.correct_uncorrectable
   4_cts       class l3  SS setup  -60.9 ps   g_l3[0].u_bank0.u_macro/rd_out[58] -> u_l3.correct_corrected
   4_cts       class root SS setup   +7.1 ps   root_node[378] -> u_root.correct_uncorrectable
   5_1_groute  l1 -47.2, l2 -50.1, l3 -53.4, root -8.6 ps; global route stops the run (under -15 ps)

* L1 and L2 reads miss by as much as L3, so all three levels and the root get SLVT.
* Each cone is the SEC-DED decode of 504 bits after the 240 ps read: XOR trees of even depth feeding the correct registers, about 520 ps of LVT logic behind the memory. Thousands of its cells lie on paths within 15 ps of the worst (trial T2 below).
* The ports missed too: ``flags`` -13.5 ps at 650 ps and ``scan_out`` -58.6 ps at 590 ps at the tree.

Memory clock pins
-----------------

* At the tree the memory clock pins arrive at 242 to 253 ps (late, SS), and the registers that capture each memory's read data at a mean of 245 to 251 ps. The pins already sit at the registers' arrival, so that lever gives back 3 ps at most here.
* Trial T5 put each memory 15 ps ahead of its capture registers: a copy of its leaf driver one tree level up, padded with delay cells. The added loads on the upper tree nets moved the other memories by up to 19 ps, and a level is about 35 ps. L3 came out at -88.3 ps after the first repair, 24.6 ps worse than without. Not kept.
* SLVT carries every read class.

Swap method
-----------

* Place: the tree stage, after repair of limits and a first setup repair, then a second setup repair and hold repair.
* Selection: in rounds, every RVT or LVT cell in the fan-in of a class endpoint under 15 ps whose own slack is within 5 ps of the worst. Clock gates, memories and fixed cells stay.
* Hold rule: no swap where an endpoint that the cell reaches holds under 30 ps at FF. After hold repair and again on the extracted routed layout, a guard puts a cell back to LVT where an endpoint it reaches holds under 26 ps (20 ps flat).
* Swapped cells are kept from later repair, which has ``*_SL`` in dont_use and would resize them to RVT or LVT.
* Setup repair aims at 10 ps and hold repair at 9 ps in the grade (base grade 5 and 7 ps).

The trials below ran on a scratch copy of the tree stage, on the netlist of A0, and are not committed.

=========================================================== ============ ================================== =========================
Trial                                                       SLVT cells   Classes l1 / l2 / l3 / root, ps    Outcome
=========================================================== ============ ================================== =========================
T1 cells of each worst path, before timing repair           1,083        -59.6 worst after repair           repair resized all but 211
T2 every fan-in cell under 15 ps, before timing repair      6,821        -11.9 / -12.1 / -10.7 / -4.7       29.7 % of cells
T3 after the first repair, band 15 ps                       4,424        15.0 at the swap                   kept: the order
T4 after the first repair, band 5 ps, repair margin 5 ps    4,023        6.3 / 5.5 / 5.1 / 11.3 at the end  kept: the band
T5 as T4, memory clocks 15 ps ahead                         4,149        5.4 / 5.5 / 0.3 / 5.5 after swap   not kept
=========================================================== ============ ================================== =========================

Attempts
--------

Slack columns are the flow's worst SS setup of each class at the tree (4_cts) and on global routes (5_1_groute), with the worst FF hold of the class's data pins beside it.
These pins' FF hold paths run from the side registers and shift inputs, not through the swapped cones.

=== ================================= ========== ============================ =========================== =========================== ============ ======
Run Change                            Stage      SS setup l1 / l2 / l3 / root FF hold l1 / l2 / l3 / root SLVT l1 / l2 / l3 / root    Hold buffers Cells
=== ================================= ========== ============================ =========================== =========================== ============ ======
A0  none, first split of budgets      4_cts      -59.6 / -57.4 / -60.9 / 7.1  12.1 / 10.8 / 9.7 / 18.3    0                           842          23,242
A0                                    5_1_groute -47.2 / -50.1 / -53.4 / -8.6 12.6 / 11.2 / 9.2 / 18.6    0                           848          23,153
A1  swap, repair margins 10 and 7     4_cts      17.5 / 12.4 / 11.9 / 14.2    12.7 / 9.2 / 9.5 / 15.3     1,142 / 1,149 / 1,748 / 195 760          23,091
A2  budgets, first derivation         4_cts      11.6 / 12.5 / 11.0 / 12.1    13.9 / 12.4 / 9.1 / 14.9    972 / 1,314 / 1,603 / 323   1,083        23,639
A3  budgets, second derivation        4_cts      14.9 / 15.3 / 12.9 / 18.7    9.4 / 16.7 / 9.9 / 13.1     988 / 1,145 / 1,773 / 154   988          23,330
A3                                    5_1_groute 13.2 / 5.9 / 12.8 / 19.5     9.4 / 13.9 / 10.1 / 14.1    as at 4_cts                 988          23,292
A4  budgets from A3, hold margin 9    4_cts      12.0 / 12.7 / 12.5 / 12.9    11.5 / 11.0 / 9.0 / 16.7    987 / 1,246 / 1,728 / 457   983          23,028
A4                                    5_1_groute 16.5 / 16.4 / 17.1 / 33.7    11.6 / 11.3 / 10.1 / 17.2   as at 4_cts                 1,079        23,124
A5  flags 620 ps                      4_cts      12.9 / 13.2 / 16.6 / 15.2    11.9 / 10.6 / 9.9 / 13.9    1,132 / 1,235 / 1,759 / 362 1,129        23,265
A5                                    5_1_groute 13.3 / 12.9 / 15.8 / 15.2    11.3 / 10.0 / 9.5 / 12.7    as at 4_cts                 1,153        23,230
A6  swap floor 30 ps                  4_cts      13.2 / 13.2 / 12.7 / 13.8    12.2 / 10.6 / 9.0 / 13.6    1,132 / 1,235 / 1,759 / 366 1,157        23,310
A6                                    5_1_groute 16.5 / 16.4 / 17.4 / 31.9    11.4 / 9.8 / 10.2 / 14.3    as at 4_cts                 1,177        23,239
A7  guard after hold repair and route 5_route    21.4 / 16.0 / 20.7 / 34.6    10.2 / 11.6 / 10.8 / 14.1   1,132 / 1,235 / 1,758 / 366 1,177        23,239
=== ================================= ========== ============================ =========================== =========================== ============ ======

No SLVT cell went to the class other in any run, and no hold buffer stood on an endpoint that an SLVT cell reaches.

One-corner final timing of the runs that were routed:

==== ============ ========== ======================================= ====================================
Run  SS setup     FF hold    Worst SS path                           Why the next run
==== ============ ========== ======================================= ====================================
A3   12.1 ps      4.6 ps     L3 read into ``u_l3.correct_corrected`` FF hold under the release's 5.6 ps
A4   16.3 ps      6.4 ps     L1 read                                 router's flow read ``flags`` at -0.7 ps
A5   15.0 ps      6.5 ps     L2 read                                 2 SLVT cells reach ends at 24.9, 25.7 ps
A6   16.4 ps      6.4 ps     L2 read                                 1 SLVT inverter reaches an end at 20.9 ps
A7   16.4 ps      6.4 ps     L2 read                                 final
==== ============ ========== ======================================= ====================================

* A1 to A6 ran on working trees between ``246f7a3`` and the commits of this record, differing in the settings named in the table; A7 is commit ``9aaf117``, and was run again from an empty build folder with the same figures.
* A1 used the first split of budgets, with which the tree stage read -17.1 ps outside the classes; its classes match those of a tree-stage trial with repair margin 10 ps (within 0.3 ps), which decided that margin.
* The classes met at A1, the first run with the swap. A2 to A7 changed port budgets, the hold margin and the hold rule, not the swap's reach.

What SLVT gave, at the swap of A7 (tree, flow timing): L1 -57.7 to +15.1 ps (72.8 ps), L2 -71.9 to +15.0 ps (86.9 ps), L3 -74.5 to +15.0 ps (89.5 ps), root -20.6 to +15.1 ps (35.7 ps).
The plan's 61 ps for L3 is met. The root needed 35.7 ps, less than the plan's 57 ps, which was measured on the release layout.

Hold rule
---------

* A5: on the final layout two SLVT inverters reached shift inputs at 24.9 and 25.7 ps of FF hold, after holding at least 26 ps at the swap.
* A6 raised the swap's floor to 30 ps (27 cells refused), and one of them still ended at 20.9 ps.
* Cause: a repair in the tree stage hung the shift input of ``u_l3.g_read.side_q[0]`` behind the swapped inverter ``_21881_`` (``u_l3.correct_side[7]/QN``, an inverter pair, then ``SI``). The swap reads hold before the second setup repair, hold repair and the routed tree, and does not see that end as it ends up.
* A7 adds the guard. After routing it put ``_21881_`` back to LVT (21.3 ps on the extracted wires); the flavours share one layout, so nothing was rerouted.

.. code-block:: text

   5_route: _21881_ back to LVT, an endpoint it reaches holds 21.3 ps at FF
   6_final: lowest FF hold of an endpoint that an SLVT cell reaches 34.1 ps, 0 cells under 26 ps

Hold buffers that SLVT costs
----------------------------

* A copy of the flow of A5 without the swap (same netlist and settings) ended with 1,120 hold buffers at the tree and 1,137 on global routes.
* A6 and A7, with the swap: 1,157 and 1,177, that is 37 and 40 more. None of them stands on an endpoint that an SLVT cell reaches, so the difference is repair's spread between runs; no hold end of the swapped cones took a buffer.
* From A0 to A7 the count rose from 848 to 1,177 on global routes, mostly for the hold margin of 9 ps and the port budgets.

Port budgets
------------

Each group's inside delay at SS is the period less the setup uncertainty, the budget and the group's worst slack, in the one-corner sessions of final timing.
The top's side is the outside delay that flat timing measured on the release layouts at 800 ps.
Where both fit in 765 ps the spare time is split evenly; where not, the partition keeps its inside delay and 20 ps.

========== ============ ============ ========== ======== =========== ============ ===========
Group      First split  Inside (A3)  Top side   Budget   Inside (A7) Slack (A7)   FF hold (A7)
========== ============ ============ ========== ======== =========== ============ ===========
lookup     540          204.2        430.1      495      205.1       64.9         9.5
update     540          203.6        610.4      540      198.8       26.2         9.5
reset      520          244.5        403.8      460      226.2       78.8         18.6
scan_en    382.5        (case)       (case)     382.5    -           -            -
scan_in    580          180.0        549.3      565      176.2       23.8         6.4
index      382.5        148.7        165.4      382.5    143.2       239.3        30.0
flags      650          111.0        678.6      620      111.7       33.3         26.3
scan_out   590          158.9        409.2      505      187.7       72.3         51.1
========== ============ ============ ========== ======== =========== ============ ===========

* Figures in ps, func mode. Shift and hold figures are the base grade's.
* ``update`` and ``flags`` cannot meet both sides: the top's side must come down to 540 and 620 ps, with the update stations at seams 1 and 3 and the flag station or SLVT repeaters of the speed-grade plan. ``flags`` stays under the plan's 650 ps.
* ``flags`` takes 10 ps less than the rule gives (630 ps). In the router's sessions the constraints' mean-arrival procedure takes its reduced form and picks another reference register: the flow read these outputs at -0.7 ps in A4 and at 9.3 ps in A7, where one-corner timing reads 29.5 and 33.3 ps.
* ``scan_en`` is held by case analysis in both sign-off modes and has no timed path there.

Final partition (A7, commit ``9aaf117``)
----------------------------------------

==================================== =============================================
Figure                               Value
==================================== =============================================
Setup, one-corner, func              SS 16.4 ps, TT 68.3 ps, FF 87.5 ps
Setup, one-corner, shift             SS 4,794.8 ps
Hold, one-corner, func and shift     FF 6.4 ps, TT 18.8 ps, SS 27.8 ps
Flow, 6_final                        SS 9.3 ps (``ix_err[3]``), FF hold 6.1 ps
L1 / L2 / L3 read, root, SS          27.2 / 16.4 / 23.3 / 38.3 ps (one-corner)
Cells, area                          23,239 cells, 3,677.9 um2 (taps and fill left out)
SLVT                                 4,491 cells, 19.3 % (check: PASS); 56.5 % of the 7,954 cap
SLVT by class                        L1 1,132, L2 1,235, L3 1,758, root 366, other 0
Hold buffers                         1,177
Clock slew at SS                     register and memory clock pins 39.9 ps at most; other tree pins 47.3 ps
Clock slew at TT                     register and memory clock pins 30.8 ps; other tree pins 43.1 ps
Router violations, antennas          0, 0
Equivalence of the final netlist     equal to the RTL (``make equiv-final-pipe``)
Base grade                           synthesised, placed and final netlists and DEF byte-equal to ``246f7a3``'s
==================================== =============================================

* SLVT by cell, the largest counts: ``XOR2x2`` 1,318, ``XOR2x1`` 837, ``XNOR2x1`` 487, ``AO22x2`` 332, ``XNOR2x2`` 210, ``AND2x2`` 193, ``INVx1`` 164, ``OR2x2`` 128, ``AO32x1`` 114; 67 cell types in all (the final stage's ``6_final_slvt_cells.tsv`` report).
* Two flops are SLVT: ``l3_read_bank`` (``SDFHx2``), which selects the L3 bank in the read multiplexer, and ``u_l2.correct_boundaries[423]`` (``SDFHx1``), in the L2 compare cone and last on scan chain 1. Twelve are data buffers that repair had placed. No clock gate or clock-tree buffer is SLVT.
* The worst one-corner FF hold is a shift input, ``scan_in[0]`` into ``u_l1.correct_boundaries[321]``; inside the partition it is 7.2 ps (``u_root.correct_side[35]`` into ``u_l2.g_read.side_q[30]``, a shift path).
* The release held 39.3 ps at register pins and 46.5 ps at other tree pins at SS on the same measure (a scratch session of one corner that reads every pin of the clock network).
* The placed layout passes the own floorplan checks (utilisation 56.5 %, SLVT 0 %, bus plan, outline).

Open and not run
----------------

* The top's sides of ``update`` and ``flags`` exceed their budgets until the top's own levers land.
* Tree pins that are not register or memory clock pins reach 47.3 ps at SS, over the flow's 45 ps aim (release 46.5 ps); TT, where sign-off's 60 ps applies, reads 43.1 ps.
* The views session at FF, which has no driving cells, reads -0.2 ps of hold, on ``scan_in`` (the release's views session: 2.9 ps); with the constraints' driver it is 6.4 ps.
* Not run: sign-off of ``lpm_pipe_1250``, flat timing with a top of the grade, IR drop and power, DRC and LVS on the new GDS, the scan shift simulation. SLVT leakage is estimated at about 0.11 mW at TT from the plan's 24 nW a cell.
