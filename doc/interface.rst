Panpipe-LPM interface
=====================

Panpipe-LPM answers one IPv6 /64 longest-prefix-match lookup per pipe per cycle on four pipes, and takes table updates over a 32-bit AHB-Lite slave.
This chapter gives what you see at the ports of ``lpm_top`` and ``lpm_pipe`` and in the registers, fully enough to verify from.
The function behind it (tree, codes, updates, resets) is in the specification chapter.
``NB`` is 7 as built (``LPM_NB`` in ``rtl/lpm_params.vh``) and 5 to 7 accepted.

lpm_top ports
-------------

``<p>`` is the pipe number, 0 to 3. Every port is sampled or driven at the rising edge of the clock named.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - behaviour
   * - ``clk``
     - in
     - 1
     -
     - core clock, 888.8 ps
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 2.5 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, at least 16 ``clk`` cycles
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, at least 8 ``hclk`` cycles
   * - ``req<p>_valid``
     - in
     - 1
     - ``clk``
     - a lookup request in this cycle; no back-pressure
   * - ``req<p>_key``
     - in
     - 64
     - ``clk``
     - search key, unsigned
   * - ``req<p>_tag``
     - in
     - 16
     - ``clk``
     - returned with the response
   * - ``rsp<p>_valid``
     - out
     - 1
     - ``clk``
     - 1 for one cycle, 20 cycles after the request
   * - ``rsp<p>_ptr``
     - out
     - 32
     - ``clk``
     - leaf pointer; 0 when ``rsp<p>_hit`` is 0
   * - ``rsp<p>_tag``
     - out
     - 16
     - ``clk``
     - the request's tag
   * - ``rsp<p>_hit``
     - out
     - 1
     - ``clk``
     - a route was found
   * - ``rsp<p>_err``
     - out
     - 1
     - ``clk``
     - an uncorrectable error on the lookup's path or leaf
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 32
     - ``hclk``
     - byte address; bits [7:0] are decoded, bits [31:8] ignored
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - NONSEQ and SEQ are transfers; IDLE and BUSY get OKAY
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - 1 write, 0 read
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - must be ``3'b010`` (word)
   * - ``ahb_hburst``
     - in
     - 3
     - ``hclk``
     - ignored
   * - ``ahb_hprot``
     - in
     - 4
     - ``hclk``
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - the bus's ready; an address phase is taken only when it is 1
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - 0 only in the first cycle of an ERROR response
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 1 in both cycles of an ERROR response
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data in the data phase of an OKAY read, else 0
   * - ``scan_en``
     - in
     - 1
     -
     - 1 in scan shift; drives ``SE`` of every clock gate
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs; 0 in RTL, connected by scan insertion

Lookup timing
~~~~~~~~~~~~~

- A request is captured when ``req<p>_valid`` is 1 at a rising ``clk`` edge outside core reset.
- Its response is on ``rsp<p>_*`` in the cycle that starts 20 rising edges later, for one cycle, on every pipe.
- Responses on a pipe leave in request order, one per request. The four pipes are independent.
- ``rsp<p>_ptr``, ``_tag``, ``_hit`` and ``_err`` are 0 whenever ``rsp<p>_valid`` is 0.
- ``rsp<p>_err`` = 1 forces ``rsp<p>_hit`` = 0 and ``rsp<p>_ptr`` = 0. A stored pointer ``32'hFFFF_FFFF`` is the no-route code and gives ``rsp<p>_hit`` = 0, ``rsp<p>_ptr`` = 0, ``rsp<p>_err`` = 0.
- The key ``64'hFFFF_FFFF_FFFF_FFFF`` is a valid key. It reaches the last interval.

lpm_pipe ports
--------------

