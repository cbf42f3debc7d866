.. ===========================================================================
.. interface.rst
.. Ports, protocols and registers of the PSPTX block
.. ===========================================================================

=============================
PSPTX Interface Specification
=============================

The PSPTX block encrypts the transmit packets of one 100 GbE port with PSP
(AES-128-GCM). Packets arrive from the transmit scheduler on a credit-based
128-bit stream, each one addressed to one of eight crypto lanes. A lane inserts
the PSP header and the optional virtualization cookie, encrypts the payload and
appends the tag. The frames leave towards the MAC on an AXI4-Stream master in
the order in which their packets arrived. Master keys and the IV counter are
set through an AXI4-Lite slave.

This document specifies what is seen at the ports of the block (``psptx``) and
of its lane partition (``psptx_lane``). Clock periods, reset lengths and the
internal structure are given in the PSPTX Specification.

Data buses (``ing_data``, ``eg_tdata`` and the lane buses) carry byte 0 of a
beat in bits [7:0], and byte 0 is the first byte on the wire. Other
multi-byte values (SPI, IV, cookie, keys) are big-endian, so byte 0 is the
most significant byte. A cycle is a pclk cycle unless another clock is named.

1 Ports
=======

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are placed on the west edge. They are listed in
the following table.

==================  =====  =====  ==========================================================
Port                Dir    Width  Description
==================  =====  =====  ==========================================================
``cclk``            in     1      Lane core clock
``pclk``            in     1      Packet clock of the top and the lane edges
``sclk``            in     1      Scan shift clock
``crst_n``          in     1      Lane core reset, active low
``prst_n``          in     1      pclk domain reset, active low
``arst_n``          in     1      aclk domain (register) reset, active low
``test_mode``       in     1      1 in shift mode, where sclk replaces the clocks and each
                                  reset synchronizer output follows its port
``scan_en``         in     1      Scan shift enable, also the test enable of the clock gates
``scan_in[17:0]``   in     18     Scan chain inputs
``scan_out[17:0]``  out    18     Scan chain outputs, driven low until the chains are stitched
``aclk_out``        out    1      aclk forwarded to the AXI4-Lite master (section 9)
==================  =====  =====  ==========================================================

Chains 0 and 1 belong to the top. Lane L owns chains 2 + 2L and 3 + 2L. Each
reset port is synchronized inside the block for both its assertion and its
release, so the reset ports have no timing relation to any clock.

1.2 Ingress stream
------------------

The ingress ports are placed on the north edge and are synchronous to pclk.
The packet fields are sampled with the first beat of a packet (``ing_sop``).

=======================  =====  =====  ===========================================================
Port                     Dir    Width  Description
=======================  =====  =====  ===========================================================
``ing_valid``            in     1      Beat valid
``ing_lane``             in     3      Destination lane
``ing_sop``              in     1      First beat of a packet
``ing_eop``              in     1      Last beat of a packet
``ing_bytes``            in     5      Valid bytes in the beat, 1 to 16
``ing_data``             in     128    Beat data, byte i in [8i+7:8i]
``ing_spi``              in     32     SPI, whose bit 31 selects master-key slot 0 or 1
``ing_crypt_off``        in     6      Crypt offset in 4-byte units, counted after the PSP header
                                       and cookie
``ing_ins_off``          in     8      Insertion offset, the bytes of the packet ahead of the PSP
                                       header (0 to 255)
``ing_next_hdr``         in     8      Next Header field of the PSP header
``ing_vc_valid``         in     1      The packet carries a virtualization cookie
``ing_vc``               in     64     Cookie, first byte on the wire in [63:56]
``ing_credit``           out    8      A one-cycle pulse on bit L returns one beat credit of lane L
``ing_start_credit``     out    8      A one-cycle pulse on bit L returns one start credit of lane L
``ing_ready``            out    8      Bit L is high while the path of lane L is out of reset and
                                       accepting
=======================  =====  =====  ===========================================================

1.3 Egress stream
-----------------

The egress ports form an AXI4-Stream master on the south edge, synchronous to
pclk.

================  =====  =====  ===================================================
Port              Dir    Width  Description
================  =====  =====  ===================================================
``eg_tvalid``     out    1      Beat valid
``eg_tready``     in     1      The MAC takes the beat
``eg_tdata``      out    128    Frame data, byte i in [8i+7:8i]
``eg_tkeep``      out    16     Byte i valid, contiguous from bit 0
``eg_tlast``      out    1      Last beat of a frame
``eg_tuser``      out    1      On the last beat, 1 marks a frame that the MAC must discard
================  =====  =====  ===================================================

1.4 AXI4-Lite slave
-------------------

The register port is an AXI4-Lite slave on the west edge, synchronous to aclk.
It has no protection signals.

