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

RTL freeze is declared at commit 1c7a251, the last commit that changed
``rtl/``: both levels were routed, extracted and taken through whole
sign-off runs from that RTL (Layout runs, section 1). From then on, a
change to ``rtl/`` needs a reason from a report, a review finding or a failing test, and a record under
``runs/`` that names it.

The sizes after synthesis are given in the following table, with the planned
cell counts beside them. The lane count is from record 2026-12-25-psptx_lane-place
and the top count from record 2026-12-25-psptx-place, both of the flow's flat
synthesis on RVT cells.

==============  =========  =================  =====================  ==========================================
Level           Instances  Cells (planned)    Cells after synthesis  Macros
==============  =========  =================  =====================  ==========================================
``psptx_lane``  8          28,000 each        31,241 each            none
``psptx``       1          19,000 of its own  31,207 of its own      9 x ``fakeram_256x128``, 1 x ``fakeram7_256x34``
Whole block                243,000            281,135                10 SRAMs
==============  =========  =================  =====================  ==========================================

The sizing parameter is ``GHASH_DIGIT``, the digit width of the lane's GHASH
multiplier. It is a parameter of ``psptx_lane_ghash`` whose default is set in
``psptx_lane``, and the top instantiates the lanes without overriding it. The
allowed values are 16 to 32. A 128-bit block takes 128 / GHASH_DIGIT cycles
(8 at 16 bits, 4 at 32), which is always inside the 10-cycle block time of the
AES core, so the block rate does not depend on it.

``GHASH_DIGIT`` is 16, the smallest allowed value, because the lane is
already above the planned 28,000 cells at that value. The trial synthesis by
unit (record 2026-12-25-first-synthesis) gave the counts in the following table.

============================================  ============
Unit                                          Cells at 16
============================================  ============
``psptx_lane_aes``                            9,772
``psptx_lane_ghash``                          5,192
``psptx_lane_framer``                         2,681
``psptx_lane_tag``                            2,266
``psptx_lane_queue`` (record queue)           1,019
``psptx_lane_crypt``                          961
``psptx_lane_rx`` with its FIFO and resets    about 5,550
``psptx_lane_tx`` with its FIFO               about 3,890
``psptx_lane`` (partition top)                635
Total                                         32,056
============================================  ============

The same run gave a lane of 34,074 cells at a digit of 24 and 35,965 at 32.
Nearly all of the difference is in the GHASH unit.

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
its output falls at once and rises two edges of its clock after the port.
All other flops use a synchronous reset from its domain's synchronizer,
because no ASAP7 scan flop has an asynchronous clear.

In the top each synchronizer is followed by two plain flops of the same
clock, and only the second of them drives logic. The assertion is therefore
resolved like any synchronized signal, however close to an edge the port
falls, and the logic of the domain is reset at a clock edge. Counting the
first rising edge after the port falls as edge 1, the registered reset is low
after edge 2 and the logic is cleared at edge 3. The release takes four edges
of the clock after the port rises. The pclk copy of ``arst_n``, which the key
cache and the IV counter use, and the pclk copy of ``crst_n``, which the
cleanup logic uses as an event, are built in the same way on pclk. In test
mode each registered reset follows its reset port.

Each lane has one two-way reset handshake between its cclk core and its pclk
side, whose outputs reset both halves of each crossing FIFO of the lane along
with the logic of each side. The request flag of side A is set while A's own
reset is asserted. It clears only after A's reset has ended and A has seen B's
acknowledge, which is A's request synchronized into B and back into A. Side A
is held in reset while its own request or B's synchronized request is high.
Both halves of a crossing FIFO are therefore in reset together before
either is released, for any pulse length.

The aclk divider runs whenever pclk runs, through every reset, because the
aclk synchronizer needs aclk edges to assert. It has no asynchronous clear.
At the start of a joint reset, in the first pclk cycle in which the
registered pclk reset and the pclk copy of ``arst_n`` are both asserted, the
divider is cleared synchronously for one cycle. The clear can only hold aclk
low for one more pclk period, so neither phase of aclk is ever shorter than
a pclk period (1.25 ns), and the longest low phase is 2.50 ns. The clear gives
aclk a known phase in four-state simulation of the RTL. The register that
marks the start of the joint reset has no reset of its own, so in four-state
simulation of a netlist the clear, and with it aclk, stays unknown; in silicon
any phase of the divider is a valid one.

3.2 Effect of each reset
------------------------

The effect of each reset on the state of the block is given in the following
table. A port keeps working for the first three edges of its clock after its
reset falls, and from the fourth edge until the release it accepts and offers
no transfer (PSPTX Interface Specification, section 10).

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
       pipeline, suppressed the key message of the running derivation and
       restarted the sequence numbers at 0. Full credits follow the rise.
     - Contents kept. The fill of the running derivation is still written
       when its epoch is current.
     - Kept
     - Kept
   * - ``prst_n``
     - The top's pclk domain and the lanes' pclk sides are reset, and through
       the handshake the lane cores too. The packets in flight, the miss
       queue, the dispatch queue and the running derivation are lost. The
       egress port can complete beats at the first three pclk edges after
       ``prst_n`` falls and is idle from the fourth, even in mid-frame.
       Full credits follow the rise of ``ing_ready``.
     - SRAM contents kept. Stale-epoch sweeps of both slots follow over all
       256 entries. A full sweep that was running is not resumed
       (section 6.8).
     - Kept
     - Kept
   * - ``arst_n``
     - Packets continue. The running derivation is aborted and its packet
       dropped. Every parked miss is marked as dropped at the reset. Packets
       of an uncommitted slot are dropped at lookup. Credits are not
       affected.
     - Full sweep. Lookups miss until it ends.
     - Staged, active and previous master keys, committed flags and epochs
       cleared. ``DROP_COUNT`` and the IV staging cleared.
     - Kept
   * - All three
     - As for ``crst_n`` and ``prst_n``
     - Full sweep, or the stale-epoch sweeps alone if ``prst_n`` is
       released after ``arst_n``
     - Cleared
     - Reset to 0
   * - ``prst_n`` and ``arst_n``
     - As for ``prst_n``
     - As for all three
     - Cleared
     - Reset to 0

