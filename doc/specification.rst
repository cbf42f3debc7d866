.. ===========================================================================
.. specification.rst
.. Architecture, budgets and floorplan of PSPTX
.. ===========================================================================

===================
PSPTX Specification
===================

1 Design
========

PSPTX is the transmit PSP encryption engine of one 100 GbE port, built in
ASAP7 as two levels. The top, ``psptx``, holds the shared logic, ten SRAMs and
eight instances (``u_lane0`` to ``u_lane7``) of one hardened lane partition,
``psptx_lane``. A lane encrypts one packet at a time with AES-128-GCM and
writes the frame into an egress buffer of its own in the top, and the top drains the
buffers to the MAC in dispatch order. What is seen at the ports and registers
is specified in the PSPTX Interface Specification.

The planned sizes are given in the following table. They are estimates until
the first synthesis, whose cell-count record in runs/ replaces them.

==============  =========  =====================  ==========================================
Level           Instances  Cells (planned)        Macros
==============  =========  =====================  ==========================================
``psptx_lane``  8          28,000 each            none
``psptx``       1          19,000 of its own      9 x ``fakeram_256x128``, 1 x ``fakeram7_256x34``
Whole block                243,000                10 SRAMs
==============  =========  =====================  ==========================================

The sizing parameter is ``GHASH_DIGIT``, the digit width of the lane's GHASH
multiplier. It is a parameter of ``psptx_lane_ghash`` whose default is set in
``psptx_lane``, and the top instantiates the lanes without overriding it. It is
planned at 16 bits and may be set from 16 to 32 after the first synthesis, to
bring the lane nearest 28,000 cells. A 128-bit block takes 128 / GHASH_DIGIT
cycles (8 at 16 bits, 4 at 32), which is always inside the 10-cycle block time
of the AES core. The block rate does not depend on it.

2 Clocks and modes
==================

The four clocks are listed in the following table. The SDC clock names are the
names in the first column.

=========  ======================  =========  =============  ============  ======================================
Clock      Source                  Period     Setup uncert.  Hold uncert.  Reaches
=========  ======================  =========  =============  ============  ======================================
``cclk``   port, crypto PLL        1.000 ns   30 ps          10 ps         lane cores
``pclk``   port, NIC packet clock  1.250 ns   30 ps          10 ps         top, lane crossing FIFOs and lane edges
``aclk``   pclk / 2 in the top     2.500 ns   60 ps          10 ps         register block, ``aclk_out``
``sclk``   port, tester            10.000 ns  60 ps          10 ps         all flops, in shift mode only
=========  ======================  =========  =============  ============  ======================================

cclk and pclk are asynchronous to each other. aclk and pclk are synchronous,
and the paths between them are timed in both directions. Derates are 5% early
and late on cells and nets at every corner.

The two modes are set by the test ports as shown in the following table.

=========  =============  ===========  =================================================
Mode       ``test_mode``  ``scan_en``  Clocks
=========  =============  ===========  =================================================
func       0              0            cclk, pclk and aclk
shift      1              1            sclk in place of all three
=========  =============  ===========  =================================================

Three clock-mux wrappers at the west edge of the top select sclk in place of
cclk, pclk and aclk when ``test_mode`` is 1. The aclk mux follows the divider,
so in shift mode sclk bypasses the divider. ``aclk_out`` is taken after the
aclk mux and is a generated clock in the SDC. The lanes have no clock mux.
Their cclk and pclk ports receive sclk in shift mode, and the lane SDC defines
sclk on both ports in that mode.

3 Resets
========

3.1 Structure
-------------

Each domain has an active-low reset port (``crst_n`` for cclk, ``prst_n``
for pclk, ``arst_n`` for aclk). Each level has a reset synchronizer for each
domain that it contains. The lane has synchronizers for cclk and pclk, and
the top for pclk and aclk. The top learns of a lane reset from the lanes'
``ret_ready`` levels. A synchronizer is two flops with asynchronous clear, so
assertion is asynchronous and release takes two edges of its clock. All other flops use a
synchronous reset from its domain's synchronizer, because no ASAP7 scan flop
has an asynchronous clear. In test mode each synchronizer output follows its
reset port.