Every input is captured by a flop right behind its pin and every output is driven straight by a flop.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - behaviour
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous active-low reset, already synchronised by the top
   * - ``lk_valid``
     - in
     - 1
     - a lookup in this cycle
   * - ``lk_key``
     - in
     - 64
     - search key
   * - ``lk_upd``
     - in
     - 1
     - commit token; only with ``lk_valid`` = 0
   * - ``up_valid``
     - in
     - 1
     - one node beat on the update bus
   * - ``up_level``
     - in
     - 2
     - 0 root, 1 L1, 2 L2, 3 L3
   * - ``up_beat``
     - in
     - 2
     - beat number: 0 and 1 for root, L1, L2 (256 bits each); 0 to 3 for L3 (128 bits in ``up_data[127:0]``)
   * - ``up_addr``
     - in
     - 9
     - node address: root 0, L1 ``c0``, L2 ``{c0,c1}``, L3 ``{c0,c1,c2}``
   * - ``up_data``
     - in
     - 256
     - beat data, encoded and with injected flips applied
   * - ``ix_valid``
     - out
     - 1
     - a result in this cycle, ``LAT_PIPE`` = 13 edges after ``lk_valid``
   * - ``ix_index``
     - out
     - 12
     - interval index ``{c0,c1,c2,c3}``, 3 bits each
   * - ``ix_err``
     - out
     - 4
     - uncorrectable boundary at level [0] root, [1] L1, [2] L2, [3] L3 in this lookup
   * - ``ix_corr``
     - out
     - 4
     - corrected boundary at that level in this lookup
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 2
     - scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - scan chain outputs; 0 in RTL

- The ``lpm_pipe`` register that drives ``ix_*`` loads a lookup 13 edges after the top register that drives ``lk_*`` loads it.
- Every ``ix_*`` output is 0 when ``ix_valid`` is 0. A token produces no ``ix_valid``.
- Beats of one node may come in any cycles, in beat order, before the token. Every beat arms the node buffer, and the token follows the last beat.
- The token writes the buffered node at its level in the cycle in which the token's slot would read that level, then disarms the buffer. Without an armed buffer the token writes nothing.

Result table and counting
~~~~~~~~~~~~~~~~~~~~~~~~~

- The top reads the leaf at ``ix_index`` 3 edges (``LAT_RT``) after ``ix_valid`` and corrects it.
- Each of the 10 error counters adds one per valid lookup whose flag is set.
- A lookup's level events reach the 8 level counters 3 cycles after the partition's ``ix_*`` register loads it.
- Its result table events reach the 2 result table counters 3 cycles after the result table output register loads it, ``LAT_RT`` = 3 cycles after its level events.
- A ``SNAPSHOT`` that falls between those cycles holds a lookup's level events without its result table events. A snapshot taken after the last response has left holds every event.

AHB-Lite slave
--------------

- 32-bit word accesses only. OKAY transfers have zero wait states.
- An address phase is taken at a rising ``hclk`` edge when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1, outside AHB reset.
- Write data is taken at the end of the data phase. Every write, ``COMMIT`` and ``SNAPSHOT`` included, takes effect at the end of its data phase. A read whose address phase is in the data phase of a write to the same register returns the new value.
- Every ERROR condition is judged in the first cycle of the data phase, with the registers as they stand after the previous transfer. A ``TARGET`` write right before ``COMMIT`` therefore counts for that ``COMMIT``, and a transfer right behind an accepted ``COMMIT`` sees busy.
- The ERROR response is two cycles: ``ahb_hreadyout`` = 0 and ``ahb_hresp`` = 1, then ``ahb_hreadyout`` = 1 and ``ahb_hresp`` = 1. A refused write changes nothing. A refused read returns 0.
- No transfer waits on the core. A commit or snapshot in progress shows only in ``STATUS``.

Register map
~~~~~~~~~~~~

