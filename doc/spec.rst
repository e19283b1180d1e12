Panpipe-LPM specification
=========================

The design
----------

Panpipe-LPM is the longest-prefix-match engine for the IPv6 /64 forwarding stage of a line card with four packet pipes.
Each pipe gets one lookup per cycle at 1.125 GHz, so the engine answers 4.5 G lookups/s in all.

- ``lpm_top`` is the top level. It holds request intake, a 32-bit AHB-Lite slave, the update engine, the error counters and the result tables.
- ``lpm_pipe`` is one search partition. It is placed four times as ``u_pipe0`` to ``u_pipe3``, west to east.
- Every pipe holds its own replica of the table. An update writes all four replicas.
- A lookup walks a four-level tree of sorted interval endpoints (root, L1, L2, L3) and reads a 32-bit leaf pointer from the result table.
- ``NB`` is the number of boundaries per node: 7 as built, 5 to 7 accepted (Panpipe-LPM requirements, section Function).
- ``F`` = ``NB`` + 1 is the fanout. A table holds ``F``\ :sup:`4` intervals (1,296 to 4,096).
- ``NB``, ``LAT_PIPE`` and ``LAT_RT`` stand in ``rtl/lpm_params.vh`` as ``LPM_NB``, ``LPM_LAT_PIPE`` and ``LPM_LAT_RT``.
- ``model/lpm_model.py`` is the executable reference of this specification. Where a rule below is given by a formula, the model computes it the same way.
- The floorplan, the bus routes and the clock tree are described in the floorplan chapter.

The ports and the register map are listed in the interface chapter. This chapter says what they do.

Prefixes and intervals
----------------------

You load prefixes as sorted interval endpoints (Panpipe-LPM requirements, section Function).

- A prefix ``P/len`` (``len`` 0 to 64) covers the keys ``P`` to ``P + 2^(64-len) - 1``, with ``P`` cleared below its length.
- The best match of a key is the pointer of the longest prefix that covers it, or the no-route code ``32'hFFFF_FFFF`` when none does.
- The best match can change only at a prefix start ``P`` or at the first key past a prefix end, ``P + 2^(64-len)`` (when that is below 2\ :sup:`64`).
- Take those candidate points in ascending order. A candidate is a boundary when the best match there differs from the best match at the previous candidate (the first candidate is key 0).
- The boundaries ``b[0] < b[1] < ... < b[M-1]`` split the key space into ``M + 1`` intervals. Boundary ``b[j]`` starts interval ``j + 1`` at ``b[j]``.
- Interval 0 starts at key 0. The interval of a key is the count of boundaries at or below it.
- Every key of an interval has the same best match, so one leaf pointer per interval gives the answer.
- ``M`` is at most ``F^4 - 1`` (4,095 for ``NB`` = 7).

Padding
~~~~~~~