Each lane has one two-way reset handshake between its cclk core and its pclk
side, whose outputs reset both halves of each crossing FIFO of the lane along
with the logic of each side. The request flag of side A is set while A's own
reset is asserted. It clears only after A's reset has ended and A has seen B's
acknowledge, which is A's request synchronized into B and back into A. Side A
is held in reset while its own request or B's synchronized request is high.
Both halves of a crossing FIFO are therefore in reset together before
either is released, for any pulse length.

The aclk divider runs whenever pclk runs. It is held only while the pclk and
aclk resets are both asserted, and its clear is taken from the two
synchronizer outputs so that it is released in step with pclk. The aclk flops
are reset at the first aclk edges after the divider restarts, while the aclk
synchronizer still holds its output low.

3.2 Effect of each reset
------------------------

The effect of each reset on the state of the block is given in the following
table. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 18 18

   * - Reset
     - Packets in flight and credits
     - Key cache
     - Master keys and epochs
     - IV counter
   * - ``crst_n``
     - Packets inside the lanes are lost. The top discards partial frames in
       the egress slots and removes the dispatch entries whose frame end has
       not been written. Complete frames still drain. ``ing_ready`` stays low
       until the lanes are ready and the top has removed the parked misses,
       the queued fields messages and the key messages of its lookup
       pipeline, suppressed the key of the running derivation and restarted
       the sequence numbers at 0. Full credits follow the rise.
     - Contents kept
     - Kept
     - Kept
   * - ``prst_n``
     - The top's pclk domain and the lanes' pclk sides are reset, and through
       the handshake the lane cores too. The packets in flight, the miss
       queue, the dispatch queue and the running derivation are lost. The
       egress port goes idle at once. Full credits follow the rise of
       ``ing_ready``.
     - SRAM contents kept. Stale-epoch sweeps of both slots follow, and a
       full sweep that was running starts again.
     - Kept
     - Kept
   * - ``arst_n``
     - Packets continue. The running derivation is aborted and its packet
       dropped. Parked misses are dropped when served. Packets of an
       uncommitted slot are dropped at lookup. Credits are not affected.
     - Full sweep. Lookups miss until it ends.
     - Staged, active and previous master keys, committed flags and epochs
       cleared. ``DROP_COUNT`` and the IV staging cleared.
     - Kept
   * - All three
     - As for ``crst_n`` and ``prst_n``
     - Full sweep
     - Cleared
     - Reset to 0
   * - ``prst_n`` and ``arst_n``
     - As for ``prst_n``
     - Full sweep
     - Cleared
     - Reset to 0

The IV counter is reset at a pclk edge at which the pclk and aclk
synchronizer outputs are both asserted, which happens whenever the two port
pulses overlap. A reset of one domain alone leaves the counter as it is, so no
(key, IV) pair can repeat after it.

3.3 Minimum lengths
-------------------

The handshake keeps the two halves of a crossing FIFO in reset together for
any pulse, and the minimum lengths do not guard the FIFOs. They are chosen
so that, within the pulse, each clock that the reset clears has had an edge
in reset and each handshake has completed its round trip. The reset is then
released at a fixed latency after the port rises. The worst-case times are
derived in the following table, where a two-stage synchronizer crossing counts
three cycles of the receiving clock (two stages and the alignment of the
first edge).

.. list-table::
   :header-rows: 1
   :widths: 12 18 44 10 16

   * - Reset
     - Clocks cleared
     - Steps (worst case)
     - Total
     - Minimum
   * - ``crst_n``
     - cclk, lane pclk side
     - Request set at the next cclk edge (1.00 ns). Request into pclk
       (3 x 1.25 = 3.75 ns), pclk halves cleared at the next pclk edge.
       Acknowledge back into cclk (3 x 1.00 = 3.00 ns).
     - 7.75 ns
     - 16 ns (16 cclk)
   * - ``prst_n``
     - pclk (top and lanes), cclk
     - Request set at the next pclk edge (1.25 ns). Request into cclk
       (3 x 1.00 = 3.00 ns), cclk halves and cores cleared at the next cclk
       edge. Acknowledge back into pclk (3 x 1.25 = 3.75 ns).
     - 8.00 ns
     - 20 ns (16 pclk)
   * - ``arst_n``
     - aclk, and the pclk key-cache control that reacts to it
     - aclk flops cleared at the next aclk edge (2.50 ns). The pclk side
       samples the aclk reset and aborts the derivation, marks the parked
       misses and starts the full sweep (2 x 1.25 = 2.50 ns).
     - 5.00 ns
     - 40 ns (16 aclk)