The IV counter is reset at a pclk edge at which the registered pclk reset
and the registered pclk copy of ``arst_n`` are both asserted. Each of them is
asserted from the third edge after its port falls to the fourth edge after it
rises, so such an edge exists whenever the two port pulses overlap. Because
the registered resets outlast their ports, two pulses may also count as one
joint reset when one begins within three pclk periods (3.75 ns) after the
other ends. Pulses further apart never do. A reset of one domain alone leaves
the counter as it is, so no (key, IV) pair can repeat after it.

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
       edge. Acknowledge back into pclk (3 x 1.25 = 3.75 ns). The top's pclk
       logic is cleared at the third pclk edge (3 x 1.25 = 3.75 ns), within
       that time.
     - 8.00 ns
     - 20 ns (16 pclk)
   * - ``arst_n``
     - aclk, and the pclk key-cache control that reacts to it
     - aclk flops cleared at the third aclk edge (3 x 2.50 = 7.50 ns), one
       pclk period later if the divider's clear at the start of a joint
       reset falls in that time (8.75 ns). In parallel the pclk side takes
       its own registered copy of the reset and aborts the derivation, marks
       the parked misses and starts the full sweep at the third pclk edge
       (3 x 1.25 = 3.75 ns).
     - 8.75 ns
     - 40 ns (16 aclk)

Each minimum is 16 cycles of the reset's own clock, at least twice the worst
case above. The testbench drives the resets at exactly these lengths. When
``prst_n`` and ``arst_n`` overlap the divider keeps running, and its clear
lengthens at most one aclk cycle by a pclk period, which the ``arst_n`` row
includes.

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
the start of a packet. The GHASH digit loop is one cycle. Counted from the
first pclk cycle in which its ``link_stop`` bit is high, the tx unit sends link
words in that cycle and the next three at most.

5 Top microarchitecture
=======================

The units of the top are listed in the following table.

======================  =======  ==============================================================
Unit                    Clock    Function
======================  =======  ==============================================================
``psptx_clocks``        all      Clock muxes, aclk divider and reset synchronizers, behind
                                 wrappers
``psptx_regs``          aclk     AXI4-Lite slave, staged, active and previous master keys,
                                 epochs, committed flags, IV staging and status
``psptx_ingress``       pclk     Port registers, lane decode, beat bus, live IV counter,
                                 dispatch queue (32 entries), fields queue (16 entries) and
                                 lookup requests
``psptx_keycache``      pclk     Lookup pipeline on the 256x34 tag SRAM and the 256x128 key
                                 SRAM, skid register, miss queue (16 entries), fill, sweeps,
                                 commit hold, ``DROP_COUNT`` and the descriptor bus register
``psptx_cmac``          pclk     AES-CMAC key derivation with an iterative AES-128 core, from
                                 the active or previous master key by the request's epoch
``psptx_egress``        pclk     Eight link receivers, eight egress buffers (256x128, two 2 KB
                                 slots each), slot state, dispatch-order drain and the
                                 AXI4-Stream master
======================  =======  ==============================================================

At each packet start the ingress sends the packet fields (SPI, IV, offsets and
cookie) to the lane on the descriptor bus at once, through the fields queue.
The key follows as its own message, tagged with the lane and sequence number.
The bus carries one message per cycle in the order of priority: the key
message of the compare stage (a hit or a drop decided at lookup), then the key
of a finished derivation, then one fields message. Every lookup holds the bus
in its compare cycle, hit or miss, so the hit decision reaches only the valid
bit of the bus register. A drop decided at lookup meets the same 5-cycle limit
as a hit (section 6.5).

A tag word holds {valid, epoch[8:0], SPI[31:8]}, and the key SRAM holds the
128-bit key at the same index. A miss is parked with its SPI, lane, sequence
number and the epoch of its lookup. It leaves the miss queue when its
derivation starts, so the derivation unit holds the one request that is
running. The key cache follows the rules below.

* A parked miss is derived with the master key of its own epoch, the active
  key if that epoch is current and otherwise the previous key. The previous
  master key of each slot is kept for this, because a slot can be committed
  again while a miss of the older epoch is still parked.
* A fill is tagged with the epoch carried by its request from its lookup. It
  writes nothing when that epoch is no longer current or a full sweep is
  running, but its key is still delivered.
* A commit of a slot, and its write response, are held until the slot's
  sweep and any full sweep have ended and no parked miss or running
  derivation of the slot carries the previous epoch. The wait is bounded,
  because every miss parked after the commit carries the new epoch, and only
  the misses already parked have to drain.
* An aclk reset marks every parked miss as dropped at the reset, and each is
  then served in turn without a derivation. It also aborts the running
  derivation, whose fill is discarded and whose packet is dropped.
* After a lane reset the fill of the suppressed derivation is still written
  when its epoch is current, and only its key message is not sent.
* A parked miss whose slot is not committed when it is served is dropped
  without a derivation.

Each egress buffer is a single-port SRAM of 256 words of 128 bits, which is two
slots of 128 words (2048 bytes, one frame each). Drain reads have priority over
link writes. A slot drains only when its frame is complete and its lane's
``link_stop`` has been high for six cycles. The top raises it when the frame is
next in dispatch order, so a frame can be followed by idle cycles (PSPTX
Interface Specification, section 4).

