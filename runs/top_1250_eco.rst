ECO on the 1,250 MHz top: the request ports
============================================

After the three attempts of ``runs/top_1250.rst`` the request ports of ``lpm_top_1250`` stayed open, and a build of commit ``c9ef6e2`` stopped at global route: the request class alone at -61.5 ps of SS setup, every other class met.
The tree stage's hold repair pads the 325 inputs of the west register ``u_req_west`` with RVT delay cells and takes their setup with it.
The ECO stage on the routed database (``flow/eco.tcl``, ``make eco-top GRADE=1250``) takes those cells out and lays the padding again; the grade's final stage reads its database.
For the grade's top the route stage now starts detailed routing from global routes down to -80 ps of SS setup.

Runs: ``make flow-top GRADE=1250 FLOW_THREADS=4`` in scratch clones, at commits ``ca9357f``, ``8ed7100`` (ECO margins), ``223b9bd`` (one pad on a scan input) and ``834f5b5`` (pads named as hold cells), each from the build of the commit before; then ``make flat-timing GRADE=1250`` and ``make check-routed GRADE=1250``.
Stage figures come from the router's session (SS and FF together); final timing from ``flow/timing.tcl``, one corner and one mode a session as sign-off reads it.

The window at the west register
-------------------------------

Each endpoint must meet SS setup, SS hold and FF hold at once.
Without delay cells the data bits read about +190 ps of SS setup, -120 ps of SS hold and -83 ps of FF hold (``eco_bare``).
A pad of SS delay d meets all three where 1.05 d stays under the setup slack, 0.95 d covers the SS hold, and 0.95 d / r covers the FF hold, r being the pad's ratio of SS to FF delay.
With these figures r must stay under about 2.1.
Measured in these paths, a ps of FF hold costs about 2.5 ps of SS setup with the kit's RVT delay cells (their slow output also slows the next stage), about 2.1 with LVT delay cells and about 1.8 with a chain of ``BUFx2`` LVT cells.
The tree stage's padding therefore either stopped at 0 ps of SS setup with FF hold missed (layouts of ``37d3bf6``) or went past setup (this tree).

Steps and results
-----------------

Layout of ``8ed7100``:

.. code-block:: text

   step (router session, 325 request endpoints)          missing   worst request endpoint
   routed, tree stage's padding (2,217 delay cells)        284       token SS setup -31.5 ps
   delay cells taken out                                   325       data bits SS hold -119.6, FF hold -82.6 ps
   sized with 60 ps more setup uncertainty                 325       SS setup of the class +52.3 ps
   padded, 2,514 BUFx2 LVT, one a pass, 6 ps of setup kept 116
   routed in detail and extracted                          108       token FF hold -22.6 ps
   trimmed, 8 rounds (4 aiming at the margins)               3       token SS setup 5.3, SS hold 1.7, FF hold -20.5 ps

* Every class but the request ports is as the route stage left it: flags +70.5, result tables +27.6, stations +95.9, engine +454.2 ps of SS setup; FF hold at least 16.4 ps.
* The pads at the end: 1,983 ``BUFx2`` LVT, 430 ``HB1xp67`` LVT and 101 ``BUFx3`` LVT; no SLVT.
* Top: 26,242 cells (ceiling 28,000), SLVT 359 (1.4 %), LVT 5,297; hold cells 769 from the tree and route stages and 2,514 ECO pads (the stage report counted only the first until ``834f5b5``, and counts 3,284 since).
* The router's session and the final timing differ on these endpoints, since the session times SS and FF with one port-budget reference register and sign-off picks one a corner: on the first ECO layout (``ca9357f``, margins 2 ps of setup and 5 ps of hold) the final timing read them 3.6 ps worse in SS setup (data bits down to -1.3 ps) and 2.3 ps better in hold. The margins are 6 ps and 3 ps since ``8ed7100``.

Final timing of the layout of ``8ed7100``:

.. code-block:: text

   func SS   setup +2.3 ps (req3_valid into the token bit); data bits +2.8 ps and up; hold +4.2 ps (token)
   func FF   hold -17.6 ps (req1_valid into the token bit u_req_west.control_out[4]);
             -0.6 ps u_tag_line3.tag_line[166] into tag_line[154] (scan input); data bits +1.7 ps and up
   func TT   hold -8.1 ps (token); all else +12.2 ps and up
   shift     the same hold figures