Offsets are ``ahb_haddr[7:0]``. "none" as reset means the register has no reset and reads an undefined value until written.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - field
     - reset
   * - 0x00
     - ``ID``
     - RO
     - [31:0]
     - ``32'h4C50_4D00 + NB`` (``32'h4C50_4D07`` as built)
     - constant
   * - 0x04
     - ``STATUS``
     - RO
     - [0]
     - ``busy``: a commit is in progress
     - 0, or 1 until a commit accepted before the reset completes
   * -
     -
     -
     - [1]
     - ``core_reset``: the core is in reset, seen through a 2-flop synchroniser
     - follows ``rst_n``
   * -
     -
     -
     - [2]
     - ``snap_busy``: a snapshot is in progress
     - 0
   * -
     -
     -
     - [31:3]
     - 0
     -
   * - 0x08
     - ``TARGET``
     - RW
     - [11:0]
     - ``address``: node index or leaf index
     - none
   * -
     -
     -
     - [18:16]
     - ``kind``: 0 root, 1 L1, 2 L2, 3 L3, 4 leaf; 5 to 7 are stored but refused by ``COMMIT``
     - none
   * -
     -
     -
     - others
     - read 0, writes ignored
     -
   * - 0x0C
     - ``COMMIT``
     - WO
     - [31:0]
     - any write starts a commit of ``TARGET``; reads 0
     - 0
   * - 0x10
     - ``INJECT``
     - RW
     - [8:0]
     - ``pos0``: encoded bit to flip (node 0 to 511, leaf 0 to 38)
     - 0, once no commit is in flight
   * -
     -
     -
     - [15]
     - ``en0``: flip ``pos0``
     - 0, once no commit is in flight
   * -
     -
     -
     - [24:16]
     - ``pos1``
     - 0, once no commit is in flight
   * -
     -
     -
     - [31]
     - ``en1``: flip ``pos1``
     - 0, once no commit is in flight
   * -
     -
     -
     - others
     - read 0, writes ignored
     -
   * - 0x14
     - ``SNAPSHOT``
     - WO
     - [31:0]
     - any write copies all counters into the ``COUNT`` registers; reads 0
     - 0
   * - 0x20
     - ``LEAF``
     - RW
     - [31:0]
     - leaf pointer for a leaf commit; ``32'hFFFF_FFFF`` is no route
     - none
   * - 0x40 + 8i
     - ``IMAGE_LO[i]``
     - RW
     - [31:0]
     - boundary ``i`` bits [31:0], ``i`` = 0 to ``NB-1``
     - none
   * - 0x44 + 8i
     - ``IMAGE_HI[i]``
     - RW
     - [31:0]
     - boundary ``i`` bits [63:32]
     - none
   * - 0x80
     - ``COUNT[0]``
     - RO
     - [31:0]
     - root corrected
     - none until the first snapshot
   * - 0x84
     - ``COUNT[1]``
     - RO
     - [31:0]
     - root uncorrectable
     - as above
   * - 0x88
     - ``COUNT[2]``
     - RO
     - [31:0]
     - L1 corrected
     - as above
   * - 0x8C
     - ``COUNT[3]``
     - RO
     - [31:0]
     - L1 uncorrectable
     - as above
   * - 0x90
     - ``COUNT[4]``
     - RO
     - [31:0]
     - L2 corrected
     - as above
   * - 0x94
     - ``COUNT[5]``
     - RO
     - [31:0]
     - L2 uncorrectable
     - as above
   * - 0x98
     - ``COUNT[6]``
     - RO
     - [31:0]
     - L3 corrected
     - as above
   * - 0x9C
     - ``COUNT[7]``
     - RO
     - [31:0]
     - L3 uncorrectable
     - as above
   * - 0xA0
     - ``COUNT[8]``
     - RO
     - [31:0]
     - result table corrected
     - as above
   * - 0xA4
     - ``COUNT[9]``
     - RO
     - [31:0]
     - result table uncorrectable
     - as above

- Every other offset is unmapped: 0x18, 0x1C, 0x24 to 0x3C, ``0x40 + 8 NB`` to 0x7C, 0xA8 to 0xFC.
- A node position in ``INJECT`` counts bits of the 512-bit encoded image: boundary ``pos / 72``, codeword bit ``pos % 72`` (0 to 63 data, 64 to 71 check). A leaf position counts bits of ``{check[6:0], ptr[31:0]}``.
- The two positions are ORed into one mask. Flips in node bits ``[511 : 72 NB]`` are stored and never read. Leaf positions above 38 flip nothing.
- The internal counters behind ``COUNT`` are cleared by ``rst_n`` and saturate at ``32'hFFFF_FFFF``.