The dispatch queue holds the lane and a per-lane ticket of each packet in the
order of the sop beats. The ticket is the count of the lane's packet starts
modulo 8, restarted at an even value after a lane reset, and its lowest bit is
the packet's sequence number on the descriptor bus. The entry of a dropped
packet leaves the queue as soon as its drop is sent on the descriptor bus, and
the entries of packets lost to a lane reset as soon as the cleanup after the
reset finds them. Marked entries are removed from wherever they stand, one per
cycle ahead of the drain, and never wait for the head. Drops therefore cannot
fill the queue behind a frame that is stalled by ``eg_tready``.

Tickets do not name a packet uniquely. A dropped packet returns its start
credit without holding an egress slot, so a lane can start any number of
packets while one of its frames waits in the queue, and that frame's entry can
carry the same ticket as a later drop. A drop therefore marks only the
youngest open entry of its lane and ticket. This is always the dropped packet,
because at most 2 packets of a lane lie between their start and their frame
end or drop record (section 6.2), and 8 starts are needed to repeat a ticket.
The cleanup after a lane reset compares no tickets. A lane's complete frames
are its oldest open entries, so the cleanup keeps as many of each lane's
oldest open entries as the lane has complete frames that are not being
drained, and marks the rest. The link carries no packet number either, so a
frame end or drop record belongs to the oldest open packet of its lane.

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
scheduler's arbitration among the eight lanes. The cycle counts are planned.
No run measures the loop yet.

6.2 Start credits and queue sizes
---------------------------------

Each lane has two descriptor entries, one for the packet in progress and one
for the next, so that the next packet's fields and key are present when the
current one ends. This gives 2 start credits. A start credit is returned only
when the frame end (or drop record) of its packet has been written into the
egress buffer. A lane therefore has at most 2 packets between their start and
their frame end, and at most 2 complete frames waiting in its two egress slots,
so at most 4 packets are outstanding per lane. The dispatch queue needs 8 x 4 =
32 entries. The bound counts only the packets that hold a start credit or a
slot. A dropped packet holds neither once its drop record is written, so a
lane can start any number of packets while one of its frames waits, and the
tickets of section 5 wrap under it. Because only packets before their frame
end can wait for a key, the miss queue needs 8 x 2 = 16 entries.

Returning the start credit when the lane takes the descriptor would not bound
these queues. A lane could then hold as many one-beat packets as its 16 beat
credits allow, and the queues would need about 8 x 20 entries.

The start-credit loop (frame end written, pulse, next sop, lookup, key at the
lane) is planned at about 12 cycles, or 15 ns, against a frame time of
980 ns. Two credits therefore keep the lane busy.

6.3 Fields queue
----------------

Each packet start gives one fields message and one key message, and the bus
carries one message per cycle with key messages first. A fields message waits
only while a lookup in its compare cycle or a derived key holds the bus. Both
belong to packets that hold a start credit, of which there are at most 16. At
most 16 fields messages can wait, and the fields queue has 16 entries. Under the workload the bus carries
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

A fill takes the port ahead of a lookup for one cycle only. The displaced
lookup waits one cycle, and a packet start in that cycle waits in a single
skid register. A fill takes the port only while the skid register is empty,
and otherwise waits until the run of back-to-back packet starts ends, so no
lookup is delayed by more than one cycle whatever the number of fills. A run
is at most 16 starts (the start credits), so the wait of a fill is bounded,
and with a derivation of about 22 cycles at most one fill falls into a run.
Lookup-pipeline key messages go before miss-path key messages, and
a hit never waits for a miss. Drops decided at lookup take the same path as
hits and meet the same limit. The spare cycle is held for timing closure of
the key bus, which crosses the strip in one cycle.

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

The workload run of the lane testbench measured 945 cclk cycles per frame in
steady state, inside the target of 980.

6.7 Throughput and bus loads
----------------------------

The loads at the plan's frame time, at the lane target and at the measured
port load are given in the following table. The last column takes its rate
from the 102.93 Gb/s that the workload run of the top testbench measured,
which corresponds to T = 970 ns.

=================================  ===========================  ==========  ==========  ==========
Item                               Formula                      T = 990 ns  T = 980 ns  Measured
=================================  ===========================  ==========  ==========  ==========
Frame rate of the block            8 / T                        8.08 M/s    8.16 M/s    8.25 M/s
Port load                          (1,540 + 20) x 8 x rate      100.8 Gb/s  101.9 Gb/s  102.93 Gb/s
Ingress bus load                   94 beats x 1.25 ns x rate    95.0%       95.9%       96.9%
Egress bus load                    97 beats x 1.25 ns x rate    98.0%       99.0%       100.0%
Lane link load (32-bit words)      388 words x 1.25 ns / T      49.0%       49.5%       50.0%
Descriptor bus load                2 messages x 1.25 ns x rate  2.0%        2.0%        2.1%
=================================  ===========================  ==========  ==========  ==========

The egress bus bounds the port at (1,540 + 20) x 8 bits per 97 cycles, or
102.93 Gb/s, for this packet size. The measured port load is this bound,
because the lanes at 945 cclk cycles a frame outrun the egress bus, so the
egress bus and not the lanes sets the port rate of the workload.

6.8 Epoch width and sweeps
--------------------------

The tag word of 34 bits holds the valid bit and SPI[31:8], which leaves 9 bits
for the epoch. A commit advances the slot's epoch, so the entries of the older
epoch miss at once, and its sweep invalidates those entries. The next commit
of the slot waits until the sweep has ended and until no parked miss or running
derivation of the older epoch remains (section 5). The valid entries of a slot
therefore hold only its current epoch or the one before it, and only one
previous master key per slot has to be kept. With this rule an epoch value
cannot alias, and the nine bits are margin.

The full sweep after an aclk reset invalidates all entries whatever their epoch,
because the epochs restart at 0 and old entries can hold any value. No slot is
committed until the full sweep ends. A pclk reset restarts the stale-epoch
sweeps of both slots over all 256 entries, and a commit waits for them too.