Each minimum is 16 cycles of the reset's own clock, at least twice the worst
case above. The testbench drives the resets at exactly these lengths. When
``prst_n`` and ``arst_n`` overlap the divider stops, and the aclk flops are
reset after the divider restarts (section 3.1), so the aclk minimum does not
depend on the divider.

4 Lane microarchitecture
========================

A lane has a pclk side at its edges and a cclk core. Its units are listed in
the following table in data-flow order.

======================  =============  ===========================================================
Unit                    Clock          Function
======================  =============  ===========================================================
``psptx_lane_rx``       pclk to cclk   Captures the lane's beats, fields and keys from the
                                       feedthrough buses. Crossing FIFOs for beats (16 entries) and
                                       descriptors (2 entries), each descriptor completed by its key
``psptx_lane_framer``   cclk           Inserts the PSP header and the cookie at the insertion offset
                                       and realigns the stream by byte into AAD and payload blocks
``psptx_lane_aes``      cclk           AES-128 counter core, one round per cycle in a two-stage round
                                       pipeline that interleaves two counter blocks, with the key
                                       expanded on the fly
``psptx_lane_crypt``    cclk           XORs the keystream into the payload blocks and passes the
                                       ciphertext to GHASH and to the output
``psptx_lane_ghash``    cclk           Digit-serial GHASH over the AAD and ciphertext blocks,
                                       GHASH_DIGIT bits per cycle, one-cycle digit loop
``psptx_lane_tag``      cclk           Realigns the clear bytes and the ciphertext into the frame and
                                       appends the tag E(K, J0) xor GHASH
``psptx_lane_tx``       cclk to pclk   Crossing egress FIFO of at least 16 beats and the 32-bit link
                                       serializer towards the top
======================  =============  ===========================================================

The rx unit stores fields and keys by sequence number and offers a descriptor
to the framer only when both have arrived. After a reset it discards beats
without sop that arrive before the first sop and returns their credits. It
pulses one beat credit for each ingress FIFO entry freed, and 16 once it is
ready after a reset.

The AES core retires two 16-byte blocks every 20 cycles, one block per 10
cycles. The hash key H = E(K, 0) and E(K, J0) are the two blocks of one pass at
the start of a packet. The GHASH digit loop is one cycle. The tx unit stops
sending link words within 4 pclk cycles of its ``link_stop`` bit rising.

5 Top microarchitecture
=======================

The units of the top are listed in the following table.

======================  =======  ==============================================================
Unit                    Clock    Function
======================  =======  ==============================================================
``psptx_clocks``        all      Clock muxes, aclk divider and reset synchronizers, behind
                                 wrappers
``psptx_regs``          aclk     AXI4-Lite slave, master-key slots, epochs, committed flags, IV
                                 staging, status and ``DROP_COUNT``
``psptx_ingress``       pclk     Port registers, lane decode, beat bus, live IV counter,
                                 dispatch queue (32 entries), fields queue (16 entries) and
                                 lookup requests
``psptx_keycache``      pclk     Lookup pipeline on the 256x34 tag SRAM and the 256x128 key
                                 SRAM, miss queue (16 entries), fill, sweeps, previous master
                                 keys and the descriptor bus register
``psptx_cmac``          pclk     AES-CMAC key derivation with an iterative AES-128 core
``psptx_egress``        pclk     Eight link receivers, eight egress buffers (256x128, two 2 KB
                                 slots each), slot state, dispatch-order drain and the
                                 AXI4-Stream master
======================  =======  ==============================================================

At each packet start the ingress sends the packet fields (SPI, IV, offsets and
cookie) to the lane on the descriptor bus at once, through the fields queue.
The key follows as its own message, tagged with the lane and sequence number.
Key messages have priority, and among them those of the lookup pipeline go
before those of the miss path.

A tag word holds {valid, epoch[8:0], SPI[31:8]}, and the key SRAM holds the
128-bit key at the same index. A miss is parked with its SPI, lane, sequence
number and the epoch of its lookup. A derivation uses the master key of that
epoch. The key cache keeps the previous master key of each slot for this,
because a slot can be committed again while a miss of the older epoch is still
parked. The fill is tagged with the same epoch and writes nothing when that
epoch is no longer current. A parked miss whose slot is not committed when it
reaches the head of the queue, or that was parked before an aclk reset, is
dropped at once without a derivation.

