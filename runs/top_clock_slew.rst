Top, clock slew at the registers
================================

The flow aims the clock tree at 45 ps of slew at SS (``cts_max_slew``), under the specification's 60 ps at TT.
On the routed top of commit ``a51869d`` some register clock pins behind the update engine's copy gate missed that aim.
This record gives the slews as the flow reads them: one SS session on the final database with ``6_final.spef``, every input pin on a clock network (scratch script, not committed; it prints each pin over 45 ps).

Findings
--------

.. code-block:: text

   layout                               register pins over 45 ps   worst register pin           memory clock pins
   a51869d                              15                         46.0 ps  u_update.image_data   under 45 ps
   trial: sink slew bound               0                          -                            up to 66.7 ps
   trial: and memory copies >= BUFx8    0                          -                            under 45 ps
   958f219 (make signoff run)           32                         60.9 ps  u_ahb.leaf          under 45 ps

* ``a51869d``: the leaves of ``u_update.u_copy_gate`` (``BUFx6f`` for about 23 registers) gave 46.0 ps once routed; the tree builder had sized them on the placement estimate.
* Change 1 (kept): ``clock_tree_synthesis -max_sink_slew 45``, which aims at nine tenths of the bound with the extraction rules loaded. The leaves came out smaller and more numerous, and the copies of a leaf driver that clock the result tables became ``BUFx4``, which left the memory clock pins at up to 66.7 ps.
* Change 2 (kept): each memory's copy takes at least ``BUFx8``. The memory pins fell under 45 ps.
* On the layout of ``958f219`` the 32 registers of ``u_ahb.leaf`` miss the aim, at up to 60.9 ps, on one net, ``clknet_leaf_0__05711_``.

Cause on the layout of ``958f219``
----------------------------------

* The leaf buffer ``clkbuf_leaf_0__05711_`` (``BUFx24``) stands at x = 97.1 um, just east of the south-west placement region (x 27.1 to 96.0 um), while its 32 registers lie at x 47.5 to 82.9 um: 151 um of leaf wire.
* The tree builder's new buffers join no placement region, and detailed placement keeps a cell that is no member out of every region, so a leaf of registers inside the region ends at the region's edge.

Trial not kept
--------------

* At the tree stage of a scratch build of ``45e9f5f``, each leaf buffer whose registers all lie in one region joined that region (214 of 333), and every leaf moved to the centre of its registers before legalisation.
* No register pin stayed over 45 ps at SS.
* On the build of ``45e9f5f`` the request inputs' hold buffers rose from 695 to 1,124, since the moved leaves changed the request registers' arrivals, and flat timing then failed on the update group's hold budget of that build.
* It was not taken into the ``make signoff`` run, which was already under way; the miss stays open.

Two more trials on the layouts of ``958f219``
---------------------------------------------

Scratch build of ``958f219`` with the stages up to placement kept, ``make flow-pipe flow-top`` at 8 threads; slews from one SS session on the final database (scratch script, every clock input pin over 45 ps).

* Where the tree builder leaves the gates' leaves: the 14 ``u_ahb`` clock gates stand at x = 40 to 45 um, their 32 registers each at x = 42 to 88 um; after legalisation the leaf drivers of these gates stand at x = 96 to 98 um (the region's east edge) or at y = 169.2 um (its north edge), up to 25 um outside their loads' bounding box. Detailed placement pushes a cell that is no member to the nearest place outside the region.
* Trial A, membership only: every clock buffer whose loads all lie in one region joins it (259 buffers). ``clkbuf_leaf_0__05711_`` then stands at x = 94.3 um, inside the region but still at its east edge, and the ``u_ahb.leaf`` pins read 57.0 ps. Clock pins over 45 ps: 74 (was 70), among them the inputs of the memory copies on ``clknet_14_28__f_clk`` at 75.6 ps (was 72.2 ps). Routed: SS setup 43.1 ps, FF hold 8.0 ps in the flow; hold buffers 1,565 (was 1,533), slew buffers 1,183 (was 1,391), 23,946 cells (was 23,812). Not kept: the aim is still missed.
* Trial B, membership and a move: besides trial A, each leaf driver more than 5 um outside its loads' bounding box moves to the loads' centre before legalisation (123 leaves). After the tree stage's repair SS setup read -826.8 ps (958f219: -171.7 ps), on the update bus from ``u_update`` to ``u_update_station2``, whose long wires repair left as chains of ``BUFx2`` and ``BUFx3`` with up to 1,400 ps of slew; repair at global route left -456.4 ps, and the flow stopped before detailed routing. Not kept.

Trial C, after the release run
------------------------------

Scratch build of the release commit ``6701e6d`` (stages up to placement kept), ``make flow-top`` at 8 threads, then ``make flat-timing``; not a sign-off run.

* Change at the tree stage, before repair: only the leaf drivers behind a clock gate whose registers all lie in one region (130 leaves, all of them in the south-west region) move to the centre of their registers and join that region. The station leaves and the ungated tree stay as the tree builder left them.
* The tree builder itself had put these leaves at the region's edges (for example ``clkbuf_leaf_1__05721_`` at x = 96.0 um, its registers' centre at 76.7 um).
* Tree stage after repair: SS setup -178.1 ps (release -171.7 ps), FF hold 8.2 ps; the long buses' repair was not disturbed.
* Routed, slews from one SS session on the final database: no register clock pin over 45 ps (release: 32, up to 60.9 ps). 34 tree buffer inputs stay over 45 ps, the memory copies' inputs on ``clknet_14_28__f_clk`` at up to 75.0 ps (release 72.2 ps).
* Final timing (``flow/timing.tcl``): func SS setup +16.8 ps (release +38.8 ps), on the update hop from ``u_update_station2`` into ``u_pipe3/up_data[223]``; FF hold +4.7 ps (release +4.0 ps).
* Cells: 23,807 (release 23,812); hold buffers 1,529 (1,533), slew buffers 1,401 (1,391).
* Flat timing passed in all four sessions; worst setup +14.7 ps (``into``, the same update hop), worst hold +4.7 ps. Port groups at SS nearer their budgets: ``update`` 649.6 of 660 ps, ``scan_in`` 614.6 of 620 ps, ``flags`` 688.0 of 700 ps.
* Not adopted: the release had been signed off on the earlier layout, and a new sign-off run did not fit the session. It is the candidate for the next layout, with the update and scan-in budgets watched.

Open
----

* 32 register clock pins of ``u_ahb`` at up to 60.9 ps at SS against the flow's 45 ps aim, on the layout of ``958f219``, which the release keeps. Sign-off's own limit is 60 ps at TT (54.8 ps measured).
* The tree builder's buffer inputs also reach 72.2 ps at SS (``clknet_14_28__f_clk``, which feeds two memory copies and a leaf); the aim has so far been read at register and memory clock pins only.
* Both trials moved the long buses' repair: the update bus's repair depends on where the tree stage leaves cells in the south-west region. A fix in the tree needs the gates placed at their registers' centre (with room in the region for their leaves) and the bus hops buffered before the tree stage, so that the tree's changes don't reach the repair of the long wires.