A full sweep that a pclk reset cuts short is not resumed, and the stale-epoch
sweeps take its place. This is enough, because no slot can have been committed
since the aclk reset. Both epochs are still 0, so the slot sweeps clear every
valid entry whose epoch is not 0 before any commit can take effect. The entries
of epoch 0 that remain miss after the first commit, whose sweep clears them.
For the same reason only the slot sweeps run when ``prst_n`` and ``arst_n``
overlap and ``prst_n`` is released after ``arst_n``.

A sweep visits the 256 entries in turn. It reads an entry in a cycle in which
the SRAMs are idle, checks it in the next cycle and, when it is stale, clears
it in a later idle cycle. A fill to the entry under check cancels the clear,
because the new entry holds the current epoch. A slot sweep therefore takes at
least 512 cycles, and the full sweep, which clears every entry, at least 768.
Under the workload a lookup comes about once in 98 cycles and delays a sweep
by a few cycles only.

Parked misses that were parked before an aclk reset are marked as dropped at
the reset. Each is then served in turn without a derivation on the miss
path, and sends its drop message once the reset has ended. The mark does not
depend on the slot's state when the miss is served, so a commit made soon
after the full sweep cannot give such a miss the new master key.

7 Clock structure
=================

The clock targets and their split between the levels are given in the
following table. Each is to be measured at the slow corner by the project's
scripts once the clock trees are built.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Item
     - Target
     - Structure and split
   * - cclk and pclk insertion
     - 600 ps
     - The clock pins stand at the foot of the west edge, level with the
       band, and reach the cclk and pclk muxes at the band's west end
       through routes of the same repeaters. A spine from the muxes to the
       middle of the lane row, then a balanced binary tree along the band
       under the lanes to the eight lanes, each clock on its own line of
       the band, up to 400 ps to the lane clock pins. Up to 200 ps inside a
       lane, whose tree is built of LVT buffers.
   * - aclk insertion
     - 700 ps
     - Divider and aclk mux in the hub near the west pins, the divider
       clocked from the pclk port's net, and a short tree in the hub. aclk
       arrives at its registers within 100 ps of the pclk arrival in the
       hub.
   * - Skew within a lane
     - 80 ps
     - Lane clock tree
   * - Skew across the hierarchy, pclk and cclk
     - 100 ps
     - At most 20 ps between the clock pins of the eight lanes, plus 80 ps
       inside a lane. The hub's pclk tree is delayed to the arrival at the
       lanes.

The spine is built from SLVT buffers (``BUFx12f``) with a repeater at most
every 80 um and a rule of double width and spacing on its nets, which the
router draws at the default width and spacing on this kit (Tools, section
6), and the hub's and lanes' trees from LVT buffers, because with RVT trees
and LVT spine buffers the arrival at the lanes' registers came out above
the 600 ps target in trial trees of the top. The hub's trees use ``BUFx8``
and ``BUFx12`` alone, since in run T11 a ``BUFx4`` leaf below a clock gate
took 51 ps at the hub's latest register (record
2026-12-26-psptx-hub-leaves). A stage of the spine drives only its wire and
the next buffer's input, so the smaller ``BUFx12f`` is faster there than
``BUFx16f``, by 20.6 ps at the clock pin of ``u_lane7`` at SS on the
extracted spine of run T9 (record 2026-12-26-psptx-spine-cell). Every
branch of the spine's binary tree has the same buffers and wire length, so
that the eight lane clock pins see one arrival. The tree builder makes the hub's trees while the lanes' and SRAMs'
clock pins are off the clock nets; the hub's pclk and aclk trees are then
delayed at their roots until their registers' mean arrival meets the
lanes', which is the arrival at the lane clock pins plus the lane's own mean
insertion from its timing view's run of that corner (or the spine is
delayed, if the hub is the later). The spine's delay is largely wire, which
slows less from the fast to the slow corner than cells do: on the routed
top of run T5, a hub delayed by a chain of RVT buffers to meet the lanes at
SS came out 45 ps ahead of them at SS and 86 ps at FF in flat timing. The
hub's delay is therefore made of pairs of ``BUFx16f`` elements, one beside
the tree's root and one 100 um east of it, or west where east would leave
the hub, so that each drives a wire of that length, with RVT buffers beside the root to trim the rest; the pclk
trees aim at the mean of the slow and fast corners' gaps, and the arrivals
for the balance come from a global route of the whole top. The aclk tree is
balanced at the slow corner alone, because a session with both corners
loaded gives a generated clock the wrong latency at the fast corner. ``aclk_out``
leaves the aclk tree through a buffer of the leaf's cell, driven from the
net ahead of the leaf nearest its pin, so that the forwarded clock keeps in
phase with the aclk registers at every corner. The clock muxes take their
clocks from the ports' nets, ahead of the tree that the builder grows on
the pclk port's net toward the divider. In shift mode sclk enters the aclk
mux without the divider's path, so the mux's sclk input is delayed by RVT
buffers, added and measured in the shift mode until they make up the
divider's path in functional mode, and the aclk tree keeps its place
against the pclk tree in both modes. The SRAM clock pins
then join the register tree, each through a buffer of the nearest leaf's
cell driven from the net ahead of that leaf, so that the SRAM inputs are
not held against a late macro clock and the leaf's registers keep their
edges. In shift mode sclk reaches the flops through trees
whose insertion differs by the divider path and the hierarchy, and lockup
latches (section 10) cover those hops.

In shift mode sclk reaches each lane's two clock pins through the two
spines, so a lane's paths between its pclk tree and its cclk tree see the
spread between the pins, early against late, which the lane alone, with one
clock on both pins, does not. The top's budget for the spread is 75 ps at
SS and 50 ps at FF either way. The lane's layout repairs hold in shift mode
with each pin's sclk taken as a clock of its own and that budget, plus the
clocks' own 10 ps, as the uncertainty between them. Flat timing across the
hierarchy (section 11) judges the result, and the project's clock-tree
check measures the spread at the pins themselves, less the path that both
pins share up to the muxes' sclk net.