Each egress buffer is a single-port SRAM of 256 words of 128 bits, which is two
slots of 128 words (2048 bytes, one frame each). Drain reads have priority over
link writes. A slot drains only when its frame is complete, and the drain moves
from one buffer to the next without an idle cycle.

6 Sizes and margins
===================

6.1 Ingress FIFO and credit loop
--------------------------------

The ingress FIFO must hold all beats that can be in flight while its credit
makes the round trip, when a single lane is fed at the full bus rate of one
beat per pclk cycle. The planned round trip is given in the following table.

==================================================================  ============
Step                                                                pclk cycles
==================================================================  ============
Beat from the scheduler into the top's port register                1
Port register to the beat bus register                              1
Capture register in the lane                                        1
Write pointer into cclk (3 cclk) and the framer's pop (1 cclk)      3.2
Read pointer back into pclk                                         3
Credit pulse register in the lane                                   1
Return bundle into the top's receiver register                      1
``ing_credit`` output register                                      1
Scheduler turns the credit into its next beat                       1
Total                                                               13.2
==================================================================  ============

The round trip is about 14 cycles, so 16 entries let the scheduler fill one
lane at a beat per cycle with 2 entries to spare, and the credit loop does not
limit it. In steady state a lane consumes one beat per 10 cclk cycles (8 pclk
cycles), so a full FIFO also holds about 128 cycles of work, which absorbs the
scheduler's arbitration among the eight lanes. The cycle counts are planned
and will be replaced by the figure that the backpressure run of the top
testbench measures.

6.2 Start credits and queue sizes
---------------------------------

Each lane has two descriptor entries, one for the packet in progress and one
for the next, so that the next packet's fields and key are present when the
current one ends. This gives 2 start credits. A start credit is returned only
when the frame end (or drop record) of its packet has been written into the
egress buffer. A lane therefore has at most 2 packets between their start and
their frame end, and at most 2 complete frames waiting in its two egress slots,
so at most 4 packets are outstanding per lane. The dispatch queue needs 8 x 4 =
32 entries. Because only packets before their frame end can wait for a key, the
miss queue needs 8 x 2 = 16 entries.

Returning the start credit when the lane takes the descriptor would not bound
these queues. A lane could then hold as many one-beat packets as its 16 beat
credits allow, and the queues would need about 8 x 20 entries.

The start-credit loop (frame end written, pulse, next sop, lookup, key at the
lane) is about 12 cycles, or 15 ns, against a frame time of 980 ns. Two
credits therefore keep the lane busy.

6.3 Fields queue
----------------

Each packet start gives one fields message and one key message, and the bus
carries one message per cycle with key messages first. A fields message waits
only while key messages hold the bus. Both kinds belong to packets that hold a
start credit, of which there are at most 16. At most 16 fields messages can
wait, and the fields queue has 16 entries. Under the workload the bus carries
2 messages per packet, or 16 messages in 784 cycles (2% load).

6.4 Egress FIFO
---------------

A drain reads one buffer for 97 cycles (121.25 ns) for the workload frame, and
the link writes of that lane wait for it. At one frame block per 10 cclk cycles
the lane produces 13 blocks in that time, and up to one more block is in
flight when ``link_stop`` takes effect. The egress FIFO of at least 16 beats
absorbs this with 2 to spare. After the drain the link, which moves one block
per 4 pclk cycles (5 ns), empties the backlog at twice the lane rate, in about
120 ns, long before the buffer's next drain (one per frame time of the lane).
Two drains of one buffer in a row occur only when both its slots hold
complete frames, and then the lane has to wait for a free slot anyway.

6.5 Hit latency
---------------

A key-cache hit must reach the lane port within 5 cycles of the sop beat at
the ingress port. The planned pipeline is given in the following table, with
the sop beat on the port in cycle 0.

=======  ==================================================================
Cycle    Step
=======  ==================================================================
0        sop beat on the ingress port, captured by the port register
1        Lookup request, tag and key SRAMs read at SPI[7:0]
2        Read data out, tag and epoch compare, slot state, key message made
3        Key message on the descriptor bus, at the ``west_desc`` ports of
         all lanes (combinational feedthroughs)
4        Key message at the lanes when a fill took the SRAM port in cycle 1
5        Spare
=======  ==================================================================