ERROR responses
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - transfers
   * - unmapped offset, ``IMAGE`` words ``i >= NB`` included
     - read and write
   * - ``ahb_hsize`` not ``3'b010``
     - read and write
   * - ``ahb_haddr[1:0]`` not 0
     - read and write
   * - write to ``ID``, ``STATUS`` or ``COUNT[k]``
     - write
   * - write to ``TARGET``, ``INJECT``, ``LEAF``, ``IMAGE`` or ``COMMIT`` while ``busy`` is 1
     - write
   * - write to ``TARGET``, ``INJECT``, ``LEAF``, ``IMAGE``, ``COMMIT`` or ``SNAPSHOT`` while ``core_reset`` is 1
     - write
   * - ``COMMIT`` with ``kind`` above 4
     - write
   * - ``COMMIT`` with ``address`` out of range: root not 0, L1 8 or more, L2 64 or more, L3 512 or more
     - write
   * - ``SNAPSHOT`` while ``snap_busy`` is 1
     - write
   * - ``COUNT[k]`` read while ``snap_busy`` is 1
     - read

- IDLE and BUSY transfers, and cycles with ``ahb_hsel`` = 0, get OKAY with zero wait states.
- When more than one case applies, the response is one ERROR and nothing changes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a lookup and a node commit on the same node, in the same or neighbouring cycles
     - The token rides an idle slot, so no lookup shares its cycle. A lookup captured in the west request register before the token's slot sees the old node on every pipe; one captured after sees the new node on every pipe. No lookup sees a mix. Between the accepted ``COMMIT`` and the token's slot every lookup sees the old node.
   * - a leaf write and a lookup of that leaf
     - As for a node: before the token's slot the old pointer, after it the new one, on every pipe.
   * - node beats on the update bus and lookups of that node
     - Lookups are not affected until the token.
   * - a staging write (``TARGET``, ``INJECT``, ``LEAF``, ``IMAGE``) during a commit
     - ERROR; the staging register and the commit in flight are unchanged.
   * - ``COMMIT`` while busy
     - ERROR; the commit in flight is unchanged.
   * - any transfer right behind an accepted ``COMMIT``
     - sees ``busy`` = 1; a ``STATUS`` read returns ``busy`` = 1. Busy lasts at least 8 ``hclk`` cycles.
   * - ``TARGET`` write right before ``COMMIT``
     - the ``COMMIT`` uses the new ``TARGET``.
   * - ``SNAPSHOT`` while ``snap_busy``
     - ERROR; the snapshot in flight is unchanged.
   * - ``COUNT`` read during a snapshot
     - ERROR, returns 0.
   * - a read of a staging register while busy
     - OKAY; returns the value being committed.
   * - two lookups of the same key back to back, on one pipe or on several
     - Independent: each gets its own response with its own tag, 20 cycles after its request, and each adds its own counter events.
   * - lookups on all four pipes in one cycle
     - Independent; the cycle is not an idle slot, so a pending token waits.
   * - requests while the core is in reset
     - ``req<p>_*`` are discarded with no response. AHB staging writes, ``COMMIT`` and ``SNAPSHOT`` get ERROR while ``core_reset`` reads 1; reads are OKAY.
   * - requests while the AHB side is in reset
     - AHB transfers are not taken (``ahb_hreadyout`` = 1, OKAY, ``ahb_hrdata`` = 0). Lookups go on.
   * - a lookup at the first edges after ``rst_n`` rises
     - One captured at the 3rd rising ``clk`` edge after ``rst_n`` rises is discarded. One captured at the 4th is accepted and answered 20 cycles later.
   * - an AHB transfer at the first edges after ``hresetn`` rises
     - An address phase at the 3rd rising ``hclk`` edge after ``hresetn`` rises is not taken. One at the 4th is taken.
   * - a lookup in flight when ``rst_n`` falls
     - Answered only if its response is loaded into the east register by the 6th rising ``clk`` edge after ``rst_n`` falls (the staged core reset reaches the east register 3 cycles after the west register).
   * - a commit when ``rst_n`` pulses
     - The commit is re-run after the reset from the unchanged staging; all replicas end with the new node. ``busy`` stays 1 until then.
   * - a commit when ``hresetn`` pulses
     - Completes in all four replicas with the staging and ``INJECT`` it was accepted with, whether or not the core had taken it; a later ``rst_n`` pulse re-runs it. ``busy`` reads 1 after the reset until it has completed. ``INJECT`` then reads 0.
   * - a ``COMMIT`` whose data phase ends at an edge where the AHB reset acts
     - Dropped with OKAY, as every write at such an edge; nothing is committed.
   * - both resets together
     - The table is kept and the counters and ``INJECT`` clear. A commit in flight is lost if the AHB reset acts at an edge where ``STATUS.core_reset`` reads 1, and its node or leaf may then differ between replicas; rewrite it. Otherwise it completes.