The spread has two parts. The first is the difference of the two pins'
mean arrivals. The second comes from the derates of 5% early and late on
the path that the pins do not share, about a tenth of that path's delay.
On the layout of run T14, whose clock muxes stood at the west edge beside
pins level with the band, the spread was 59.4 ps at SS. The pclk pins'
mean lag behind the cclk pins over the eight lanes was 14.3 ps of it, and
about 45 ps came from the derates on about 360 ps of unshared path. On the layout of run T16, whose muxes stood
beside pins about 90 um south of the band, the two spines climbed to the
band on unmatched paths and the spread was 102.3 ps. The structure is
therefore laid out as follows.

* The cclk, pclk and sclk pins take the lowest 2 um of the west pins'
  stretch, level with the band's rows, and each reaches the band's west
  end through a route of SLVT repeaters (``BUFx12f``) at the same steps of
  at most 80 um, on the rule of the spine's nets.
* The cclk and pclk muxes stand at the band's west end, in the channel west
  of lane 0, and are held there once placed. Their sclk inputs share the
  end of the sclk route, so the path that the two spines share in shift
  mode runs up to the band, and their unshared path is the muxes and the
  spines alone, about 200 um shorter than on run T14.
* The aclk mux's sclk input is tapped from the sclk port's net, and its
  delay buffers, which stand beside the aclk mux, make it lag the pclk
  mux's sclk input as the divider's path makes aclk lag pclk in functional
  mode.
* The hub's delay elements stand in the middle of the hub's rows below the
  SRAM row, and both spines' lines lie clear of the M6 strap pair that
  crosses the band's rows.
* After the hub's trees are balanced, the cclk spine gets RVT buffers at
  its trunk's input until the mean arrivals at the lanes' two pins, over
  the shift mode at SS and FF, differ by less than half a buffer. The pclk
  mux drives the hub's tree as well, so the pclk spine is expected to be
  the later, as on run T14. cclk and pclk are asynchronous in functional
  mode and the hub has no cclk registers, so this changes only cclk's
  insertion. A pclk spine that comes out the earlier is not delayed,
  because that would undo the hub's balance, and the spread check then
  shows the gap.

The arrivals for the trim come from a global route of the whole top, as
for the hub's balance. On run T14 the global route's estimate after the
tree put the pclk pins 19.8 ps after the cclk pins at SS and 14.3 ps at FF,
and the extracted wires 14.3 and 11.7 ps. The placement's estimate of the
same database put them about 50 ps before, so it serves neither the trim
nor a judgment of the tree.

Runs T18 to T20 placed the muxes beside the clock pins instead, with the
spines' trunks along the band's line through the hub's southern rows. The
aclk tree, which is balanced at SS alone, then came 20.6 ps ahead of the
hub's pclk tree at FF in run T20, and the hold repair padded the paths
from the aclk registers to pclk registers until their setup failed by
101.5 ps after the tree and 134.6 ps at global route. With the muxes at
the band's west end (run T20b) the aclk tree came within 2.9 ps of the
hub's at FF, and setup read -1.8 ps at global route
(record 2026-12-27-psptx-band).

The port budgets (PSPTX Integration Notes, port timing budgets) count from
the mean clock arrival at the block's registers. Read by itself, with the
lanes as timing views, the top's SDC finds that mean over the hub's
registers alone; timed flat, the lanes' registers count too, and their
arrival differs from the hub's (on the extracted wires of run T13 the
strip's mean came 15.6 ps later than the hub's at SS and 24.8 ps later at
FF in functional mode, and 0.6 and 18.3 ps later in shift mode, midway
between early and late; in run T11 it came 15.8 ps earlier at SS in shift
mode). From the clock tree on, the top's layout
finds that lead in each mode and corner from the arrival at the lane clock
pins and the lanes' own mean insertion and register count, once more on
the extracted wires before the last repair, and repairs every port against
the stricter of the two references: a later outside clock tightens the
setup of inputs and the hold of outputs, an earlier one the hold of inputs
and the setup of outputs. The hold of outputs takes a further 30 ps, since
an output's launching register shares more of its clock path with a
reference in the hub than with one in a lane, and timed flat it gets less
credit for that common path (up to 7.7 ps short at FF in shift mode in run
T8, which took the lead alone); at 20 ps, in run T13, the outputs took 547
hold cells for that credit, and at 10 ps, in run T14, 175. Once the hold
repair timed early edges by the plain tables, flat timing read the egress
outputs short at FF in shift mode by up to 7.3 ps at 10 ps (run T20b) and
1.1 ps at 20 ps (run T21). Sign-off reads the SDC without the lead.

8 Floorplan
===========

8.1 SRAM row and hub
--------------------

The hub at the west end of the strip holds nine ``fakeram_256x128`` SRAMs
upright in one row at the north edge, all in R0 with their pins facing west,
the key SRAM first and the eight egress buffers in lane order. The
``fakeram7_256x34`` tag SRAM stands at the south edge under the key SRAM,
14 um from the west edge. A ``fakeram_256x128`` is 16.72 x 84 um and a
``fakeram7_256x34`` is 8.93 x 42 um. Each macro has a halo of 2 um, and
neighbors share a gap of 2.016 um. The least hub width is derived in the
following table.

=============================================  ===========
Item                                           Width (um)
=============================================  ===========
9 x 16.72 (macros)                             150.48
8 gaps of 2.016 between neighbors              16.13
Row                                            166.61
Escape room at the west end                    6.05
Escape room at the east end                    7.06
Least hub width                                179.71
=============================================  ===========

Each SRAM is moved on the 48 nm pin grid, away from its edge, until the
first row rail outside its halo, south and north, lies at least 0.12 um
from the halo's edge. Closer, the grid generator ends the M5 straps short
of that rail, which is then fed from one end only (record
2026-12-27-psptx-rail-feed).