- Every node of the tree is written, whatever the number of routes.
- The sorted list is padded with all-ones boundaries (``64'hFFFF_FFFF_FFFF_FFFF``) to ``F^4 - 1`` entries, named ``s[0]`` to ``s[F^4-2]``.
- A key below all ones counts none of the padding, so it lands in one of the ``M + 1`` real intervals.
- The all-ones key counts every boundary, so it reaches child ``NB`` at every level and interval ``F^4 - 1``.
- Intervals ``M + 1`` to ``F^4 - 2`` are empty. No key reaches them.
- Every interval ``n`` takes the leaf pointer of its first key. Interval ``M`` and every interval above it take the pointer of the last real interval, which is the best match of the all-ones key.

Tree and child addresses
~~~~~~~~~~~~~~~~~~~~~~~~

The tree is complete and implicit: no node holds a pointer.

.. list-table::
   :header-rows: 1

   * - level
     - nodes
     - node address
     - boundary ``i`` (0 to ``NB-1``)
   * - root
     - 1
     - 0
     - ``s[(i+1)F^3 - 1]``
   * - L1
     - ``F``
     - ``c0`` (3 bits)
     - ``s[c0 F^3 + (i+1)F^2 - 1]``
   * - L2
     - ``F^2``
     - ``{c0,c1}`` (6 bits)
     - ``s[c0 F^3 + c1 F^2 + (i+1)F - 1]``
   * - L3
     - ``F^3``
     - ``{c0,c1,c2}`` (9 bits)
     - ``s[c0 F^3 + c1 F^2 + c2 F + i]``

- Each entry of the padded list sits in exactly one node.
- Each child field ``c0`` to ``c3`` is 3 bits for every ``NB``. Fields above ``NB`` are never used.
- The interval number is ``n = c0 F^3 + c1 F^2 + c2 F + c3``.
- The interval index on the wire is ``{c0,c1,c2,c3}`` (12 bits). It is also the leaf address in the result table.
- For ``NB`` = 7 the wire index equals ``n``. For ``NB`` = 5 and 6 some leaf addresses are never read.

Node format
~~~~~~~~~~~

- A boundary is 64 bits stored as a 72-bit SEC-DED codeword: bits [63:0] data, bits [71:64] check.
- A node image is 512 bits. Boundary ``i`` occupies bits ``[72i+71 : 72i]``.
- Bits ``[511 : 72 NB]`` are written as zero and never read by the search.
- Boundaries ascend within a node as written by the table build.

Search
~~~~~~

- At each level the node on the path is read, every boundary is checked and corrected, and the key is compared against all ``NB`` boundaries at once.
- The child is the count of boundaries ``b_i`` with ``b_i <= key`` (unsigned), 0 to ``NB``.
- The child is a population count of the ``NB`` compare results. For an ascending node it equals the priority-encoded thermometer code. After an uncorrectable error the boundaries can be out of order, and the count is still the rule.
- The root node is node 0. The L1 node is ``c0``, the L2 node ``{c0,c1}``, the L3 node ``{c0,c1,c2}``.
- The leaf at ``{c0,c1,c2,c3}`` is read and corrected in the top.

SEC-DED codes
-------------

Both codes are Hsiao codes, defined by the following generation rule.

.. list-table::
   :header-rows: 1

   * - code
     - used for
     - data columns
     - check column of check bit ``j``
   * - (72,64)
     - node boundaries
     - all 8-bit values of weight 3 in increasing order (56 values, ``0x07, 0x0B, 0x0D, 0x0E, 0x13`` and on), then the first 8 values of weight 5 in increasing order (``0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57``)
     - ``1 << j``, ``j`` = 0 to 7
   * - (39,32)
     - leaf words
     - the first 32 7-bit values of weight 3 in increasing order (``0x07`` to ``0x62``)
     - ``1 << j``, ``j`` = 0 to 6

- Data bit ``d`` has column ``H[d]``. Check bit ``j`` is the XOR of every data bit ``d`` whose column has bit ``j`` set.
- A leaf word is ``{check[6:0], ptr[31:0]}``.
- All-zero data encodes to all-zero check bits, so an all-zero word is a valid codeword.
- The syndrome is the recomputed check XOR the stored check.

.. list-table::
   :header-rows: 1

   * - syndrome
     - data passed on
     - flag
   * - 0
     - as stored
     - none
   * - equal to the column of data bit ``d``
     - bit ``d`` flipped
     - corrected
   * - weight 1 (a check bit)
     - as stored
     - corrected
   * - any other value
     - as stored
     - uncorrectable

- Every single-bit error is corrected. Every double-bit error gives an even, nonzero syndrome and is flagged uncorrectable.
- A search goes on with the uncorrected data after an uncorrectable word. The later levels, the leaf read and the counters are then still defined, and the response is an error.

Lookup outcome
--------------

- ``ix_corr[l]`` is 1 when any boundary of the level-``l`` node read by the lookup was corrected.
- ``ix_err[l]`` is 1 when any boundary of that node was uncorrectable. Both bits can be 1 for one level.
- The result table decodes the leaf word into a pointer, a corrected flag and an uncorrectable flag.

.. list-table::
   :header-rows: 1

   * - condition (first match)
     - ``rsp_err``
     - ``rsp_hit``
     - ``rsp_ptr``
   * - any ``ix_err`` bit, or the leaf word uncorrectable
     - 1
     - 0
     - 0
   * - corrected pointer is ``32'hFFFF_FFFF`` (no route)
     - 0
     - 0
     - 0
   * - otherwise
     - 0
     - 1
     - corrected pointer

- ``rsp<p>_ptr``, ``_tag``, ``_hit`` and ``_err`` are 0 whenever ``rsp<p>_valid`` is 0.
- Corrected errors never change the response. You see them only in the counters.

Pipeline and latency
--------------------

Every pipe has the same latency, because the downstream scheduler assumes one value (Panpipe-LPM requirements, section Targets for the bus job).

- ``LAT_PIPE`` = 13 clock edges from the top register that drives ``lk_*`` to the ``lpm_pipe`` register that drives ``ix_*``.
- ``LAT_RT`` = 3 clock edges from the ``ix_*`` register to the result table output register.
- The request bus has one station per partition seam (``S1``, ``S2``, ``S3``). Pipe ``p`` passes ``p`` stations.
- The response bus passes ``3 - p`` stations from pipe ``p``.
- The east response register is loaded 20 edges after the west request register, on every pipe. The limit is 25.
- Tags stay in the top. Under pipe ``p`` a delay line of ``LAT_PIPE + LAT_RT`` = 16 cycles carries each tag to its response.

The table gives the edge, counted from the west request register (edge 0), at which each register loads a request of pipe ``p``.

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - pipe 0
     - pipe 1
     - pipe 2
     - pipe 3
   * - west request register
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``lk_*`` driver (after ``p`` stations)
     - ``p``
     - 0
     - 1
     - 2
     - 3
   * - partition input register
     - ``p+1``
     - 1
     - 2
     - 3
     - 4
   * - root (2 cycles)
     - ``p+2``, ``p+3``
     - 3
     - 4
     - 5
     - 6
   * - L1 (macro read, correct, compare)
     - ``p+4`` to ``p+6``
     - 6
     - 7
     - 8
     - 9
   * - L2 (macro read, correct, compare)
     - ``p+7`` to ``p+9``
     - 9
     - 10
     - 11
     - 12
   * - L3 (macro read, correct, compare)
     - ``p+10`` to ``p+12``
     - 12
     - 13
     - 14
     - 15
   * - ``ix_*`` output register
     - ``p+13``
     - 13
     - 14
     - 15
     - 16
   * - result table address register
     - ``p+14``
     - 14
     - 15
     - 16
     - 17
   * - result table macro read
     - ``p+15``
     - 15
     - 16
     - 17
     - 18
   * - result table correct and register
     - ``p+16``
     - 16
     - 17
     - 18
     - 19
   * - response stations (``3-p``)
     - ``p+17`` to 19
     - 17 to 19
     - 18, 19
     - 19
     - none
   * - east response register
     - 20
     - 20
     - 20
     - 20
     - 20

- The pipe columns give the last edge of each stage.
- A request on ``req<p>_*`` captured at rising edge ``t`` appears on ``rsp<p>_*`` in the cycle that starts at edge ``t + 20``, for one cycle.
- There is no back-pressure. Every request captured outside reset gets exactly one response, in request order.
- The spare 5 cycles against the limit are kept for timing closure. When a level needs a fourth cycle, the constants in the header change and every pipe keeps one value.

Updates
-------

You change the table one node or one leaf at a time, over AHB.

Staging
~~~~~~~

- You write the node image into ``IMAGE_LO[i]`` and ``IMAGE_HI[i]`` (boundary ``i`` bits [31:0] and [63:32]), or the leaf pointer into ``LEAF``.
- You write ``TARGET`` with the kind (0 root, 1 L1, 2 L2, 3 L3, 4 leaf) and the node or leaf address.
- You write ``INJECT`` with up to two bit positions to flip after encoding, or 0 for none.
- You write ``COMMIT``. The write is accepted only when the engine is idle, the core is out of reset and ``TARGET`` is in range.
- You poll ``STATUS`` until ``busy`` reads 0. The update is then in all four replicas and in every lookup captured after that.
- The staging registers keep their values after a commit. ``INJECT`` applies to every commit until you write it again.
- Staging data has no reset. ``INJECT`` is cleared by ``hresetn``, at the first ``hclk`` edge in or after the reset with ``req`` low, so a commit in flight keeps the ``INJECT`` it was accepted with.

Commit crossing
~~~~~~~~~~~~~~~

The commit passes from ``hclk`` to ``clk`` by a 4-phase handshake.

- An accepted ``COMMIT`` sets ``req`` in ``hclk``.
- The ``clk`` side synchronises ``req`` through 2 flops. When it sees ``req`` high and ``ack`` is low, it copies the staging image, ``TARGET`` and ``INJECT`` into its own registers and raises ``run``.
- Staging cannot change while ``req`` is high, because every staging write is refused while busy and the AHB reset clears ``INJECT`` only with ``req`` low. The copy therefore needs no further handshake.
- The engine starts a commit only when it also sees ``core_seen_running`` high through 2 flops. This ``hclk`` flop is 0 in the AHB reset and otherwise follows the synchronised core reset state (``STATUS.core_reset`` = 0) one edge later, so the engine never takes a ``req`` that the AHB reset drops (see Resets).
- The engine runs the update. It raises ``ack`` only when the update is complete in all four replicas and the result tables.
- The ``hclk`` side sees ``ack`` through 2 flops and drops ``req``.
- The ``clk`` side drops ``ack`` and ``run`` when it sees ``req`` low.
- ``busy`` in ``hclk`` is ``req`` OR the synchronised ``ack`` OR the synchronised ``run``. Busy ends when ``req`` is low and the synchronised ``ack`` and ``run`` both read 0.
- ``run`` keeps busy at 1 while the engine runs a commit, whatever ``req`` does. In normal operation ``req`` covers it.
- Each synchroniser is 2 flops of the receiving clock, and that side acts at the edge after its second flop changes. ``busy``, ``snap_busy`` and ``core_reset`` in ``STATUS`` are read from the second flops.
- An update takes at least 21 ``clk`` cycles (18.7 ns) from ``req``: 2 for the synchroniser and 19 for the token's way to pipe 3's result table. With the ``ack`` synchroniser, busy reads 1 for at least 8 ``hclk`` cycles after an accepted ``COMMIT``.

Engine
~~~~~~

- The engine ECC-encodes the node image (``NB`` codewords, unused bits zero) or the leaf word.
- It applies the inject mask. The mask is the OR of the enabled positions, so two equal positions flip one bit.
- Node positions run 0 to 511. A flip in bits ``[511 : 72 NB]`` is written to the macros but never read by the search.
- Leaf positions run 0 to 38. Positions 39 to 511 flip nothing in a leaf word.
- It sends the beats on the update bus, one per cycle, to all four partitions at once.
- It waits until the last beat is in every node buffer, waits for an idle slot and inserts the token.
- It waits a fixed count until the token has written pipe 3's last level and result table, then raises ``ack``.

.. list-table::
   :header-rows: 1

   * - target
     - beats
     - ``up_beat``
     - ``up_data``
   * - root, L1, L2
     - 2
     - 0, 1
     - image bits ``[256 b + 255 : 256 b]`` for beat ``b``
   * - L3
     - 4
     - 0 to 3
     - image bits ``[128 b + 127 : 128 b]`` in ``up_data[127:0]``, ``up_data[255:128]`` zero
   * - leaf
     - 1
     - 0
     - the 12-bit leaf index and the 39-bit word, on the top's branch of the bus only

Node buffer and token
~~~~~~~~~~~~~~~~~~~~~

- Each partition captures the beats (level, address, data) in its node buffer and arms it after the last beat.
- An idle slot is a cycle in which all four ``req<p>_valid`` captured in the west request register are 0.
- The west request register loads the token bit as (token pending) AND NOT (any ``req<p>_valid``) at the same edge as the requests. Lookups never stall.
- The token rides as ``lk_upd`` (with ``lk_valid`` = 0) down all four request buses, and on down each pipe's tag line to its result table.
- At level ``l`` the token writes the whole node in one cycle if the buffer is armed with level ``l``, then disarms it. The write uses the cycle in which the token's slot would read that level, which no lookup uses.
- Root: all root flops in one cycle. L1 and L2: both 64x256 macros at word ``address``. L3: the four quarter macros of bank ``c0[2]`` at word ``{c0[1:0],c1,c2}``.
- Top: each pipe's leaf buffer is written into its result table when the token reaches the table, in the same way.
- Only one commit is in flight at a time, so only one token is on the buses.

Ordering against lookups
~~~~~~~~~~~~~~~~~~~~~~~~

- A lookup captured in the west request register before the token's slot sees the old node or leaf, on every pipe.
- A lookup captured after the token's slot sees the new one, on every pipe.
- A node write is atomic. No lookup sees part of an old node and part of a new one.
- Lookups captured between ``COMMIT`` and the token's slot see the old table. You cannot tell which slot the token takes, so you wait for busy 0 when you need the new table.
- The beats on the update bus change nothing a lookup reads, because they go only into the node buffers.

Busy rules
~~~~~~~~~~

- From the accepted ``COMMIT`` until busy reads 0, every staging write (``TARGET``, ``INJECT``, ``LEAF``, ``IMAGE``) and every ``COMMIT`` gets the ERROR response and changes nothing.
- Reads are accepted while busy. Staging registers read the values being committed.
- With no idle slot the commit waits and busy stays 1. No AHB transfer waits for it.

Beat and token order
~~~~~~~~~~~~~~~~~~~~

A partition or result table writes what its buffer holds when the token comes, so the token must reach it at least one cycle after the last beat of its commit.
The node buffer loads a beat one edge after the partition's input register, and the leaf buffer one edge after the beat reaches the table.
The token enters the west request register 4 or more cycles after the last beat leaves the engine's register, and it reaches pipe ``p`` after ``p`` request stations and result table ``p`` after a further 13 cycles of the tag line.
The spare cycles below are those beyond the one cycle that is needed, with an idle slot free at once.

.. list-table::
   :header-rows: 1

   * - grade
     - update stations
     - stations of the beats to pipe and table 0, 1, 2, 3
     - spare cycles at pipe 0, 1, 2, 3
     - spare cycles at result table 0, 1, 2, 3
   * - 1,125 MHz
     - ``S2``, fed by the engine
     - 0, 0, 1, 1
     - 3, 4, 4, 5
     - 16, 17, 17, 18
   * - 1,250 MHz
     - ``S1``, ``S2`` and ``S3`` in a chain
     - 0, 1, 2, 3
     - 3, 3, 3, 3
     - 16, 16, 16, 16

- The 1,250 MHz grade is built with the defines ``LPM_UPDATE_SEAM_STATIONS`` and ``LPM_UPDATE_ENCODER_SPLIT``, which only its design file sets. The 1,125 MHz grade is built without them.
- ``LPM_UPDATE_SEAM_STATIONS`` adds ``u_update_station1`` at seam 1 and ``u_update_station3`` at seam 3. Station 1 takes the engine's bus and feeds pipe 1, result table 1 and station 2. Station 3 takes station 2's output and feeds pipe 3 and result table 3.
- Each update station holds the 2 valids and the 269 other bits of the bus (271 flops) and takes the core reset of the request station at its seam.
- In the 1,250 MHz grade the beats pass as many stations as the token on the way to every partition and table, so the order is kept by construction and the spare cycles are those of pipe 0 everywhere.
- ``LPM_UPDATE_ENCODER_SPLIT`` registers the selected boundary ahead of the check-bit tree, so encoding takes ``NB`` + 1 cycles instead of ``NB``. Beats, token and table contents are unchanged.
- The token path, ``SETTLE_STEPS``, ``DRAIN_STEPS`` and the lookup latency are the same in both grades.
- When an idle slot is free at once, ``ack`` rises 31 + ``b`` ``clk`` cycles after the cycle in which the engine sees the synchronised request, for ``b`` beats: 1 to start, ``NB`` = 7 to encode, ``b`` to send, 3 to settle, 2 for the slot and 18 to drain. The split adds an encode cycle, so the 1,250 MHz grade takes 32 + ``b``. For a leaf (1 beat) to an L3 node (4 beats) that is 28.4 to 31.1 ns at 888.8 ps and 26.4 to 28.8 ns at 800 ps.
- Assertions in ``lpm_top`` check the order in simulation in both grades. They fail when a beat reaches a partition, or a leaf beat a result table, in the token's cycle there or in the 16 cycles after it. The next commit's first beat leaves the engine 33 cycles after the token entered the west request register at the earliest, so a beat in that window is always of the token's own commit. Synthesis passes over the assertions.

Error reporting and counters
----------------------------

- Ten counters in ``clk`` record errors: corrected and uncorrectable for root, L1, L2, L3 and the result table.
- An event is one valid lookup with that flag at that level. A lookup adds at most 1 to each counter, however many boundaries of the node had errors.
- The result table counters count the leaf read of every valid lookup, including lookups already in error at a level.
- A token is not a lookup and adds nothing.
- A counter adds the number of events in a cycle (0 to 4, one per pipe) and saturates at ``32'hFFFF_FFFF``.
- Level events (root, L1, L2, L3) reach the counters 3 cycles after the pipe's ``ix_*`` register loads the lookup.
- Result table events reach the counters 3 cycles after the result table output register loads the lookup, ``LAT_RT`` = 3 cycles after its level events.
- The 3 cycles are the counter block's event register, the register of each counter's sum of events, and the count register.
- A snapshot taken between those cycles holds the lookup's level events without its result table events. A snapshot taken after the last response has left includes every lookup.
- Counters are cleared by ``rst_n`` only.

Snapshot
~~~~~~~~

- A direct read of a counter across the clock boundary would tear, so you read a snapshot.
- A write to ``SNAPSHOT`` sets the snapshot request in ``hclk``. It crosses to ``clk`` by a 4-phase handshake like the commit.
- The ``clk`` side copies all 10 counters into the snapshot registers in one cycle, then raises its acknowledge.
- ``snap_busy`` reads 1 from the ``SNAPSHOT`` write until the acknowledge is seen low in ``hclk``.
- While ``snap_busy`` is 1, a ``COUNT`` read and a ``SNAPSHOT`` write get the ERROR response.
- ``snap_busy`` lasts at least 3 ``hclk`` cycles: 4 ``clk`` synchroniser stages and the copy, and 2 ``hclk`` synchroniser stages, one each way.
- The snapshot registers have no reset. They change only at a snapshot copy, so a ``COUNT`` read never tears. Before the first snapshot after power-up they read an undefined value.

Resets
------

Each clock domain has its own active-low reset: ``rst_n`` for ``clk`` and ``hresetn`` for ``hclk``.

- Each reset passes a 3-flop synchroniser in its own domain. Assertion and release are both synchronous.
- The first two flops are the synchroniser. The third drives the domain's internal synchronous reset. No other flop sees the raw reset.
- The internal reset acts at the 4th rising edge after the pin falls, and last acts at the 3rd rising edge after the pin rises.
- Control flops reset synchronously. The table (macros, root flops), node buffer data, staging data, leaf buffer data and snapshot registers have no reset.
- A gated register with a reset has its clock-gate enable ORed with its domain's internal reset, so the reset reaches it with the gate closed.
- ``rst_n`` reaches ``lpm_pipe`` already synchronised, as a synchronous reset from the top.
- The core's internal reset is staged like the requests: each request station holds a copy one cycle later than the station west of it. Pipe ``p``, its tag line and its result table see the reset ``p`` cycles after the west register, and the east register 3 cycles after it. No reset net then crosses more than one partition pitch in a cycle.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - reason
   * - ``rst_n``
     - 16 ``clk`` cycles (14.2 ns)
     - covers the 3-flop synchroniser and holds the core reset for at least 5 ``hclk`` cycles, so the ``hclk`` side sees ``core_reset`` through its 2-flop synchroniser
   * - ``hresetn``
     - 8 ``hclk`` cycles (20 ns)
     - covers the 3-flop synchroniser and a two-cycle ERROR in flight, and lets the ``clk`` side see ``req`` low (2 ``clk`` cycles) inside the reset

Core reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - kept
     - cleared
   * - table (L1, L2, L3 macros, root flops, result tables), node buffer data, leaf buffer data, snapshot registers, everything in ``hclk``
     - request and response valids, tokens, station and tag-line valids, armed flags, engine state, ``run`` and ``ack``, snapshot acknowledge, counters

- Requests presented while the core is in reset are discarded and get no response.
- A request in flight when the internal reset first acts gets no response. Responses loaded into the east register up to the 6th rising edge after ``rst_n`` falls still leave, because the east register takes the reset 3 cycles after the west register.
- The first request accepted is one presented at the 4th rising ``clk`` edge after ``rst_n`` rises. One presented at the 3rd is discarded.
- The ``hclk`` side sees the core's internal reset through a 2-flop synchroniser as ``STATUS.core_reset``. While it reads 1, staging writes, ``COMMIT`` and ``SNAPSHOT`` get the ERROR response.
- A commit in flight is re-run. ``req`` is still high in ``hclk``, and staging is unchanged because writes are refused while busy, so after the reset, once it sees ``core_seen_running`` again, the engine copies the same staging again and repeats the update. All four replicas then hold the new node.
- A node written by a token before the reset is written again with the same data. A replica not yet written is written now.
- Until the re-run's token, a lookup sees the old or the new node, the same on every pipe, because the staged core reset stops a token at the same stage in every pipe.
- A snapshot in flight is also taken again after the reset, with the counters cleared.

AHB reset alone
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - kept
     - cleared
   * - ``TARGET``, ``LEAF``, ``IMAGE`` staging, ``req``, the whole ``clk`` domain including the table, the engine and the counters
     - ``INJECT`` (once ``req`` is low), ``core_seen_running``, the snapshot request, the AHB data-phase state

- While ``hresetn`` is in effect, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` OKAY, and no transfer is accepted.
- A write whose data phase ends at an edge where the internal reset acts takes no effect.
- The first transfer accepted is one whose address phase is at the 4th rising ``hclk`` edge after ``hresetn`` rises.
- A commit accepted before the reset completes in all four replicas, with the staging and ``INJECT`` it was accepted with: ``req`` stays high until the synchronised ``ack`` is seen. An engine that has not yet taken ``req`` takes it once it sees ``core_seen_running`` after the reset.
- ``INJECT`` clears when that commit has completed (``req`` low); with no commit in flight it clears in the reset.
- After the reset, busy reads 1 until ``req`` is low and the synchronised ``ack`` and ``run`` are both low. A new ``COMMIT`` before that gets the ERROR response, so a commit still running can never acknowledge a new one.
- A ``rst_n`` pulse after the AHB reset, before the commit completes, re-runs it as in Core reset alone.
- Lookups are not affected.

Both resets together
~~~~~~~~~~~~~~~~~~~~

- Each domain clears as above. The two synchronisers are independent, so the two releases can come in either order.
- The AHB reset drops ``req`` at an ``hclk`` edge where it acts while ``STATUS.core_reset`` reads 1. The commit in flight is then lost: the engine, reset by the core reset, starts no commit until it sees ``core_seen_running``, which rises an edge after the last edge that can drop ``req``.
- If the two resets do not meet in that way (``STATUS.core_reset`` reads 0 at every edge where the AHB reset acts), the commit completes, as after each reset alone.
- If the token of a lost commit had already entered the request buses, some replicas can hold the new node and some the old one. After both resets you must rewrite any node or leaf whose commit was in flight.
- The table is otherwise kept. Counters clear.
- After both releases the first accepted request and the first accepted AHB transfer follow the rule of each reset alone.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - function mode ``func``
     - scan shift mode ``shift``
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - 1.125 GHz (888.8 ps)
     - 100 MHz (10 ns)
     - 35 ps
     - 8 ps
   * - ``hclk``
     - 400 MHz (2.5 ns), asynchronous to ``clk``
     - 100 MHz (10 ns)
     - 3% (75 ps)
     - 8 ps

- ``clk`` is the first clock in every design file and constraint.
- ``scan_en`` is 1 in shift mode.
- Only synchronisers cross between ``clk`` and ``hclk``: ``req``, ``ack``, ``run``, the snapshot request and acknowledge, the core reset seen in ``hclk``, and ``core_seen_running`` seen in ``clk``.
- Staging and snapshot data cross as held data. The handshake keeps them stable while they are read.
- The I/O budgets are 450 ps input delay on requests, 480 ps output delay on responses and 1.1 ns on AHB (Panpipe-LPM requirements, section I/O budgets).
- Every ``lpm_pipe`` input is captured by a flop right behind its pin and every output is driven straight by a flop. Each port group of the partition has its own budget on the top's side, listed in the table of the integration notes (Integration notes, section Port budgets of the partition).

Scan
----

Full scan covers every flop but the synchroniser flops (Panpipe-LPM requirements, section Clocks and modes).

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - contents
   * - ``lpm_pipe``
     - 0, 1
     - the partition's flops
   * - ``lpm_top``
     - ``k`` = 0 to 5
     - ``u_pipe(k/2)`` chain ``k%2``, then a top ``clk`` segment
   * - ``lpm_top``
     - 6
     - ``u_pipe3`` chain 0, ``u_pipe3`` chain 1, then a top ``clk`` segment
   * - ``lpm_top``
     - 7
     - the ``hclk`` flops only

- No chain mixes ``clk`` and ``hclk`` flops.
- No chain ends on a synchroniser's first stage.
- Shift changes every scanned flop, the root nodes and the staging registers among them. After shift, hold ``rst_n`` and ``hresetn`` low together for at least 8 ``hclk`` cycles, as after power-up, and load the table again before you send lookups.
- The RTL declares the scan ports, ties ``scan_out`` to 0 and connects each partition's ``scan_in`` and ``scan_out`` as the flow uses them. The flow inserts the chains.

Clock gating
------------

- Clock gates use the wrapper ``lpm_icg`` around ``ICGx1_ASAP7_75t_R`` (``CLK``, ``ENA``, ``SE``, ``GCLK``), with ``SE`` = ``scan_en``.
- Gated registers are the root flops, the node buffer, the staging registers, the leaf buffers, the counters and the snapshot registers. Synthesis can infer more.
- A gated register with a reset has its enable ORed with its domain's internal reset.
- Synchronisers stand behind ``lpm_sync`` (2 flops) and reset synchronisers behind ``lpm_rst_sync``.

Size
----

The top was estimated at 14,000 cells; synthesis gives 14,281 standard cells at commit ``958f219`` (``build/syn/lpm_top/synth.log``).
As placed and routed, the top holds more, since the flow adds repeaters on the long buses, hold buffers and the clock tree.
Cells of the routed top by class, from ``make measure`` (``scripts/measure_cells.tcl`` on ``6_final.def``) on the layouts of commit ``958f219``, which the release run of commit ``6701e6d`` rebuilt with the same counts:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - what they are
   * - logic
     - 13,703
     - 5,299 flops, 35 clock gates, 4,538 logic cells and 3,831 buffers and inverters from synthesis
   * - long-wire repeaters
     - 7,935
     - 6,498 repeaters that repair puts on long wires, 1,391 buffers for slew and load, 46 input-port buffers
   * - hold buffers
     - 1,533
     - delay cells and buffers from hold repair; 681 of them on the 320 request inputs
   * - clock buffers
     - 641
     - the two clock trees and the memories' leaves
   * - as placed
     - 23,812
     - taps and fill left out

- The four partitions hold 22,725 cells each, so the design as placed holds 114,712 cells, 2.8 % under the 118,000 planned, and 56 memories.
- The limits bound the top at 28,000 cells.
