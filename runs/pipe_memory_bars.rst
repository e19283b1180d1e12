Partition DRC, memory supply bars
=================================

The partition ``lpm_pipe`` holds eight ``fakeram_256x128`` and four ``fakeram7_64x256``.
The kit has no layout for them, so ``flow/stream.py`` makes their GDS cells from their abstracts, with every pin shape drawn on its metal.
This run cleared the one DRC rule that the routed partition broke beyond a stock block.

Failing lines
-------------

The sign-off run of the routed partition failed one deck rule:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
           fail rule/M4.S.2: 84 of 'Min. horizontal spacing between M4 : 40nm' at (206.60, 64.91), (206.63, 64.91),
                (206.60, 66.06) and 81 more; stock blocks have none
           note: the deck ran on 78 of the die's 390 windows

Diagnosis
---------

* Every marker lies on the pin edge of an L3 macro, 24 nm to 48 nm inside it (x = 17.75, 47.34, 143.65, 173.24 and 206.60 um).
* The markers repeat every 1.152 um in y, the common pitch of the signal pins (0.288 um) and the supply bars (0.384 um).
* The window GDS at (206.60, 64.91) holds the M4 bar of ``VDD`` from 189.980 to 206.604 um and the pin ``rd_out`` from 206.628 to 206.652 um, 24 nm apart.
* The abstract of ``fakeram_256x128`` draws its M4 supply bars from x = 0.048 um and its signal pins from 0 to 0.024 um, so every pin in line with a bar is 24 nm from it.
* The abstract of ``fakeram7_64x256`` keeps 60 nm (pins to 0.036 um, bars from 0.096 um), so L1 and L2 show no marker.
* The abstract of ``fakeram7_2048x39`` has the 24 nm gap too (23 pairs a macro), so the top's result tables have the same fault.
* The same bar ends gave 166 of the 191 ``M4.S.3`` markers (tip to tip on adjacent tracks), a rule that stock blocks break and that is not judged.
* Router wires, grid straps and fill are not involved. The router wire on each pin starts at the pin's inner edge, and the grid's M4 to M5 vias on the L3 bars end 43 nm or more from the pins.
* A first fix shortened only the drawn copy of each bar. It left the 84 markers, because sign-off counts the pin shapes (datatype 251) as metal too.

Fix
---

* ``flow/stream.py`` reads the memories' abstracts with each pin shape named, and takes the supply pins from their ``USE POWER`` and ``USE GROUND``.
* Before the pins are drawn, each supply bar end that lies less than 40 nm from a signal pin is pulled back to 40 nm. A pin counts when it lies within 96 nm of the bar in y, as in the deck's ``M4.S.3``.
* The pin copy and the drawn copy of each bar are then the same. Signal pins keep their shapes from the abstract.
* The names are dropped again before the memories' GDS is written.
* The change is geometric, so it touches only macros with the fault. ``fakeram_256x128`` has 200 bar ends pulled back by 16 nm, ``fakeram7_64x256`` none, ``fakeram7_2048x39`` 71.
* Only the stream stage was run again (``make flow-pipe``). The routed database, DEF, netlist, SPEF and views were not changed by it.

Before and after
----------------

The drc runs used the default window draw (78 of 390 windows), and one more with ``--seed 2``.

================================ ============ ============ ================
Figure                           Before       After        After, seed 2
================================ ============ ============ ================
``rule/M4.S.2``, judged          84           0            0
``M4.S.3``, stock class          191          25           23
Markers in stock classes         32365        32199        29803
drc verdict                      FAIL         PASS         FAIL, ``M4.W.5``
================================ ============ ============ ================

================================ ============ ============
Figure                           Before       After
================================ ============ ============
SS setup, flow                   12.6 ps      12.6 ps
FF hold, flow                    11.4 ps      11.4 ps
Setup, sign-off                  14.9 ps      14.9 ps
Hold, sign-off                   11.7 ps      11.7 ps
Router violations                0            0
``timing,layout`` sign-off       PASS         PASS, 14 checks
================================ ============ ============

The sign-off figures before are those of the partition's route record, and the ``timing,layout`` run after passed 14 checks, with ``antenna`` not applicable.
An ``lvs`` run on the new GDS passed 7 of 7 items, so the shortened supply pins still meet the grid's vias.
In ``runs.csv`` the ``drc`` column of both rows holds the deck's judged markers, not router violations.

Open after this run
-------------------

* The draw with ``--seed 2`` fails another rule, which the default draw did not reach.

.. code-block:: text

   FAIL  drc          3 of 4 items passed
           fail rule/M4.W.5: 16 of 'Min. horizontal width of M4 : 44nm' at (219.67, 13.40), (219.63, 13.40),
                (219.63, 13.07) and 13 more; stock blocks have none

* The markers are the pins ``rd_out[248]`` to ``rd_out[255]`` of ``u_l2_high.u_macro``, the unused node bits 504 to 511.
* Each of these pins is alone on its net, so the router draws no wire to it, and the pin shape of the abstract is only 36 nm wide.
* ``u_l1_high.u_macro`` has the same eight pins alone on their nets, and its windows were not drawn.
* The ``fakeram7_64x256`` cell is unchanged by this fix, so the fault was there before it.

What was not run
----------------

* The two drc draws took 78 windows each, so at most 156 of the 390 windows were checked. The other windows were not checked.
* The top was not streamed again. Its next stream takes the change for its result tables and for the partition's cells.
* A full sign-off run was not made.