A fill takes the port ahead of a lookup for one cycle only, because fills are
at least one derivation apart. Lookup-pipeline key messages go before miss-path
key messages, and a hit never waits for a miss. The spare cycle is held for
timing closure of the key bus, which crosses the strip in one cycle.

6.6 Frame time
--------------

The workload packet (1,500 bytes, cookie, ``ins_off`` 42, ``crypt_off`` 0)
gives a frame of 1,540 bytes, or 97 output blocks. At one block per 10 cycles
plus 20 per packet it takes 97 x 10 + 20 = 990 cclk cycles. The lane target is
980 cycles. The AES work of the packet is 92 keystream blocks plus H and
E(K, J0), or 94 blocks in 47 passes of 20 cycles (940 cycles). With the
20-cycle allowance per packet this gives 960 cycles. The target holds when
the lane emits the clear blocks (prefix, header, cookie, tag) without spending
AES time on them. GHASH needs 95 blocks x 8 cycles = 760 cycles at a 16-bit
digit, inside the AES time.

The port needs (1,540 + 20) x 8 x 8 bits in each lane frame time T, so T must
not exceed 998 cycles for 100 Gb/s. The target of 980 cycles leaves 1.8% for
the start of the measuring window, the credit loops and the alignment of the
drains.

6.7 Throughput and bus loads
----------------------------

The loads at the plan's frame time and at the lane target are given in the
following table.

=====================================  ===============================  ============  ============
Item                                   Formula                          T = 990 ns    T = 980 ns
=====================================  ===============================  ============  ============
Frame rate of the block                8 / T                            8.08 M/s      8.16 M/s
Port load                              (1,540 + 20) x 8 x rate          100.8 Gb/s    101.9 Gb/s
Ingress bus load                       94 beats x 1.25 ns x rate        95.0%         95.9%
Egress bus load                        97 beats x 1.25 ns x rate        98.0%         99.0%
Lane link load (32-bit words)          388 words x 1.25 ns / T          49.0%         49.5%
Descriptor bus load                    2 messages x 1.25 ns x rate      2.0%          2.0%
=====================================  ===============================  ============  ============

The egress bus bounds the port at (1,540 + 20) x 8 bits per 97 cycles, or
102.9 Gb/s, for this packet size.

6.8 Epoch width and sweeps
--------------------------

The tag word of 34 bits holds the valid bit and SPI[31:8], which leaves 9 bits
for the epoch. A commit advances the slot's epoch, so the entries of the older
epoch miss at once, and its sweep invalidates those entries. The next commit
of the slot waits until the sweep has ended and until no parked miss or running
derivation of the older epoch remains. The valid entries of a slot therefore
hold only its current epoch or the one before it, and only one previous master
key per slot has to be kept. With this rule an epoch value cannot alias, and
the nine bits are margin.

The full sweep after an aclk reset invalidates all entries whatever their epoch,
because the epochs restart at 0 and old entries can hold any value. No slot is
committed until the full sweep ends. The stale-epoch sweeps after a pclk reset
finish the sweeps that the reset cut short, and a commit waits for them too. A
full sweep cut short by a pclk reset is run again from entry 0.

A sweep visits the 256 entries in cycles in which the SRAMs are idle and
takes at least 256 cycles. Under the workload a lookup comes about once in 98
cycles, and a sweep ends in about 260 cycles.

Parked misses that were parked before an aclk reset are dropped without a
derivation, one per cycle on the miss path. The lookup-pipeline messages
before them are limited by the 16 start credits, so the queue empties in well
under 256 cycles, before the full sweep ends and any commit can take effect.

7 Clock structure
=================

The clock targets and their split between the levels are given in the
following table. Each is measured at the slow corner by the project's
scripts.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Item
     - Target
     - Structure and split
   * - cclk and pclk insertion
     - 600 ps
     - A spine from the west edge to the middle of the lane row, then a
       balanced binary tree along the north band to the eight lanes, up to
       400 ps to the lane clock pins. Up to 200 ps inside a lane.
   * - aclk insertion
     - 700 ps
     - Divider and aclk mux at the west edge, driven from the pclk tree in
       the hub, and a short tree in the hub. aclk arrives at its registers
       within 100 ps of the pclk arrival in the hub.
   * - Skew within a lane
     - 80 ps
     - Lane clock tree
   * - Skew across the hierarchy, pclk and cclk
     - 100 ps
     - At most 20 ps between the clock pins of the eight lanes, plus 80 ps
       inside a lane. The hub's pclk tree is delayed to the arrival at the
       lanes.