===================  =====  =====  =====================================
Port                 Dir    Width  Description
===================  =====  =====  =====================================
``axil_awvalid``     in     1      Write address valid
``axil_awready``     out    1      Write address ready
``axil_awaddr``      in     8      Write byte address
``axil_wvalid``      in     1      Write data valid
``axil_wready``      out    1      Write data ready
``axil_wdata``       in     32     Write data
``axil_wstrb``       in     4      Write byte strobes
``axil_bvalid``      out    1      Write response valid
``axil_bready``      in     1      Write response ready
``axil_bresp``       out    2      Write response (OKAY 2'b00, SLVERR 2'b10)
``axil_arvalid``     in     1      Read address valid
``axil_arready``     out    1      Read address ready
``axil_araddr``      in     8      Read byte address
``axil_rvalid``      out    1      Read data valid
``axil_rready``      in     1      Read data ready
``axil_rdata``       out    32     Read data
``axil_rresp``       out    2      Read response (OKAY 2'b00, SLVERR 2'b10)
===================  =====  =====  =====================================

2 Ingress stream
================

2.1 Beats and packets
---------------------

The block takes a beat in each cycle in which ``ing_valid`` is high and
``ing_ready`` is high for the lane named by ``ing_lane``. The valid bytes of a
beat are bytes 0 to ``ing_bytes`` - 1 of ``ing_data``. Every beat of a packet
except its last carries 16 bytes, and a one-beat packet has ``ing_sop`` and
``ing_eop`` both set. The packet length N is the sum of ``ing_bytes`` over the
packet. A well-formed packet has 1 to 2008 bytes, and the scheduler ensures
that ``ing_ins_off`` + 4 x ``ing_crypt_off`` <= N for it. Section 5 gives the
outcome of other packets.

The beats of one packet are sent to one lane in order. Beats for different
lanes may interleave in any order, but the packets of one lane do not
interleave, so the sop beat of a packet follows the eop beat of the previous
packet of that lane.

2.2 Credits
-----------

The scheduler keeps two credit counts for each lane. A beat for lane L spends
one beat credit of L, and a sop beat also spends one start credit of L. The two
kinds of credit are described in the following table.

============  =============  =======================  ==========================================
Credit        Initial count  Returned on              Returned when
============  =============  =======================  ==========================================
Beat          16             ``ing_credit[L]``        an entry of the lane's ingress FIFO is freed
Start         2              ``ing_start_credit[L]``  the frame end or the drop record of a packet
                                                      of lane L has been written into the lane's
                                                      egress buffer
============  =============  =======================  ==========================================

Both counts are zero while ``ing_ready[L]`` is low. After ``ing_ready[L]``
rises the block returns the initial counts as pulses, at most one pulse per bit
in a cycle. The initial beat credits therefore take at least 16 cycles. The scheduler
counts only the pulses seen while ``ing_ready[L]`` is high. The block never
returns more credits than the counts above allow. A scheduler that follows
these rules therefore holds at most 16 beat credits and 2 start credits for a lane.
Credits for beats taken before ``ing_ready[L]`` fell are never returned after
it rises.

The start credit of a dropped packet is returned when its drop record has
been written, and that of a malformed packet when its frame end has been
written. A packet lost to a reset returns nothing, because the counts restart
from zero.

2.3 ing_ready and the scheduler after a reset
---------------------------------------------

``ing_ready[L]`` is low while any reset affects the path of lane L: ``crst_n``,
``prst_n``, the reset handshake of the lane's crossing FIFOs and the cleanup
in the top after a lane reset (section 12). After ``crst_n`` or ``prst_n``
falls it goes low at the edge given in section 10. The block takes no beat for
lane L in a cycle in which ``ing_ready[L]`` is low, including the cycle in
which it falls.

When ``ing_ready[L]`` falls, the scheduler must do the following:

1. Set both credit counts of lane L to zero.
2. Abandon the packet in progress on lane L, if there is one, and send no
   further beat of it. The packet gives no frame, and is counted as dropped
   only if its drop was sent before the reset (section 5).
3. After ``ing_ready[L]`` rises, wait for new credits and resume lane L with a
   sop beat.

After a reset a lane discards any beat without ``ing_sop`` that reaches it
before its first sop beat, and returns the beat credit of each such beat. These
beats can only be the tail of a packet that was taken just before
``ing_ready[L]`` fell.

2.4 Protocol errors
-------------------

A beat sent while ``ing_ready[L]`` is low is ignored. The outcome is undefined
for a beat sent without a credit, a beat other than the last of a packet with
fewer than 16 bytes, and a sop beat for a lane whose previous packet has not
ended.

3 Frame format
==============

3.1 PSP header and cookie
-------------------------

A lane builds the 16-byte PSP header from the packet fields and the IV that the
packet was given at its start (section 6). The header bytes are listed in the
following table.