The SRAM pins leave the left edge on M4 and escape on M5 over the SRAMs,
which block only M1 to M4. The hub's logic is placed in the rows south of
the row, between the ingress pins, which reach it over the SRAMs, and the
egress pins on the south edge. The west pins keep to the stretch of the
west edge below the row (2.0 to 47.9 um), so that their wires stay out of
the escape room west of the row, which the SRAM pins fill (record
2026-12-27-psptx-outline, run T15).

8.2 Outline
-----------

The lanes stand in one row east of the hub, lane 0 next to it, with channels of
4.032 um between the hub and lane 0 and between neighboring lanes, and a margin
of 8.064 um east of lane 7. The lanes reach the north edge, and a band along
the south edge of the lane row carries the clock muxes, the spines, resets,
test controls and scan wires to pins on each lane's south edge. Lane edges
lie on a grid of 1.728 um in x and 1.08 um in y, and the lane origins, on
the band, on a grid of 2.16 um in y, the least common multiple of four rows
and the 48 nm M4 pitch, so that lane tracks and top tracks line up.

The band is sized to what it carries, as derived in the following table.
Cells and wires are counted on the bands of runs T14 and T16, which ran
along the north edge of the lane row with the same contents.

====================================  ==========================================
Item                                  Value
====================================  ==========================================
Cells in the band                     272 (T14) and 621 (T16), with 122.2 and
                                      278.3 um of cell width over 626.7 um
Rows that those cells fill            0.19 and 0.44 at full density
Nets along the band at its west end   2 spines at double width and spacing,
                                      4 resets and test controls, 32 lane scan
                                      ports, about 40 in all
Band of 4.32 um (2 x 2.16 um)         16 rows, of which 8 lie outside the
                                      lanes' 2 um halo: 5,014 um of row for
                                      278 um of cells (6%)
Horizontal tracks in 4.32 um          90 on M4 and 67 on M6, less one M6
                                      strap pair, for about 40 nets
====================================  ==========================================

A band of 2.16 um would leave no row outside the halo. A band of 3.24 um
holds four rows outside it, but puts the lanes' M4 pins half a pitch off
the top's M4 tracks (3.24 um is 67.5 pitches): run T19 stopped in detailed
routing with no access point for 9,575 lane pins. The band is therefore
4.32 um. The outline is then computed from the synthesized cell areas. The
lane keeps the width of 74.304 um on which the feedthrough budget was
measured, the hub takes the least width of its SRAM arrangement, and the
lane is the tallest on the 1.08 um grid at which the strip stays within its
die goal. The figures are given in the following table (make outline on the
synthesized netlists of commit 3c9e1a4).

==================================  ==========================  ===========
Item                                Value                       Start
==================================  ==========================  ===========
Outline (5.99:1)                    814.464 x 136.080 um
Hub                                 179.712 x 136.080 um
Lane                                74.304 x 131.760 um         52.9%
Lane cell area after synthesis      5,061 um2
Channels                            8 x 4.032 um
Band                                4.32 um under the lane row
Top cell area after synthesis       5,044 um2                   43.5%
==================================  ==========================  ===========

Top utilization is the top's cell area over the top free area, which is the
outline less the lanes, their channels, the east margin and the union of
the SRAM halos. That free area includes the band under the lane row
(2,742.1 um2), which soft blockages keep from the hub's logic, so the
hub's logic starts at 57.0% of the hub's own free area of 8,846.9 um2
(run T16 started at 56.6% and routed). The die areas of this outline are
given against their goals in the following table.

==========  ======================  ============  ============  ==============================
Level       Die                     Area (um2)    Goal (um2)    Utilization at the start
==========  ======================  ============  ============  ==============================
psptx_lane  74.304 x 131.760 um     9,790.3       9,951         52.9%, against 52%
psptx       814.464 x 136.080 um    110,832.3     111,500       43.5%, against 52%
==========  ======================  ============  ============  ==============================

The top starts below its 52% because the hub cannot be narrower than its
SRAM row, and at 52% the hub's logic found no room after the clock tree
(trial A52, record 2026-12-27-psptx-outline-trials). Seven arrangements of
the SRAMs were laid out before this one (records
2026-12-27-psptx-outline-trials and 2026-12-27-psptx-outline). The
outline of release 1.0 (run T14, 834.432 x 139.050 um, 116,027.8 um2) had
the row in the middle of the hub and the band along the north edge.

8.3 Pins
--------

The pins are placed by interface as shown in the following table. The top's
pins on the north and south edges are kept to the hub, 2 um in from each of its
ends.

==========================  ======  ======  =====  ==========================================
Pins                        Edge    Count   Layer  Placement
==========================  ======  ======  =====  ==========================================
Ingress and credit returns  north   282     M5     over 175.71 um of the hub
Egress                      south   148     M5     over 175.71 um of the hub
Clocks                      west    3       M4     2.0 to 4.0 um
Resets, test, AXI, scan     west    140     M4     4.0 to 47.9 um, below the SRAM row
Lane west edge              west    657     M4     0.144 um pitch
Lane east edge              east    617     M4     on the slots of the matching west pins
Lane control and scan       south   13      M5     0.96 um pitch, in the middle of the edge
==========================  ======  ======  =====  ==========================================

The top-level signals cross the lane row as buffered feedthroughs, because the
lanes own M1 to M6 and M7 is vertical. The beat bus and the descriptor bus
enter each lane at its west edge and leave at its east edge, and each lane
captures what carries its ``lane_id``. The links and credits return westward
as a rotated bundle. Each slot holds a west pin and its east pin at one height,
so the east pins of one lane face the west pins of the next on the same tracks,
and inside the lane each return position steps one slot as it moves from east
position p to west position p + 1. All eight links reach the hub in lane order.
The ``lane_id`` straps come from tie cells in the top.

8.4 Lane port budgets
---------------------

