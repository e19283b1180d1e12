Bus plan
========

Four buses join the top of Panpipe-LPM to its four partitions ``u_pipe0`` to ``u_pipe3``.
Every bus runs in the south strip, which the top owns on M1 to M7, below the partitions' south edge (y = 184.14 um).
Over the partitions the top has M7 only, which carries the power straps, so no bus wire and no repeater is placed there.
Each bus is cut into hops, and a hop runs from one register to the next: from the west request register or a station to the next station or a partition pin, or from a partition pin to a result table or the error counters.

The plan is kept in two files.
``plan/bus_plan.tsv`` gives each bus its route, stations and pins, and the floorplan places pins and station regions from it.
``plan/bus_routes.tsv`` gives each hop its driver and load pins, the layers it may use, the region that must hold its receiving station, its repeater allowance and its longest connection.
The routed top is checked against both.

Routes
------

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - route
     - stations
     - partition pins
   * - requests and tokens
     - 82 per pipe
     - west request register ``u_req_west``, east along the strip, up into the south edge of pipe p
     - ``S1``, ``S2``, ``S3`` at the seams; pipe p passes p stations
     - ``lk_*``
   * - update broadcast
     - 270
     - update engine in the south-west corner, east along the strip, up into every partition, and down to the leaf ports of the result tables
     - ``S2``; pipes 0 and 1 and result tables 0 and 1 are fed by the engine
     - ``up_*``
   * - interval indices and error flags
     - 21 per pipe
     - south edge of pipe p down to its result table; the 8 error flags of pipe p also run west along the strip to the counters in the south-west corner
     - none
     - ``ix_*``
   * - responses
     - 51 per pipe
     - result table and tag line under pipe p, east along the strip to the east response register ``u_rsp_east`` and the east edge
     - ``S1``, ``S2``, ``S3``, ``E``; pipe p passes 3 - p stations
     - none

The tags ride the request bus to the tag line under their pipe, so the request hops into a partition also end at that pipe's tag line.

Feedthroughs
------------

The plan has no feedthrough pins.
Every bus reaches a partition from the strip below it, and no bus crosses a partition to reach another one, so no partition needs a pin that passes a signal through.
The four partitions are placed from one hardened ``lpm_pipe`` and therefore have the same pins.
The check shows both facts on the layout (see Partition pins below): the four instances have the same pin list, every pin is joined, and no net of the top joins two pins of one partition except the scan loop named there.
Inside ``lpm_pipe`` no net joins two of its ports.

The scan loop is scan chain 6, which leaves ``u_pipe3`` at ``scan_out[0]`` and enters it again at ``scan_in[1]``.
That net lies in the strip and carries no bus, so the check lists it and does not count it as a feedthrough.

Checking the layout
-------------------

You run the check with ``make check-bus-routes``, and ``make check-routed`` runs it with the other routed checks.
It reads the final DEF of both levels with OpenROAD and writes its tables into ``build/flow/checks`` (``BUS_CHECK_DIR``).

For each hop the check follows every driver pin that matches the hop's ``from`` expression through buffers, inverters and at most four logic cells to every load pin that matches its ``to`` expression.
It stops at registers, memories, partitions and ports.
It then measures the following on the routed top:

* the Manhattan distance from driver pin to load pin, the longest and the mean over the hop's connections,
* the routed wire of the hop's nets by layer, and the part of it that lies over a partition outline,
* the buffers and inverters on the hop's paths: their count, their cell types, the tool step that placed them (from their names: ``rebuffer``, ``load_slew``, ``hold``, ``port_buffer``, ``remap``, or synthesis for the inverter after a register's ``QN``), and where they stand (strip, channel or over a partition),
* the most repeaters and the most hold buffers on one driver-to-load path,
* the place of the receiving station's registers against their region.

The check fails on a wire on a layer that the hop does not plan, on a repeater over a partition, on more wire over the partitions than the pin entries allow, on more repeaters than the hop's allowance (in all, or on one path), on a connection longer than planned, and on a station register outside its region.
It also fails on a hop that matches no connection, on a partition whose pins differ from the first one's, on an unjoined partition pin, and on any net other than the scan loop that joins two pins of one partition.

.. list-table::
   :header-rows: 1

   * - file in ``BUS_CHECK_DIR``
     - contents
   * - ``bus_routes_lpm_top.tsv``
     - one row per hop, then one row per partition
   * - ``bus_routes_lpm_top_connections.tsv``
     - every driver-to-load connection with its length, repeaters, hold buffers and logic cells
   * - ``bus_routes_lpm_pipe.tsv``
     - the partition's signal ports and the nets that join two of them
   * - ``bus_routes_lpm_top.log``, ``bus_routes_lpm_pipe.log``
     - the check's log, with a line for every hop and every finding

``make check-routed-demos`` runs the check on ``tests/cases/flow_bus_routes_off_plan.tsv``, which holds the requests from the west register to station 1 to M5 and M6 and expects station 1 in the region of station 2.
The target passes only when the check fails for both reasons.

Flat timing times each hop with the same ``from`` and ``to`` expressions (see the flat timing chapter), and writes ``hops_MODE_CORNER.txt`` beside its other reports.
``make doc-bus-plan BUS_LAYOUT_COMMIT=COMMIT`` then writes the tables below from the check's tables and the hop reports.
Run it after ``make check-bus-routes`` and ``make flat-timing`` on the same layouts, and name their commit.

How the allowances are set
--------------------------

* Layers: M2 to M7 for every hop. M1 carries no bus wire on the routed top, and M8 and M9 carry power.
* Over the partitions: 0.25 um of wire for each partition pin on the hop's nets, which is the pin entry from the strip.
* Repeaters on one path: one driver after the register, one where the hop splits to several loads, and one repeater for each 50 um of the hop's longest connection, rounded up; or one more than the trial layouts held, where that is more. Hold buffers are counted apart.
* Hold buffers on one path: the most that three routed layouts held (commit ``a51869d`` and two trial builds), and at least 2.
* Repeaters in all: the most of those three layouts plus 50 %, rounded up to 10.
* The longest connection: the longest of those three layouts plus 30 %, rounded up to 10 um.
* These figures are measured with margins, not derived from the floorplan: they catch growth and misplacement, and a much shorter hop passes unremarked.
* On the layouts of ``a51869d`` the check fails once: one path of the update bus to pipe 0 held 10 repeaters, where its length allows 5.

Results
-------

.. include:: bus_plan_tables.rst
