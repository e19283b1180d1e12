Partition, first placement
==========================

The partition was floorplanned and placed from the first synthesis with scan flops (18,855 cells, 3,947 flops).
The outline came out at 253.962 x 148.770 um, 56.0 % utilised, against 252 x 156 um in Panpipe-LPM architecture, section Floorplan.
The netlist holds 3,206 um2 of standard cells with scan flops, less than that outline allows for, so the core is 146.6 um tall.

The band between the L3 row and the L1 and L2 macros is then 15.8 um.
The floorplan's first limit of 20 um for that band stopped the run.
It was set to 10 um, which still holds the two 2 um keep-outs and the exits of the L1 and L2 pin channels.

============================ ===========
Figure                       Value
============================ ===========
Worst setup slack at SS      21.5 ps
Total negative slack         0 ps
Worst hold slack (ideal)     -6.7 ps
Cells after repair           21,433
Global-route overflow        0
============================ ===========

The worst paths run from an L3 macro read into ``u_l3.correct_uncorrectable`` and ``u_l3.correct_corrected``.
The global route's tightest spot is at the mouth of the L1 pin channel, 120 % of what detailed routing can fill over 2.2 % of the die.
Detailed routing was not run, so the channels are not yet proven clean.