The beat bus, the descriptor bus and ``link_stop`` leave the hub's pclk
registers and pass every lane as feedthroughs, so lane 7 captures them after
seven lanes. The return bundle runs the other way, and lane 7's link word
crosses lanes 6 to 0 before the hub captures it. Both paths close in one pclk
cycle. The budgets of the lane ports are derived from the figures in the
following table.

======================================================  ========
Item                                                    Budget
======================================================  ========
pclk period                                             1,250 ps
Setup uncertainty                                       30 ps
Hub register to the west pin of lane 0                  150 ps
West pin of lane 0 to the hub register, with setup      150 ps
One lane and its channel (feedthrough)                  90 ps
======================================================  ========

The lane constraints that follow from them are given in the following table.
Every minimum delay is 0.

=============================================  ======  ========  ======================  ====================
Ports                                          Delay   Value     Derivation              Left in the lane
=============================================  ======  ========  ======================  ====================
``west_beat_*``, ``west_desc_*``,              input   780 ps    150 + 7 x 90            440 ps to capture
``west_link_stop``, ``lane_id``
``west_ret_*``                                 output  780 ps    7 x 90 + 150            440 ps from launch
``east_beat_*``, ``east_desc_*``,              output  350 ps    1,250 - 30 - 780 - 90   90 ps feedthrough
``east_link_stop``
``east_ret_*``                                 input   350 ps    1,250 - 30 - 780 - 90   90 ps feedthrough
=============================================  ======  ========  ======================  ====================

Every lane input is driven by a ``BUFx4`` of the RVT library, which stands for
the feedthrough buffer of the neighbor lane or the hub, and every output carries
2 fF with a transition of at most 100 ps. These hold only if a lane's pins are
buffered where they stand, so every lane port meets one buffer at its pin,
just inside the lane's edge, before the incremental placement, and the buffer
keeps its place: a ``BUFx6f`` of the SLVT library at an input, and a
``BUFx4f`` at an output. A feedthrough's input buffer drives the wire across
the lane to its output buffer; the buffers that synthesis and the first
placement put between the two ports are taken out. In the routed layout of record 2026-12-25-psptx-route, whose
lane inputs drove the wire across the lane directly, a lane input pin carried
11 fF, its east output was driven by a ``BUFx2``, and a lane with its channel
took about 142 ps at SS in the top against the 90 ps budget.

A feedthrough keeps its hold check against the port budgets at the lane
level, and hold repair pads the wire ahead of the feedthrough's output
buffer where it needs more delay. The input buffers keep their cell; the
output buffers of the feedthroughs are left free for that reason. The delay of ``crst_n`` and
``prst_n`` to the clear pins of the lane's reset synchronizers is bounded to
1,000 ps.

The feedthrough budget is 90 ps because a buffered 74 um feedthrough takes 86
to 92 ps at SS. At 80 ps every placed beat and descriptor feedthrough missed by
about 9 ps (record 2026-12-25-psptx_lane-place). That run ends with a worst pclk
slack of -1.7 ps, on a beat-bus feedthrough, and +156.0 ps on cclk. Through
the lanes' views, record 2026-12-25-psptx-place closes the descriptor bus from
the hub to lane 7 with +43.8 ps, the beat bus with +182.1 ps and lane 7's link
word to the hub with +335.6 ps (SS, ideal clocks).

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
hub. Every point of a row rail lies within one M5 strap pitch (5.4 um) of a
via to the straps at both levels, which the floorplan check holds. The top's
drop is computed with each of its 20 M9 straps of each supply held at the
supply along its length.

10 Test
=======

All flops are scan flops except two kinds. The first two stages of each reset
synchronizer need an asynchronous clear, which no scan flop has. The aclk
divider is clocked from the ``pclk`` port ahead of the test clock muxes, so it
gets no sclk edge in shift mode. The clock gates are ICG wrappers whose test
enable is ``scan_en``. The chains are listed in the following table.

=================  ============  ================================
Chains             Level         Ports
=================  ============  ================================
0, 1               top           ``scan_in[1:0]``, ``scan_out[1:0]``
2 + 2L, 3 + 2L     lane L        ``scan_in[3+2L:2+2L]``, ``scan_out[3+2L:2+2L]``
=================  ============  ================================

The 18 port pairs are on the west edge, and the lane chains run along the
band to each lane's south edge. A chain stays within one level. Where it
changes clock tree (cclk to pclk, pclk to aclk) it passes a lockup latch, and
no chain ends on the first stage of a synchronizer. The chains are stitched by
the project's script after global placement, in location order, so
``scan_out`` is tied low in the RTL. Once the clock trees are built, each run
of a chain between its lockup latches is put in the order of a depth-first
walk of its tree, the nearest branch first, so that neighbors in a chain
hang on one leaf where they can: at the fast corner a shift path between two
leaves that share only the tree's root meets the derated difference of the
two branches, and on the first routed lane 6,237 of 6,474 such links needed
a hold buffer, against 30 of 2,238 links within one leaf. The chains keep
their flops, lengths, lockup latches and ports.

11 Sign-off levels and targets
==============================

Both levels are signed off separately, ``psptx_lane`` as a hardened
partition and ``psptx`` with the lane abstract. The corners are the ASAP7
library corners SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
0 C), with 5% OCV. The targets are given in
the following table. The budgets of the top's ports are given in the PSPTX
Integration Notes, and those of the lane in section 8.4.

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

The project's hold-buffer check reports the hold buffers of each level, with
count and area by cause, and fails on a buffer without one (Phuket-PSPTX
project checks, section 4.1).

The targets that runs R6 and T14 measured are given in the following
table; the full table with its sources is in Phuket-PSPTX,
section 1.

=====================================  ===============  ===============  ======================================
Target                                 ``psptx_lane``   ``psptx``        Run
=====================================  ===============  ===============  ======================================
Cells after synthesis                  31,241           31,963 own       the sign-off command's synthesis in
                                                                         the levels' runs (R6 and T14)
