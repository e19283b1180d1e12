Top, second build: grid above M5 and no crosstalk buffers
=========================================================

The first whole sign-off run of ``lpm_top`` failed DRC at the power grid, and its routed top held 32,594 cells against the 14,000 estimate.
This build changed the top's grid above M5 and turned off one repair of the router.
The partition was rebuilt from the same inputs and came out the same (23,878 cells, SS setup 9.4 ps, FF hold 11.2 ps).

Grid above M5
-------------

The sign-off run on the first build reported these markers in the top (708 of 3,536 windows):

.. code-block:: text

   FAIL  drc          3 of 6 items passed, 3223 s
         fail rule/M6.W.2: 978 of 'Max. vertical width of M6 : 640nm' at (93.18, 175.88) in lpm_top, ...
         fail rule/V7.M7.EN.1: 366 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (98.77, 178.30) ...

Each marker lay under an M8 strap, on an M5 strap of the strip, a channel or the die margin.
The grid joined M5 to M8 by one via stack, whose M6 and M7 pads are as tall as the 1.6 um M8 strap.
M6 runs east to west and allows 640 nm, and the M7 pad left the V7 cuts too little enclosure.

Each layer from M5 up now carries straps of its own: M6 at 0.288 um on a 5.4 um pitch as in the partition, and M7 at 0.544 um on a 10.8 um pitch over the whole die.
The partitions obstruct M5 and M6, so those straps stop at their edges, and the M7 straps land on the partitions' M6 supply pins through the partitions' own grid, which now only connects them.
A DRC run on the new top (``--only drc``, stopped after 110 of 708 windows) found no M6.W.2 and no V7.M7.EN.1 marker.

Buffers against switching neighbours
------------------------------------

On the first build the repair on global routes added 5,473 buffers:

.. code-block:: text

   [INFO RSZ-9972] Found 5736 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 5473 buffers in 5412 nets.

The router buffers nets into and over hardened blocks against crosstalk.
No limit of the specification asks for that, and sign-off does not judge it.
The router's settings file in ``tools/`` turns it off.

Results
-------

================================ ================== ==================
Final layout of the top          First build        This build
================================ ================== ==================
Cells                            32,594             25,941
Cell area                        4,514.4 um2        3,690.9 um2
SS setup                         5.6 ps             34.7 ps
TT setup                         124.1 ps           151.2 ps
FF hold                          6.6 ps             8.6 ps
Hold buffers                     5,250              3,809
Global route overflow            0                  0
Router violations                0                  0
================================ ================== ==================

* Flow figures from ``build/flow/lpm_top/reports`` and the stage logs, SS and FF in one session with the SDC's derates.
* All levels as routed: 4 x 23,878 + 25,941 = 121,453 cells.
* The clock-tree stage ended at -231.2 ps SS setup, on the error flags from ``u_pipe3`` into ``u_counters`` in the south-west corner (about 850 um); repair on the global routes buffered them, and the global route stood at +33.6 ps.
* The tree of the gated clock of ``u_update``'s image registers misses the flow's 45 ps slew aim at SS on 30 register clock pins, by up to 7.5 ps (52.5 ps). The worst clock pin of the tree at TT is a leaf buffer's input at 60.3 ps; at register clock pins the kit's typical corner stays under sign-off's 60 ps.

Memory pins in the layout stream
--------------------------------

The second DRC draw on the partition had found M4.W.5 (least length 44 nm) on memory read-data pins that no wire reaches.
A net with one pin (the spare read-data bits of ``u_l1_high``, ``u_l2_high`` and the last L3 pair, 32 pins) gets no wire, and the stand-in memory layout draws each pin at its abstract's length, 24 or 36 nm.
The layout stream now draws each such pin out past the macro's edge to 44 nm, in the level's own cell.
Lengthening the pins inside the memory cell instead brought them within 40 nm of the supply bars and their grid vias in line with them: a trial run found 42 M4.AUX.3 and 14 M4.S.2 markers there, and was dropped.