The scan input of ``u_tag_line3.tag_line[154]`` read +12.4 ps in the router's session: the capture clock's net ``clkbuf_10_3__f_clk`` is 7 ps slower on openroad's extraction, which sign-off and the final timing read.
Since ``223b9bd`` the ECO stage gives the endpoints that ``eco_extra_hold_endpoints`` lists one pad each; that one then read +22.5 ps in the router's session (+476.9 ps of SS setup). The top has 26,243 cells and 2,515 pads.

Final timing and flat timing of the layouts of ``223b9bd`` and ``834f5b5`` (the same figures; ``834f5b5`` only renames the pads):

.. code-block:: text

   final timing  func and shift: SS setup +2.3 ps (token), data bits +2.8 ps and up; SS hold +4.2 ps (token)
                 FF hold -17.6 ps (token), data bits +1.7 ps and up; TT hold -8.1 ps (token), all else +12.2 ps and up
   flat, func    SS: every class met, ports setup +1.8 ps and hold +3.7 ps, next worst setup +16.4 ps (L2 read, estimate)
                 FF: ports hold -17.8 ps (token), top registers +6.5 ps, inside the partitions +7.2 ps
   flat, shift   the same
   port groups   held at SS and FF in both modes; nearest scan_in 529.6 of 565 ps, flags 569.8 of 620 ps

Own checks on the layout of ``834f5b5``: ``make check-routed GRADE=1250`` PASS (bus plan, floorplan and outline, bump points, bus routes). At ``223b9bd`` the bus route check had failed on ``requests ports-W``: it counted the pads, then named ``eco_hold``, as repeaters (9 on one path against 4); named as hold cells they hold 9 hold cells and 3 repeaters on one path, within the plan's 9 and 4.

A sign-off run of the checks ``slack``, ``electrical``, ``clocks``, ``power``, ``ir`` and ``levels`` on the layout of ``8ed7100`` (``--out build/signoff/eco_top_1250``, beside the base grade's closure run) passed ``power`` and was then stopped: the closure run's top had been killed by the kernel for lack of memory, and it was started again alone.
A second run of the same six checks on the layout of ``834f5b5``, alone on the machine after the base closure run (``signoff run signoff/lpm_top_1250.toml -j 12 --only slack,electrical,clocks,power,ir,levels --out build/signoff/eco_top_1250``, with the partition's report from ``--only power,ir``), passed ``power`` (1,557 s), ``electrical`` (2,020 s; the port buffer on ``rst_n`` is in place) and ``clocks`` (2,811 s; 16 of 16 items) and was stopped at the end of the session before ``slack``, ``ir`` and ``levels`` had ended.
Sign-off has not read the ECO layouts' slack, and the top's power by class and IR, which its report would carry, are not recorded.

What is left
------------

* The token bit ``u_req_west.control_out[4]``, the idle-slot decision ``token_wait & ~west_control[4] & ~(req0_valid | req1_valid | req2_valid | req3_valid)``. Its setup path is the fall of a valid bit through its port buffer and ``OR5x1`` (about 67 ps at SS through the five-high PMOS stack), its hold path the rise of another valid bit (14 ps at FF through the same gate). A scratch session on the routed top of ``37d3bf6``, with the delay cell taken out and the four port buffers sized up, read +67.1 ps of SS setup, -57.7 ps of SS hold and -48.2 ps of FF hold; meeting all three would need a pad with r under 1.3, which no cell of the kit has. The larger port buffers moved setup and FF hold together (+33.6 and -7.3 ps), and ``OR5x2`` is 8 ps slower on the fall than ``OR5x1``.
* ``u_tag_line3.tag_line[166]`` into ``tag_line[154]`` (scan input, -0.6 ps at FF in the final timing): the router's extraction reads +12.4 ps on the same path; the capture branch's net ``clkbuf_10_3__f_clk`` is 7 ps slower in the final extraction. The ECO stage does not see it.
* The plan's other lever for the idle-slot logic, a split behind the grade's define (the decision taken from the west register's valid bits one stage later), and a shorter clock latency at the top are beyond the three attempts of this class.