Vector files
------------

The benches replay the files in ``tests/cases/``, written by ``model/gen_vectors.py`` from the reference model (``make vectors``; ``make vectors-check`` compares a fresh generation with the committed files).

- One record per line, 48 hex digits (192 bits), read with ``$readmemh``. Lines starting with ``//`` are comments.
- Records run in file order. A lookup record's request is captured before any later record starts.
- Consecutive AHB records run back to back: the address phase of each is in the last data-phase cycle of the one before. The refused writes right behind a ``COMMIT`` in ``update_nb<NB>.hex`` rely on this, since they must fall inside the shortest busy time (8 ``hclk`` cycles). So do the refused ``COUNT`` read and ``SNAPSHOT`` write right behind a ``SNAPSHOT`` in ``errors_nb<NB>.hex`` (shortest ``snap_busy`` 3 ``hclk`` cycles).
- Consecutive lookup records on one pipe are issued in consecutive cycles. Consecutive lookups on different pipes may share a cycle.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [191:184]
     - opcode
   * - [183:176]
     - pipe (lookup) or counter number ``k`` (counter check)
   * - [175:160]
     - tag (lookup)
   * - [159:96]
     - key (lookup)
   * - [95:64]
     - AHB address, or expected ``rsp_ptr`` (lookup)
   * - [63:32]
     - write data, expected read data, expected count, or idle cycles
   * - [2]
     - expected ``rsp_hit`` (lookup)
   * - [1]
     - expected ``rsp_err`` (lookup)
   * - [0]
     - expected ERROR response (AHB)

.. list-table::
   :header-rows: 1

   * - opcode
     - record
   * - 0x00
     - end of file
   * - 0x01
     - AHB write of a word; check the response
   * - 0x02
     - AHB read of a word; check the response and, when OKAY, the data
   * - 0x03
     - poll ``STATUS`` until ``busy`` = 0, under the bench's own time-out
   * - 0x04
     - lookup on the pipe; check pointer, tag, hit and err of its response, in order
   * - 0x05
     - idle for the given number of ``clk`` cycles with no request
   * - 0x06
     - counter check: write ``SNAPSHOT``, poll until ``snap_busy`` = 0, read ``COUNT[k]`` and compare
   * - 0x07
     - wait until every issued lookup has been answered

- Every file first loads the nodes and leaves that its lookups read, each equal to the node or leaf of the whole padded table.
- ``basic_nb<NB>.hex``: register checks and refused accesses, then lookups of key 0, all ones, root and L3 boundaries with one below and one above, random keys, every interval of one L2 node, and one key back to back, on all four pipes.
- ``errors_nb<NB>.hex``: single errors (data bit, check bit, two boundaries), double errors (two data bits, data and check, two check bits) and flips past the last boundary at root, L1, L2, L3 and in a leaf, with lookups through them and counter checks; then ``COUNT`` and ``SNAPSHOT`` while a snapshot is in flight.
- ``update_nb<NB>.hex``: one boundary moved at each level, a ``STATUS`` read and refused ``TARGET`` and ``COMMIT`` writes while busy, and leaves 0, 2047, 2048 and 4095 rewritten, with lookups before and after on every pipe. For ``NB`` below 7, leaves 2047 and 4095 cannot be reached by a lookup, so the reachable corners of both result macros (``{3,NB,NB,NB}``, ``{4,0,0,0}``, ``{NB,NB,NB,NB}``) are rewritten and looked up as well.
- An idle record of 64 cycles or more ends a snapshot started by a raw ``SNAPSHOT`` write.
