Top, static IR drop: M8 and M9 and the bumps
============================================

The first whole sign-off run of the top on the layout of ``cc35ac2`` failed the IR check by a wide margin:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 5582 s
         fail drop/VDD: 12.664 % (at most 3), 88.7 mV at u_pipe2 (648.309, 256.317)
         fail drop/VSS: 12.384 % (at most 3), 86.7 mV at u_pipe3 (906.309, 258.633)

Every other check of that run had passed, DRC included.

Diagnosis
---------

The solver's own log gives 294 mW on VDD at 0.7 V, about 420 mA, of which the four partitions draw 59.87 mW each.
The grid carried it on M8 and M9 straps of 1.6 um every 21.6 um for each rail, at about 0.4 ohm a square, from 40 bumps a rail, each a single 1.6 um point on one strap.
The current of each bump first runs along one M9 strap to the next M8 strap 21.6 um away, about 5 ohm.
The voltage file places the whole current of each partition at its centre (``u_pipe2`` at 648.309, 256.317).
Its drop there rose with the distance from that centre to the nearest VDD bump column: 20.7 mV at 8 um (``u_pipe3``) to 88.7 mV at 50 um (``u_pipe2``) in the run above, and the top's own cells saw up to 46.4 mV.

Changes
-------

* M9, which carries power only, now has a strap of each rail every 5.6 um (1.6 um wide, 1.2 um apart, the least spacing that the technology allows between wide M9 straps). An attempt at 0.8 um gave 431 M9 spacing violations in the router.
* M8 lies on the top's M7 signals. At a strap of each rail every 4.8 um, the load on M7 took the error flags from ``u_pipe2`` into ``u_counters`` to -150.3 ps of setup on global routes, so M8 stays at 1.6 um every 10.8 um for each rail, half the pitch it had.
* Each bump is a 16 um pad that feeds every M9 strap of its rail under it, at three points 6 um apart (``scripts/bump_points.py`` writes them from the routed DEF into ``signoff/lpm_top.bumps.toml``, and ``make check-routed`` fails when that file is stale).
* The bumps stand in columns 64.49 um apart (a quarter of the partition pitch) through each partition's centre, VDD and VSS taking turns every 40 um along y, with a VDD row through the partitions' centres.

With these changes and the bumps 64.49 um apart for each rail along x, VSS halfway between VDD, an estimate with the same solver script as sign-off's (the layout read from its DEF, the same powers, VDD only) gave 22.5 mV (3.21 %) at ``u_pipe3`` and at most 5.0 mV at the top's own cells.
The branch currents showed where the partitions' drop arises: the solver draws each partition's current into its M6 pins at the partition's centre line, and the largest current of the net (6.95 mA) ran along an M6 pin from that line to the nearest M7 strap of the rail, 1.36 um away.

* The M7 straps now stand 10.748 um apart for each rail (24 to the partition pitch), so that a VSS and a VDD strap straddle each partition's centre line, 0.544 um from it on either side.

Results
-------

The estimate on the final grid (same script, both rails) and the sign-off run agree:

=============================== ============== ============== ============== ==============
Top, worst static drop          VDD            VSS            Limit          Run
=============================== ============== ============== ============== ==============
Grid of ``cc35ac2``             12.66 %        12.38 %        3 %            sign-off
M9 and pads, M7 at 10.8 um      3.21 %         not run        3 %            estimate
Final grid (``a51869d``)        1.64 %         1.92 %         3 %            sign-off
=============================== ============== ============== ============== ==============

* On the final grid the worst drop is at the partitions' centres (``u_pipe0`` 11.49 mV on VDD, ``u_pipe3`` 13.43 mV on VSS), within the top's 2.0 % share; with the partition's own 0.38 % and 0.34 % the rails drop 2.02 % and 2.26 % over both levels.
* The top's own cells drop at most 5.0 mV (0.7 %) in the estimate.
* Routed top: 26,365 cells, SS setup +36.6 ps and FF hold +10.7 ps in the flow, no router violation; flat timing passes in all four sessions.
* Not run: a second DRC draw on the final top, and the project's IR measure, which reads the run's ``report.json`` (not yet written when this record was made).