The spine is built from LVT buffers, because an RVT spine comes within a few
tens of picoseconds of the 600 ps insertion target. The SRAM clock pins join
the register tree after it is built, so that the SRAM inputs are not held
against a late macro clock. In shift mode sclk reaches the flops through trees
whose insertion differs by the divider path and the hierarchy, and lockup
latches (section 10) cover those hops.

8 Floorplan
===========

8.1 SRAM row and hub
--------------------

The hub at the west end of the strip holds the ten SRAMs upright in one row,
all in R0. A ``fakeram_256x128`` is 16.72 x 84 um and a ``fakeram7_256x34`` is
8.93 x 42 um. The row is derived in the following table.

=============================================  ===========
Item                                           Width (um)
=============================================  ===========
9 x 16.72 + 8.93 (macros)                      159.41
Halos of 2 um on both sides of each macro      40.00
Row                                            199.41
=============================================  ===========

A hub of 180 um does not hold the row. Even with neighbors sharing a single
2 um gap the row needs 181.41 um. The hub is therefore planned at 200 um, and
the floorplan run holds it to no less than the width of its SRAM row. The row is
88 um high with its halos (46 um at the tag SRAM), which leaves about 24 um of
rows north and south of it in a strip of 137 um.

The tag and key SRAMs are nearest the west edge, beside ``psptx_regs`` and
``psptx_cmac``, and the eight egress buffers follow in lane order. The SRAM
pins leave the left edge on M4 and escape on M5 over the SRAMs, which block
only M1 to M4, to the rows north and south. The ingress port registers, the
lookup logic and the CMAC are placed in the rows north of the SRAMs under the
ingress pins, and the drain and the AXI4-Stream port in the rows south of them
above the egress pins.

8.2 Outline
-----------

The lanes stand in one row east of the hub, lane 0 next to it, with channels of
4 um between the hub and lane 0 and between neighboring lanes. A band of 5 um
along the north edge of the lane row carries the clock spines, resets, test
controls and scan wires to pins on each lane's north edge.

The first estimate of 810 x 135 um, with a 180 um hub, gives a lane of
74.75 x 130 um (9,718 um2). At 52% and 28,000 cells this means an average cell
of 0.180 um2. Keeping that lane area with the 200 um hub and a 6:1 ratio gives
the planned figures in the following table. The first synthesis replaces the
cell area, and the floorplan run recomputes the outline from it.

==================================  ==========================  ===========
Item                                Planned value               Utilization
==================================  ==========================  ===========
Outline                             822 x 137 um (6:1)
Hub                                 200 x 137 um
Lane                                73.75 x 132 um              52%
Channels                            8 x 4 um
North band                          5 um over the lane row
Top free area                       27,400 - 17,005 + 3,110 =
                                    13,505 um2 (hub less SRAMs
                                    and halos, plus the band)
Top                                 3,429 um2 of cells          25%
==================================  ==========================  ===========

Top utilization is the top's cell area over the outline less the lanes, their
channels, the SRAMs and their halos. The top cannot start at 52% with a
full-height hub that holds the row, since 52% would need a hub of 148 um at
this height. The figure is reported against the 52% requirement by
the floorplan check in CI and is listed in the PSPTX Design Review.

8.3 Pins
--------

The pins are placed by interface as shown in the following table.

==========================  ======  ======  ===============================================
Pins                        Edge    Count   Spacing
==========================  ======  ======  ===============================================
Ingress and credit returns  north   282     over the hub's 200 um, 0.71 um per pin
Egress                      south   148     over the hub's 200 um, 1.35 um per pin
Clocks, resets, test, AXI   west    143     over 137 um, 0.96 um per pin
Lane west edge              west    657     over 132 um on M4 and M6
Lane east edge              east    617     over 132 um on M4 and M6, facing the next lane
Lane control and scan       north   13      under the north band
==========================  ======  ======  ===============================================