Setup and hold, every mode and corner  +18.9 / +11.0    +88.6 / +9.8     the levels' whole sign-off runs (R6
                                       ps               ps               and T14)
Hold-buffer area, share of cell area   5.67%            5.98%            project check, FF
SLVT cells                             7.01%            11.44%           project check
Static IR drop, larger supply          0.28%            0.78%            sign-off runs
Skew                                   16.4 ps cclk,    58.5 ps SS,      project checks (across the hierarchy
                                       8.1 ps pclk      49.6 ps FF       for the top)
Insertion, SS                          221.7 ps cclk    575.3 ps pclk,   flat timing check
                                       in the lane      541.9 ps cclk,
                                                        577.0 ps aclk
Flat timing, both modes, every corner                   met, worst hold  flat timing check
                                                        +9.9 ps (FF)
Lane clock-pin spread, shift mode                       59.4 ps SS,      project check, clock tree
(75 ps SS, 50 ps FF)                                    42.9 ps FF
Frame time of the workload packet      945 cclk cycles                   lane testbench, run ``workload``
``bench_port_gbps``                                     102.93           top testbench, run ``workload``
=====================================  ===============  ===============  ======================================

The sign-off command counts the cells of its own synthesis: 31,963 at the
top against the 31,207 of section 1, which the flow's synthesis gave at the
top's first placement. The two counts were not reconciled.

12 Protocol model
=================

The key cache, the descriptor bus, the credits and the dispatch order are
checked by two Murphi models, run by ``make model`` outside CI with rumur in
exhaustive search. The message model follows every packet as messages between
the ingress, the key cache, the derivation, the lanes and the egress, with
each rule one atomic step. The pipeline model steps the lookup pipeline one
pclk cycle at a time with its tag and key tables, its miss queue, the fill and
the sweeps. Master keys are not values in the models. Each key is named
relative to its slot's active key (current, previous, older or cleared), so
the number of commits is unbounded.

The model sizes are given in the following table. The message model runs in
two configurations, because one configuration with two lanes of two credits
did not finish within the 300 s limit.

==========================  ========  ===============  ===============  ========
Item                        Design    Messages, two    Messages, one    Pipeline
                                      lanes            lane
==========================  ========  ===============  ===============  ========
Lanes                       8         2                1                none
Start credits per lane      2         1                2                4 total
Egress slots per lane       2         1                1                none
SPIs                        any       2                3                2
Cache indexes               256       1                2                1
Master-key slots            2         1                2                1
Epoch width                 9 bits    1 bit            1 bit            1 bit
Miss queue                  16        2                2                4
Fields queue                16        2                2                4
Derivation time (pclk)      about 22  one step         one step         5
Packet starts back to back  16        any              any              4
==========================  ========  ===============  ===============  ========

A 1-bit epoch is the smallest width that wraps, and every epoch test compares
with the current epoch, so a wider epoch only delays the reuse. The pipeline
model keeps the design's ratio between a run of back-to-back packet starts and
the derivation time (4 starts against 5 cycles, as 16 against about 22), so
that at most one fill falls into a run.

The models check that every entry that can hit holds the key of the current
master key, that each derivation uses the master key current at its packet's
lookup and no key comes from a cleared or older master key, that no IV repeats
under a live master key, that no queue or register overflows, that frame ends,
drop records and the drain follow the dispatch order, that the message model
cannot deadlock, and that a hit or lookup drop reaches the lane port within 5
cycles, with misses parked and after commits and aclk resets. The real models
gave the results in the following table (one run each, 2 threads).

=====================  ==========  ===========  ======  ============
Run                    States      Rules fired  Time    State size
=====================  ==========  ===========  ======  ============
Messages, two lanes    4,635,554   41,362,148   104 s   211 bits
Messages, one lane     7,595,016   72,271,196   141 s   170 bits
Pipeline               26,741      168,777      0.2 s   124 bits
=====================  ==========  ===========  ======  ============

The 21 fault variants, which each break one rule or one size, were all caught
in less than a second. The rules of sections 3.2, 5 and 6.8 were decided while
the models were written, and where a variant breaks one of them the models
report an error. They are the following:

* A parked miss is derived with the master key of its own epoch, and the
  previous master key of each slot is kept for it.
* A fill is tagged with the epoch carried by its request.
* A commit waits for the sweep of its slot, for a full sweep, and for every
  parked miss and running derivation of the previous epoch.
* An aclk reset marks every parked miss as dropped and aborts the running
  derivation. A lane reset only suppresses the key message of the running
  derivation, and clears the miss queue and the fields queue.
* A pclk reset restarts the sweeps of both slots, and a commit waits for them.
* A retired dispatch entry leaves the queue at once, and a frame end or drop
  record belongs to the oldest open entry of its lane.
* A miss leaves the miss queue when its derivation starts.
* The descriptor bus serves the compare-stage key first, then the fill key,
  then one fields message, and a lookup drop meets the 5-cycle limit of a hit.
* A lookup displaced by a fill waits one cycle, and the next packet start
  waits in one skid register.

The models leave out beats, beat credits, packet lengths and byte contents,
the AES and CMAC values, the AXI4-Lite port, reset lengths, the reset
handshake and ``ing_ready`` timing, ``eg_tready`` and the AXI4-Stream beats,
``link_stop``, ``DROP_COUNT`` and the value of the IV counter. The message
model takes a slot sweep as one step, so it never sees a half-swept table. The
pipeline model has no lanes, sequence numbers, lane resets or pclk resets, and
places no drop message of a served miss on the bus. The reset lengths, the
reset handshake and the lookup pipeline across lane and pclk resets are left
to the testbenches.

The model of the pclk reset restarts a running full sweep. The design instead
lets the stale-epoch sweeps of both slots take its place (section 6.8), and
this variant has not been run in the models.