=======  ==============================================================
Byte     Value
=======  ==============================================================
0        ``next_hdr``
1        Hdr Ext Len, 2 with a cookie and 1 without
2        {2'b00, ``crypt_off[5:0]``}
3        {S = 0, D = 0, Version = 4'd0, V = ``vc_valid``, 1'b1}, so 8'h03
         with a cookie and 8'h01 without
4 to 7   SPI, big-endian (byte 4 is ``spi[31:24]``)
8 to 15  IV, big-endian (byte 8 is ``IV[63:56]``)
=======  ==============================================================

When ``vc_valid`` is set, the 8-byte cookie follows the header with
``vc[63:56]`` first.

3.2 Frame layout and encryption
-------------------------------

For an input packet P of N bytes with insertion offset I and crypt offset C
(C4 = 4 x C bytes), the frame is made of the segments in the following table,
in this order.

==================  ==============  =============  =========  =====================
Segment             Bytes           Authenticated  Encrypted  Content
==================  ==============  =============  =========  =====================
Prefix              I               no             no         P[0 : I]
PSP header (HDR)    16              yes            no         section 3.1
Cookie (VC)         8 or 0          yes            no         ``vc``
Clear offset        C4              yes            no         P[I : I + C4]
Ciphertext (CT)     N - I - C4      yes            yes        E(P[I + C4 : N])
Tag (T)             16              no             no         GCM tag
==================  ==============  =============  =========  =====================

The frame has N + 32 + 8 x ``vc_valid`` bytes, at most 2048. The encryption is
standard AES-128-GCM under the derived key K of the packet (section 7):

* The nonce is the 12 bytes SPI || IV, and J0 = nonce || 0x00000001.
* The additional data is A = HDR || VC || P[I : I + C4].
* The ciphertext uses the counter blocks inc32(J0), inc32(inc32(J0)) and so on.
* T = E(K, J0) xor GHASH_H(A, CT) with the hash key H = E(K, 0^128) and the
  usual length block len(A) x 8 || len(CT) x 8.

3.3 Example
-----------

The workload packet has N = 1500, I = 42, C = 0 and a cookie. With SPI
0x1234_5678, IV 0x0000_0000_0000_0007 and ``next_hdr`` 0x11, the PSP header is
``11 02 00 03 12 34 56 78 00 00 00 00 00 00 00 07`` and the nonce is
``12 34 56 78 00 00 00 00 00 00 00 07``. The byte positions are given in the
following table, where b.i stands for byte i of egress beat b.

===============  ============  ============  =============
Segment          Input bytes   Frame bytes   Egress beats
===============  ============  ============  =============
Prefix           0 to 41       0 to 41       0.0 to 2.9
PSP header                     42 to 57      2.10 to 3.9
Cookie                         58 to 65      3.10 to 4.1
Ciphertext       42 to 1499    66 to 1523    4.2 to 95.3
Tag                            1524 to 1539  95.4 to 96.3
===============  ============  ============  =============

The packet arrives in 94 beats, the last with 12 bytes. The frame has 1540
bytes in 97 beats, and its last beat has ``eg_tkeep`` = 16'h000F. A is 24 bytes
and CT is 1458 bytes. GHASH runs over 2 AAD blocks, 92 ciphertext blocks and
the length block 0x0000_0000_0000_00C0_0000_0000_0000_2D90. The ciphertext uses
the counter values 2 to 93 in the last word of the counter block.

4 Egress stream
===============

Frame byte 16b + i is byte i of beat b. ``eg_tkeep`` has bits 0 to k - 1 set on
a beat with k valid bytes, and only the last beat of a frame can be partial.
``eg_tlast`` marks the last beat. ``eg_tuser`` is 1 on the last beat of a
malformed packet's frame and 0 on all other beats.

Once ``eg_tvalid`` is high, it stays high with all other outputs stable until
``eg_tready`` is high (the AXI4-Stream rule). The only exception is
``prst_n``, after which ``eg_tvalid`` is low from the fourth pclk edge, even in
mid-frame (section 10).

Frames leave in dispatch order, which is the order in which the sop beats of
their packets were taken at the ingress port, over all lanes. A dropped packet
and a packet lost to a reset give no frame and are removed from the dispatch
order at once, wherever they stand in it, so later frames do not wait for them
and drops cannot fill the dispatch order behind a frame that waits for
``eg_tready``. The beats of a frame leave in consecutive cycles while
``eg_tready`` is high. A frame starts only after its lane's ``link_stop`` has
been high for six cycles, and the top raises it when the frame is complete and
next in dispatch order. With ``eg_tready`` high, the first beat of a complete
frame that is next in dispatch order leaves no later than the latest of three
cycles: the cycle after the last beat of the previous frame, 8 cycles after the
first beat of the previous frame, and 9 cycles after the start credit of its
packet (``ing_start_credit``). Unless the third of these cycles is the latest, a
frame of 8 beats or more is thus followed without an idle cycle, and a frame of
k beats (k < 8) by at most 8 - k idle cycles. The drain also waits while
dropped entries leave the dispatch order, one per cycle, and during the cleanup
after a lane reset.

The workload run of the top testbench sends packets as in section 3.3 on all
eight lanes and holds ``eg_tready`` high. It reports ``port_gbps``, the egress
load computed as (frame bytes + 20) x 8 bits per nanosecond over its measuring
window, which must be at least 100. The run measured 102.93, which is the
limit that the egress port sets for this frame, 1,560 x 8 bits in 97 cycles.

5 Drops and malformed packets
=============================

A packet is dropped in any of the cases in the following table.

=========================================================  =================
Case                                                       Decided
=========================================================  =================
Its master-key slot (SPI[31]) is not committed             at its lookup
The IV counter is exhausted (section 6)                    at its lookup
Its key was being derived when the aclk domain was reset   at the reset
Its miss was parked when the aclk domain was reset         at the reset
=========================================================  =================

A dropped packet gives no frame. It is removed from the dispatch order, its
beats are consumed, its beat credits and its start credit are returned, and
``DROP_COUNT`` is incremented (saturating at 0xFFFF) when its drop is sent to
the lane. A packet dropped at its lookup while the aclk domain is held in reset
is not counted. The packets of the aborted derivation and of the parked misses
are sent their drops after the reset has ended, and are counted. Packets lost
to a reset (section 10) are not drops and are not counted.

A packet is malformed when N > 2008 or N < I + C4. Its frame is emitted with
``eg_tuser`` = 1 on the last beat. The frame has at most 2048 bytes, it keeps
the ``eg_tkeep`` and ``eg_tlast`` rules, and its content is unspecified. Bytes
beyond 2008 are consumed and discarded. A malformed packet takes an IV like any
other. A packet that is both dropped and malformed is dropped.

6 IV counter
============

The IV counter is a live 64-bit counter in the pclk domain. Each sop beat
taken at the ingress port gives its packet the current value as IV and advances
the counter by one, except a sop beat taken at edge 2 or 3 after ``crst_n``
falls (section 10), which uses no IV. The value 0xFFFF_FFFF_FFFF_FFFF is never
used. While the counter holds it, ``STATUS.IV_EXHAUSTED`` is set, all packet
starts are dropped and the counter does not move, until a new value is loaded.

Software loads the counter by writing ``IV_LO`` and ``IV_HI`` (staging) and
then ``IV_LOAD`` with bit 0 set. The load is accepted only while neither
master-key slot is committed. Otherwise it is ignored and answered with SLVERR.
The load takes effect in one pclk cycle no later than its write response. A
packet start in that cycle uses the loaded value, and the counter then holds
the loaded value plus one. Software must not load a value that has already
been used with the same master key.

The counter is reset to 0 only when ``prst_n`` and ``arst_n`` are asserted at
the same time, or when one is asserted within three pclk periods (3.75 ns)
after the other is released (PSPTX Specification, section 3.2). A reset of one
domain alone, further from the other, leaves it unchanged, so that no
(key, IV) pair repeats across such a reset. Software reads the counter
through ``IV_LO`` and then ``IV_HI`` (section 8.1).

7 Key derivation and key cache
==============================

7.1 Derived key
---------------

Each SPI has its own key K = AES-CMAC(MK, M), where MK is the committed master
key of the slot selected by SPI[31]. M is the single 16-byte block in the
following table.

=========  ======================  =================================
Bytes      Value                   Meaning
=========  ======================  =================================
0 to 3     00 00 00 01             counter
4 to 7     50 76 30 00             label "Pv0" and separator
8 to 11    SPI, big-endian         context
12 to 15   00 00 00 80             length of K in bits
=========  ======================  =================================

Because M is one complete block, K = AES(MK, M xor K1), where K1 is the first
CMAC subkey derived from L = AES(MK, 0^128). Byte 0 of an AES key is bit
[127:120] of the 128-bit value. For slot s, ``MKs_0`` holds MK[127:96] and
``MKs_3`` holds MK[31:0], so key byte 0 is ``MKs_0[31:24]``. Derived keys on
the descriptor bus follow the same order.

7.2 Lookup, hit and miss
------------------------

The key cache is direct-mapped on SPI[7:0]. Each of its 256 entries holds a
valid bit, an epoch of 9 bits, SPI[31:8] and the 128-bit key. A packet is
looked up once, at its start. The lookup hits when the entry is valid, its
SPI[31:8] equals that of the packet, its epoch equals the current epoch of slot
SPI[31], that slot is committed, and no full sweep is running.

On a hit, the key message of the packet reaches the ``west_desc`` inputs of its
lane (section 11) within 5 cycles. If the sop beat is taken in cycle 0, the key
message is on the bus in cycle 5 or earlier. A hit never waits for a miss.

A packet dropped at its lookup (section 5) gets its drop message within the
same 5 cycles.

A miss is parked in a miss queue of 16 entries with its SPI, lane, sequence
number and the current epoch of its slot. The derivation unit serves the queue
in order, and a miss leaves the queue when its derivation starts. A derivation
belongs to the epoch stored with its miss and uses that epoch's master key, the
active key if the epoch is current and the previous key otherwise. Its key is
delivered to its packet. Its fill writes the tag and the key of the entry in
one cycle, tagged with the epoch carried by the request, and writes nothing
when that epoch is no longer current or a full sweep is running.

7.3 Commit and sweeps
---------------------

A write to ``COMMIT`` with bit s set commits slot s. When the commit takes
effect, in one pclk cycle, the staged master key of the slot is copied into its
active master key, the slot's epoch advances by one (modulo 512), the slot is
marked committed, and a sweep of the slot starts. The sweep uses the cycles in
which the cache SRAMs are idle to invalidate every entry of the slot whose
epoch is not current.

A commit of slot s waits until any sweep of slot s has ended, including the
full sweep after an aclk reset and the sweeps after a pclk reset. It also waits
until no parked miss or running derivation of slot s belongs to the previous
epoch. The wait is bounded, because every miss parked after a commit carries
the new epoch, and only the misses parked before it have to be served. Its
write response is sent only after it has taken effect. When both bits are set,
the commit waits until both slots are free, and both take effect in the same
cycle.

Because a commit waits for the sweep of its slot, an epoch value is never
reused while an entry still holds it. The bits [3:2] of ``STATUS`` show, for
each slot, that a commit would wait, because its sweep is running or a miss of
its previous epoch remains.

7.4 Master key of a packet
--------------------------

A packet uses the master key that was active for its slot at its lookup. For a
parked miss this holds even when its slot is committed again before the miss
is served, because the top keeps the previous master key of each slot, and the
next commit of the slot waits until no miss of the previous epoch remains.
Seen at the ports, a packet whose sop beat is taken more than 4 cycles before
the ``COMMIT`` write completes its handshake (the later of the AW and W
transfers) uses the old master key. A packet whose sop beat is taken after
``axil_bvalid`` rises for that write uses the new one. A packet in between may
use either.

8 Registers
===========

8.1 Register map
----------------

The registers are 32 bits wide at word-aligned byte addresses. They are listed
in the following table, with their values after an aclk domain reset.

=========  ==============  ======  ===========  ==================================================
Address    Name            Access  Reset        Contents
=========  ==============  ======  ===========  ==================================================
0x00       ``MK0_0``       W       0            Staged master key of slot 0, MK[127:96]
0x04       ``MK0_1``       W       0            Staged master key of slot 0, MK[95:64]
0x08       ``MK0_2``       W       0            Staged master key of slot 0, MK[63:32]
0x0C       ``MK0_3``       W       0            Staged master key of slot 0, MK[31:0]
0x10       ``MK1_0``       W       0            Staged master key of slot 1, MK[127:96]
0x14       ``MK1_1``       W       0            Staged master key of slot 1, MK[95:64]
0x18       ``MK1_2``       W       0            Staged master key of slot 1, MK[63:32]
0x1C       ``MK1_3``       W       0            Staged master key of slot 1, MK[31:0]
0x20       ``COMMIT``      W                    Bit 0 commits slot 0, bit 1 commits slot 1
0x24       ``EPOCH``       R       0x0000_0000  [8:0] epoch of slot 0, [24:16] epoch of slot 1
0x28       ``IV_LO``       RW      live         A write sets staging bits [31:0]. A read returns
                                                bits [31:0] of the live counter at one edge
                                                between the address and the data of the read,
                                                and captures bits [63:32] of the same value
0x2C       ``IV_HI``       RW      0            A write sets staging bits [63:32]. A read returns
                                                the captured bits [63:32]
0x30       ``IV_LOAD``     W                    Bit 0 loads the staged value into the counter
0x34       ``STATUS``      R       0x0000_0010  [0] slot 0 committed, [1] slot 1 committed,
                                                [2] slot 0 busy, [3] slot 1 busy (section 7.3),
                                                [4] full sweep running, [5] IV_EXHAUSTED
0x38       ``DROP_COUNT``  R       0            [15:0] dropped packets, saturating
=========  ==============  ======  ===========  ==================================================

Write-only registers and unused bits read as 0. The IV staging and the
captured bits are cleared by the aclk domain reset, and the live counter is
not (section 6). After an aclk domain reset ``STATUS`` has bit 4 set until the
full sweep ends and bits 0 and 1 clear, with bit 5 showing the live counter.
Bits 2 and 3 can be set as well, because an epoch that the reset returns to 0
restarts the sweep of its slot, and a miss parked before the reset keeps its
slot busy until it is served.

8.2 Access rules
----------------

The slave accepts the write address and the write data in either order and
handles one outstanding write and one outstanding read. The responses follow
the rules in the following table.

=========================================================================  =======================================
Access                                                                     Outcome
=========================================================================  =======================================
Read or write of an unmapped address (0x3C to 0xFC), whatever its strobes  SLVERR, read data 0
Write with ``axil_wstrb`` other than 4'hF                                  ignored, OKAY
Write to a read-only register                                              ignored, OKAY
``IV_LOAD`` with bit 0 set and all four strobes while a slot is committed  ignored, SLVERR
``COMMIT`` or ``IV_LOAD``                                                  response held until the write has taken
                                                                           effect (sections 6 and 7.3)
Any other access                                                           OKAY
=========================================================================  =======================================

Address bits [1:0] are ignored. A write to ``COMMIT`` or ``IV_LOAD`` with the
effective bits clear does nothing and is answered with OKAY. A ``COMMIT``
write made while the pclk domain is in reset is held, and answered after that
domain has left reset and the commit has taken effect. Only a ``COMMIT`` is
held over a pclk reset. ``prst_n`` alone keeps the IV counter, so an
``IV_LOAD`` takes effect and is answered as at any other time.

9 aclk_out
==========

aclk is pclk divided by 2 in the top, 2.5 ns in functional mode, and sclk in
shift mode. ``aclk_out`` is aclk taken after its clock mux, from a leaf of the
aclk tree, so that the AXI4-Lite master is clocked in phase with the registers
behind the port. The
AXI4-Lite master must clock its interface from ``aclk_out``, and the
AXI4-Lite ports are timed against it. aclk runs through every reset. At the
start of a joint reset of ``prst_n`` and ``arst_n`` one low phase of aclk can
last two pclk periods, which makes that cycle 3.75 ns. No phase of aclk is
ever shorter than one pclk period (1.25 ns).

10 Resets at the ports
======================

The effect of each reset on what is seen at the ports is given in the
following table. The internal effects and the minimum lengths are given in
PSPTX Specification, section 3.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Ingress and egress
     - Registers and keys
   * - ``crst_n`` alone
     - ``ing_ready`` is low for all lanes. Packets inside the lanes are
       lost. Complete frames in the egress buffers still leave in order.
     - Registers, key cache, master keys and the IV counter are kept.
   * - ``prst_n`` alone
     - ``ing_ready`` is low for all lanes. All packets in flight are lost.
       ``eg_tvalid`` is low from the fourth pclk edge, even in
       mid-frame.
     - Master keys, epochs, the IV counter and the key cache contents are
       kept. Stale-epoch sweeps of both slots follow the reset, and a full
       sweep that was running is replaced by them. The AXI4-Lite port keeps
       working (section 8.2).
   * - ``arst_n`` alone
     - Packets continue to flow. Packets are dropped as in section 5 until
       their slot is committed again.
     - Staged, active and previous master keys, committed flags, epochs,
       ``DROP_COUNT`` and the IV staging are cleared. From the fourth aclk
       edge the AXI4-Lite port accepts nothing and drives its ready and
       valid outputs low. A full
       sweep follows. Every parked miss is dropped and the running
       derivation is aborted (section 5). The IV counter is kept.
   * - All three
     - As above.
     - As above, and the IV counter returns to 0. If ``prst_n`` is
       released after ``arst_n``, no full sweep runs and the stale-epoch
       sweeps of both slots take its place.

Each port keeps working for the first edges of its clock after its reset
port falls, while the assertion passes the synchronizer and two plain flops
(PSPTX Specification, section 3.1). The edges are given in the following
table, where edge 1 is the first rising edge of the port's clock after the
reset port falls. From the edge in the last column until the reset is
released, the port accepts and offers no transfer.

==========================  ==============  ==========  ==================  ==============
Port                        Clock           Reset       Transfers at edges  Idle from edge
==========================  ==============  ==========  ==================  ==============
Ingress (``ing_*``)         pclk            ``prst_n``  1 to 3              4
Ingress (``ing_*``)         pclk            ``crst_n``  1 to 3              4
Egress (``eg_*``)           pclk            ``prst_n``  1 to 3              4
AXI4-Lite (``axil_*``)      ``aclk_out``    ``arst_n``  1 to 3              4
==========================  ==============  ==========  ==================  ==============

Every ready, valid and credit output of these ports comes from a flop that
the reset clears at edge 3. The egress port completes whole beats at edges
1 to 3. The ingress port still returns ``ing_ready``, ``ing_credit`` and
``ing_start_credit`` at edges 1 to 3, but the beats that it takes at edges 1
and 2 are lost with the packets in flight, and it takes no beat at edge 3.
After ``crst_n`` falls, the ingress port takes beats at edges 1 to 3, and
they are lost with the packets in the lanes. A sop beat taken at edge 1 uses
an IV, and one taken at edge 2 or 3 uses none.
The lanes' link ports (section 11.3) are inside the block and are not
counted here. Each lane resets its own side through its synchronizers and
handshake, and the top's link registers are cleared with the rest of its
pclk logic at edge 3.

A transfer on the AXI4-Lite port that is in progress when ``arst_n`` is
asserted is lost, and the master must be reset with it. After each reset, the
ingress may send a sop beat as soon as ``ing_ready[L]`` is high and a credit
has arrived, and the AXI4-Lite master may present a transfer in the first aclk
cycle after ``arst_n`` is released (it is accepted once the slave's ready
rises).

11 Lane partition
=================

11.1 Ports
----------

The lane partition ``psptx_lane`` has the ports in the following table. Each
bus port is synchronous to pclk. Ports named ``west_*`` are on the west edge
and ``east_*`` on the east edge.

=======================================  ===  =====  =============================================
Port                                     Dir  Width  Description
=======================================  ===  =====  =============================================
``cclk``, ``pclk``                       in   1      Clocks, both sclk in shift mode
``crst_n``, ``prst_n``                   in   1      Resets from the top ports
``test_mode``, ``scan_en``               in   1      Test controls
``scan_in``                              in   2      Lane scan chain inputs
``scan_out``                             out  2      Lane scan chain outputs, low until stitched
``lane_id``                              in   3      Lane number from tie cells in the top
``west_beat_valid``                      in   1      Beat bus, beat valid
``west_beat_lane``                       in   3      Beat bus, destination lane
``west_beat_sop``, ``west_beat_eop``     in   1      Beat bus, first and last beat
``west_beat_bytes``                      in   5      Beat bus, valid bytes
``west_beat_data``                       in   128    Beat bus, data
``east_beat_*``                          out         Feedthrough of ``west_beat_*``
``west_desc_valid``                      in   1      Descriptor bus, message valid
``west_desc_lane``                       in   3      Descriptor bus, destination lane
``west_desc_key``                        in   1      1 for a key message, 0 for a fields message
``west_desc_seq``                        in   1      Sequence number of the packet in its lane
``west_desc_drop``                       in   1      Key message of a dropped packet
``west_desc_data``                       in   183    Message data (section 11.2)
``east_desc_*``                          out         Feedthrough of ``west_desc_*``
``west_link_stop``                       in   8      Bit L asks lane L to pause its link
``east_link_stop``                       out  8      Feedthrough of ``west_link_stop``
``east_ret_valid``, ``east_ret_last``    in   7      Return bundle from the east, positions 0 to 6
``east_ret_drop``, ``east_ret_user``     in   7      Return bundle from the east
``east_ret_credit``, ``east_ret_ready``  in   7      Return bundle from the east
``east_ret_bytes``                       in   14     Position p in [2p+1 : 2p]
``east_ret_data``                        in   224    Position p in [32p+31 : 32p]
``west_ret_valid``, ``west_ret_last``    out  8      Return bundle to the west, positions 0 to 7
``west_ret_drop``, ``west_ret_user``     out  8      Return bundle to the west
``west_ret_credit``, ``west_ret_ready``  out  8      Return bundle to the west
``west_ret_bytes``                       out  16     Position p in [2p+1 : 2p]
``west_ret_data``                        out  256    Position p in [32p+31 : 32p]
=======================================  ===  =====  =============================================

The feedthroughs are combinational (buffered only), and positions 1 to 7 of
the return bundle are passed on combinationally as well. A lane captures the
beats and descriptor messages whose ``lane`` field equals ``lane_id``, and
uses bit ``lane_id`` of ``west_link_stop``. Position 0 of the west return bundle is the
lane's own link, and position p + 1 is east position p. All eight links
therefore reach the top in the order of their lanes. The east return inputs of lane 7 are
tied low by the top.

11.2 Descriptor messages
------------------------

The top sends at most one message per cycle on the descriptor bus, from a pclk
register. A fields message (``desc_key`` = 0) is sent for each packet start,
and one key message (``desc_key`` = 1) is sent for the same packet. The
fields message has the layout in the following table.

=========  ===============  =====
Bits       Field            Width
=========  ===============  =====
[182:151]  ``spi``          32
[150:87]   ``iv``           64
[86:23]    ``vc``           64
[22:15]    ``next_hdr``     8
[14:7]     ``ins_off``      8
[6:1]      ``crypt_off``    6
[0]        ``vc_valid``     1
=========  ===============  =====

A key message carries K in ``desc_data[127:0]``. With ``desc_drop`` = 1 the
packet is dropped and the data is ignored. ``desc_seq`` takes the values 0, 1,
0 and so on for the packets of one lane, starting from 0 after each reset of
the lane, and the fields and key messages of one packet carry the same value.
Key messages have priority on the bus, and a key can arrive before its fields.
The lane stores fields and keys by sequence number and starts a packet only
when both are present.

11.3 Return bundle
------------------

Each lane drives its link in position 0 of the return bundle from a pclk
register. The link carries one 32-bit word per cycle with the signals in the
following table.

============  ==================================================================
Signal        Meaning
============  ==================================================================
``valid``     A word is present, 4 frame bytes with byte 0 in [7:0]
``last``      Last word of a frame, or of a drop record
``bytes``     With ``last``, the number of valid bytes in the word minus one
``user``      With ``last``, the malformed flag of the frame
``drop``      With ``valid`` and ``last``, a drop record without data
``credit``    One-cycle pulse returning one beat credit
``ready``     The lane's pclk side is out of reset and accepting (a level)
============  ==================================================================

Counted from the first cycle in which its ``link_stop`` bit is high, a lane
sends link words in that cycle and the next three at most, and the top absorbs
the words in flight. ``valid`` is never high in a
cycle in which ``ready`` is low, so no word of a frame cut by a lane reset
reaches the top after the top has seen the reset.

11.4 Lane rate
--------------

A lane produces one output frame block per 10 cclk cycles or better, plus at
most 20 cclk cycles per packet. For the workload packet of section 3.3, a lane
must take at most 980 cclk cycles per frame in steady state. The lane
testbench (``psptx_lane_tb``) checks this figure, and its workload run measured
945 cclk cycles.

12 Ordering and conflicts
=========================

The outcome of each case in which two requests can meet on one address or
resource is given in the following table. Where the table says that the order
is free, the frames at the egress port are the same either way.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Lookup and fill on the cache SRAMs
     - The fill takes the port first and the lookup follows one cycle later.
       A lookup in that cycle therefore sees the filled entry. A packet start
       in that cycle waits in a skid register, and a fill takes the port only
       while the skid register is empty. A lookup of the same index made
       before the fill misses, and its derivation later writes the entry
       again with the same key.
   * - Lookup and sweep on the cache SRAMs
     - The lookup goes first. The sweep uses only cycles without a lookup or
       a fill. An entry that the sweep has still to reach has a stale epoch
       and misses, so the order is free.
   * - Fill and sweep on one index
     - A fill to the index that the sweep is checking cancels the sweep's
       write, so the new entry, which holds the current epoch, is kept.
   * - Lookup during the full sweep
     - Misses. No slot is committed while the full sweep runs, and the
       packet is dropped.
   * - Drain and link write on one egress buffer
     - The drain reads first. The link write waits in the top's receiver,
       which raises ``link_stop`` of the lane. No link word is lost. The two
       do not address the same slot, because a slot is written only after its
       drain has ended.
   * - Commit and a running derivation of the slot
     - The derivation completes with the master key of its epoch and its
       key is delivered. Its fill writes no entry, because its epoch is no
       longer current. The next commit of the slot waits until it and every
       parked miss of that epoch have been served.
   * - Commit and a running sweep of the slot
     - The commit waits until the sweep ends, and its write response is held
       (section 7.3).
   * - Commit and packet starts of the slot
     - Section 7.4.
   * - AXI4-Lite read and write of one register in the same cycle
     - The write is applied first. No register returns what is written to
       it, so the read data does not depend on the order.
   * - Read of ``STATUS``, ``EPOCH`` or ``IV_LO`` while a ``COMMIT`` or
       ``IV_LOAD`` response is held
     - Returns the state before or after the write (the order is free).
       After the response, the new state.
   * - IV load and a packet start in the same cycle
     - The packet uses the loaded value, and the counter then holds the
       loaded value plus one.
   * - Key message and fields message in the same cycle
     - The key message is sent first. Among key messages, those of the
       lookup pipeline (hits and drops at lookup) go before those of the miss
       path (fills and drops of parked misses). A lookup that misses also
       holds the bus in its compare cycle. The lane pairs the messages by
       sequence number.
   * - Second miss on an index with a parked miss
     - It is parked behind the first and served after it. Both keys are
       delivered, and the later fill owns the entry.
   * - ``crst_n`` and the descriptor bus, miss queue and derivation
     - The top removes the parked misses, the queued fields messages and
       the key messages in its lookup pipeline, suppresses the key message
       of the running derivation and restarts the sequence numbers of all
       lanes at 0. The fill of that derivation is still written when its
       epoch is current. ``ing_ready`` rises only after this and after the
       lanes are ready.
   * - ``crst_n`` and the egress buffers
     - Partial frames are discarded and their dispatch entries removed.
       Complete frames drain in order.
   * - Frame end or drop record and the dispatch order
     - The link carries no packet number. A frame end or drop record belongs
       to the oldest open dispatch entry of its lane.
   * - ``prst_n`` and a cache SRAM write
     - A fill writes tag and key in one cycle, so an entry is written whole
       or not at all. The rest of the pclk state is cleared.
   * - ``prst_n`` and a held ``COMMIT``
     - The commit takes effect after the pclk domain leaves reset and the
       sweeps that follow, and then its response is sent. An ``IV_LOAD``
       is not held (section 8.2).
   * - ``arst_n`` and a running derivation or parked misses
     - The running derivation is aborted, its fill is discarded and its packet
       is dropped. Every parked miss is marked as dropped at the reset and is
       served without a derivation, so a commit made after the full sweep
       cannot give it the new master key.
   * - ``arst_n`` and an AXI4-Lite transfer, ``COMMIT`` or ``IV_LOAD``
     - The transfer is lost and gives no response.
   * - Any reset and packet starts
     - A packet start while ``ing_ready`` is low is not taken and uses no IV.
       The sop beats taken after ``crst_n`` falls are given in section 10.
       A reset of one domain alone leaves the IV counter unchanged.