The top-level signals cross the lane row as buffered feedthroughs, because the
lanes own M1 to M6 and M7 is vertical. The beat bus and the descriptor bus
enter each lane at its west edge and leave at its east edge, and each lane
captures what carries its ``lane_id``. The links and credits return westward
as a rotated bundle, so the east pins of one lane face the west pins of the
next on the same tracks and all eight links reach the hub in lane order. The
``lane_id`` straps come from tie cells in the top.

9 Routing and power
===================

The layer use of each level is given in the following table.

=========  ===============  ==================  ========================
Level      Signal layers    Supply              Supply pins
=========  ===============  ==================  ========================
Lane       M1 to M6         M1 to M6            M6
Top        M1 to M7         mesh on M7 to M9    M4 pins of the SRAMs
                                                joined by M5 straps
=========  ===============  ==================  ========================

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The lane may drop 1.5% and the top 1.5%. The SRAMs are
counted at 2.5 mW for each 256x128 and 1 mW for the 256x34, or 23.5 mW in the
hub.

10 Test
=======

All flops are scan flops except the divider and the reset synchronizers,
which need an asynchronous clear. The clock gates are ICG wrappers whose test
enable is ``scan_en``. The chains are listed in the following table.

=================  ============  ================================
Chains             Level         Ports
=================  ============  ================================
0, 1               top           ``scan_in[1:0]``, ``scan_out[1:0]``
2 + 2L, 3 + 2L     lane L        ``scan_in[3+2L:2+2L]``, ``scan_out[3+2L:2+2L]``
=================  ============  ================================

The 18 port pairs are on the west edge, and the lane chains run along the
north band to each lane's north edge. A chain stays within one level. Where it
changes clock tree (cclk to pclk, pclk to aclk) it passes a lockup latch, and
no chain ends on the first stage of a synchronizer. The chains are stitched by
the project's script after global placement, in location order, so
``scan_out`` is tied low in the RTL.

11 Sign-off levels and targets
==============================

Both levels are signed off separately, ``psptx_lane`` as a hardened
partition and ``psptx`` with the lane abstract. The corners are ASAP7 SS
(0.63 V, 100 C), TT and FF (0.77 V, 0 C), with 5% OCV. The targets are given in
the following table. Port budgets are given in the PSPTX Integration Notes.

============================================  ==================  ==================
Target                                        ``psptx_lane``      ``psptx``
============================================  ==================  ==================
Setup, func and shift, SS                     met                 met
Hold, SS, TT and FF                           met                 met
Hold-buffer area, share of cell area          at most 8%          at most 10%
SLVT cells, share of cells                    at most 35%         at most 35%
Static IR drop                                1.5%                1.5%
Top routing layer                             M6                  M7
Cell count ceiling                            56,000              38,000 of its own
Skew                                          80 ps               100 ps (hierarchy)
Insertion, cclk and pclk / aclk                                   600 ps / 700 ps
Frame time of the workload packet             980 cclk cycles
Key-cache hit to lane port                                        5 pclk cycles
``bench_port_gbps``                                               at least 100
============================================  ==================  ==================

Each sign-off run reports hold buffers per level, with count and area by cause
(domain crossing, macro pin and scan chain).

12 Protocol model
=================

The key cache, the descriptor bus, the credits and the dispatch order are
checked by a Murphi model of their messages, run by ``make model`` outside CI.
It takes two lanes, two master-key slots, two epochs, three SPIs on two cache
indexes and a miss queue of four entries, the smallest sizes at which a hit, a
miss, a fill, a sweep and a commit can meet on one index. It checks that a
hitting entry holds the key of the current master key, that each packet gets
the key of the master key current at its lookup or is dropped for a stated
cause, that no IV repeats under a live master key, that no queue overflows,
that frames leave in dispatch order, and that every packet leaves once resets
stop.

The model holds the decisions of sections 3.2, 5 and 6.8, which its writing
required:

* A derivation uses the master key of the epoch stored with its miss, and the
  previous master key of each slot is kept for it.
* A commit waits for the sweep of its slot, for a full sweep, and for the
  misses of the older epoch.
* A lane reset clears the fields queue as well as the miss queue, and the
  key of the running derivation is suppressed.
* An aclk reset marks the parked misses as dropped.
* A dispatch entry that is retired leaves the queue at once, and the oldest
  open entry of a lane takes the lane's next frame end or drop record, because
  the link carries no packet number.

The message model has no notion of cycles. The hit latency, the SRAM port
arbitration and the reset lengths are left to the testbench.
