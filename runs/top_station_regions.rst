Top, station regions
====================

The first top placement missed setup by 165 ps on the response ports.
In the report, ``u_rsp_east.data_out`` drove ``rsp0_ptr`` through a dozen buffers, about 450 um of wire:

.. code-block:: text

   u_rsp_east.data_out[39]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     63.9
   ... 11 buffers ...                                         528.1
   rsp0_ptr[21] (out)                                         538.9
   slack (VIOLATED)                                          -165.1

The east response register had no region and sat between station S3 and the east edge.
The bus plan then gained the west request register (W) and the east response register (E) as stations with regions beside their pins.
That run still missed by 152 ps: the register lay at x = 482 um, far from its region.

The cause was the scan stage. It swaps each plain flop for a new scan instance, and the new instance left the placement group of the old one.
Every station lost its region before placement.
The scan stage now puts each new flop into the old one's group.
Regions that held the same box for several buses (requests, update and responses at S2) were also merged into one region per station, since detailed placement failed on the overlapping ones.

==================== ============ ============ ============
Run                  WNS (ps)     TNS (ps)     Cells
==================== ============ ============ ============
first placement      -165.1       -13,580.7    21,199
edge registers       -151.9       -12,848.7    21,108
regions kept         -42.3        -78.3        22,164
==================== ============ ============ ============

The remaining worst paths are the request hop from the west register to S1 (260 um, -42.3 ps) and the read of pipe 3's low result table into ``u_rt3.table_corrected`` (-34.9 ps).
The reset of all four partitions from ``u_core_reset_sync`` missed by 152 ps while that synchroniser sat in the south-west region; it is now free and meets timing.
Clock tree, routing and hold repair were not run.
