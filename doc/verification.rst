.. ===========================================================================
.. verification.rst
.. Test plan of the PSPTX top-level testbench
.. ===========================================================================

========================
PSPTX Verification Plan
========================

1 Testbench
===========

The top-level testbench ``psptx_tb`` drives the ports of ``psptx`` as the
transmit scheduler, the MAC and the control fabric would, and checks every
frame against the reference model package ``psptx_ref_pkg``. It was written
from the PSPTX Interface Specification, without reference to the RTL. It
reaches nothing inside the design, overrides no parameter, uses no DPI and
writes no file.

The bench is made of the parts in the following table.

=======================  =====================================================================
Part                     Function
=======================  =====================================================================
Scheduler model          Keeps a beat-credit and a start-credit count per lane, cleared while
                         ``ing_ready[L]`` is low, and sends a beat only with a credit in hand.
                         Beats of different lanes interleave beat by beat, packet by packet
                         or at random, with a set share of idle cycles.
Reference state          Master key and commit flag of each slot, the IV counter and the
                         count of dropped packets, updated at the same events as the design.
Egress monitor           Checks the AXI4-Stream rules and each beat against the frame expected
                         at its place, assembles frames and matches each one against the
                         packets in dispatch order.
Reset monitors           Count the rising edges of pclk after ``prst_n`` falls and of
                         ``aclk_out`` after ``arst_n`` falls, and check that each port is
                         idle from the fourth edge until the release.
``aclk_out`` monitor     Times every phase of ``aclk_out`` in every run.
AXI4-Lite master         ``psptx_tb_axil_master``, clocked from ``aclk_out``. It drives
                         address and data in either order, delays ``bready`` and ``rready``,
                         and checks the response rules of the slave. It abandons its
                         transfer when the run resets it with the port.
Watchdog                 Ends a run after 40 us of simulated time as a failure.
=======================  =====================================================================

Inputs change on the falling edge of their clock. Outputs are sampled 0.125 ns
before the rising pclk edge and 1.0 ns after the falling ``aclk_out`` edge
(0.25 ns before the rising edge, or 1.5 ns in the long low phase of a joint
reset), so a handshake is decided on the values that the design samples. cclk
starts at a seed-dependent phase against pclk. Idle inputs, bytes beyond
``ing_bytes`` and sideband fields on beats other than the first carry random
values. sclk runs at 10 ns in every run while ``test_mode`` and ``scan_en``
stay low, because the specification does not hold it still in functional mode.

1.1 Expected frames
-------------------

The outcome of a packet is fixed when its first beat is driven. The packet
takes the IV of the reference counter, which then advances unless it holds
0xFFFF_FFFF_FFFF_FFFF. The packet is expected to be dropped when its slot is
not committed or the counter is exhausted. Otherwise its key is derived from
the master key committed for ``spi[31]``, and its frame is built by the
reference model, or marked malformed (length above 2008 bytes or below
``ins_off + 4 * crypt_off``). Expected packets enter a queue in the order of
their first beats, which is the dispatch order.

A frame at the egress must equal the first expected frame of the queue. A
malformed packet is matched by position, by ``eg_tuser`` on its last beat and
a length of at most 2048 bytes. Packets that were in flight when a reset was
asserted may be missing, but a frame that does appear must be exact and in its
place. Every (key, IV) pair of an emitted frame must be new for the whole run.
A frame that matches nothing is reported with the packet that it belongs to,
if any, and a wrong ciphertext is reported with the master key that
reproduces it.

1.2 Checks in every run
-----------------------

The checks in the following table are made in every cycle of every run.
Edge 1 is the first rising edge of the port's clock after its reset port
falls, and the release is the fourth edge after the port rises, where the
registered reset rises (PSPTX Specification, section 3.1). A beat taken at
edges 1 to 3 of ``prst_n`` is checked against the packets that were in flight
when it fell, and a frame that ends there must be whole and its (key, IV)
pair new. A reset that falls within 3.75 ns after the other rises starts a
joint reset as well (PSPTX Specification, section 3.2). ``aclk_out`` is timed
from 10 ns after the power-up reset, because the divider has no defined state
before its first clear.

===================================================  ==========================================
Check                                                Interface Specification
===================================================  ==========================================
No beat is sent without a beat credit, no packet     section 2.2
start without a start credit
At most 16 beat credits and 2 start credits held     section 2.2
per lane; exactly 16 and 2 at rest
``eg_tvalid`` held with stable beat until            section 4
``eg_tready``
Every beat is the next beat of a frame that may      sections 4, 10
stand at its place in the dispatch order (data,
``eg_tkeep``, ``eg_tlast`` and ``eg_tuser``)
``eg_tkeep`` all ones except on the last beat,       section 4
contiguous from bit 0 on it
``eg_tuser`` low except on the last beat             section 4
Frames equal to the reference and in dispatch order  sections 3 and 4
No unknown value on ``ing_ready``, credits or        section 1
``eg_tvalid`` out of reset
AXI4-Lite responses only for requests, held until    section 8.2
ready, never before the address and data
``ing_ready``, ``ing_credit``,                       section 10
``ing_start_credit`` and ``eg_tvalid`` low from
the fourth pclk edge after ``prst_n`` falls until
the release
AXI4-Lite ready and valid outputs low from the       section 10
fourth ``aclk_out`` edge after ``arst_n`` falls
until the release, and never unknown
``aclk_out`` high phases of 1.25 ns, low phases of   section 9
1.25 ns except one of 2.5 ns within 10 ns of the
start of a joint reset, no pause, and no unknown
value after the first joint reset
===================================================  ==========================================

1.3 Resets
----------

Each reset is asserted at a chosen time after a falling pclk edge and held for
a chosen length. No packet starts from three cycles before the assertion until
the affected lanes have dropped ``ing_ready`` and raised it again, so the
reference IV counter stays exact across the reset. Beats of packets already
started continue until ``ing_ready`` falls. After a reset the model follows the
specification in the following way:

- ``crst_n``: packets in flight may be missing, the partly sent packet of each
  lane is abandoned, and every lane must show ``ing_ready`` low at least once.
- ``prst_n``: packets in flight must not appear except as whole beats at the
  first three pclk edges, a frame being sent is cut at the fourth edge, and
  the ingress and egress outputs must be low from that edge.
- ``arst_n``: packets in flight may be missing, both slots become
  uncommitted, and packets that start afterwards are expected to be dropped
  until the next commit.
- ``prst_n`` and ``arst_n`` together: the IV counter must read 0 before the
  next packet start.

The power-up reset falls 0.1 ns after time 0, before the first clock edge.
Most runs poll ``STATUS`` after the power-up reset and after every ``arst_n``
until the full sweep has ended, and commit only then. A commit while the full
sweep runs is allowed (the commit waits for the sweep), and it is made by
``iv`` after the power-up reset and by ``resets`` and ``keys`` after
``arst_n`` alone.

2 Runs
======

The runs are selected by ``+test=NAME`` and ``+seed=N``. They are listed in the
following table with the rules that they cover.

================  =============================================================  =====================
Run               Checks and numbers                                             Interface
                                                                                 Specification
================  =============================================================  =====================
``frames``        Published vectors in the reference model (FIPS-197 C.1,        sections 3, 4, 7.1
                  RFC 4493 example 2, GCM test cases 2 and 4). Lengths 1, 2,
                  15 to 17, 31 to 33, 63 to 65, 100, 255 to 257, 1000, 1500,
                  2007 and 2008, each with and without cookie. Offsets
                  (``ins_off``, ``crypt_off``) of (0, 0), (1, 0), (0, 1),
                  (14, 0), (42, 0), (42, 3), (255, 0), (0, 63), (255, 63) and
                  (13, 7) at 600 bytes. Eight SPIs in both slots, with shared
                  indexes, so lookups hit, miss and evict. A new master key
                  for slot 1 alone, then 48 random packets.
``regs``          Every register after reset, write-only registers reading 0,    section 8
                  unmapped addresses 0x3C, 0x40, 0x44, 0x7C, 0x80, 0xC0 and
                  0xFC (SLVERR, data 0), writes to read-only registers, partial
                  ``wstrb`` on IV staging, ``IV_LOAD``, ``COMMIT`` and a
                  master-key word, address and data 3 and 4 cycles apart in
                  both orders, a write and a read of ``IV_LO`` and of
                  ``IV_HI`` in one cycle, ``COMMIT`` with ``STATUS`` in one
                  cycle, address bits [1:0] set, ``COMMIT`` and ``IV_LOAD``
                  with bit 0 clear, IV load 0x0000_0001_FFFF_FFFE with the
                  ``IV_LO`` capture across three dropped packets,
                  ``DROP_COUNT`` of 3, ``IV_LOAD`` refused while committed,
                  epochs after single and double commits, sweep bits.
                  Then the first ``COMMIT`` of slot 0 after a new power-up
                  and after each of eight ``arst_n``, with one-beat packets
                  of new SPIs started in every cycle from 8 before to 7
                  after the commit's handshake, or on four lanes in
                  consecutive cycles from a first start swept from 3 before
                  to 3 after it. A start more than 4 cycles before the
                  handshake must be dropped and one after the write
                  response must give a frame under the new key (sections
                  5 and 7.4), and ``DROP_COUNT`` must count every packet
                  without a frame.
``workload``      72 packets of 1,500 bytes with cookie (``ins_off`` 42,         section 4
                  ``crypt_off`` 0), 9 a lane on all eight lanes, after one
                  64-byte packet per SPI fills the key cache, so all are hits.
                  ``eg_tready`` high, no idle ingress cycles. Prints the port
                  load (section 3) and fails below 100 Gb/s.
``backpressure``  ``eg_tready`` high in 50% of cycles, three stalls of 300 to    section 4
                  700 cycles, then 15% and 80%; 40 packets of 1 to 1600 bytes.
``resets``        ``crst_n``, ``prst_n`` and ``arst_n`` of 30, 30 and 60 ns,     sections 2.4, 10
                  each alone with 40 packets in flight. Queued packets start
                  as soon as credits return after ``ing_ready`` rises. Three
                  and two beats (sop and non-sop) to lanes 2 and 5 while
                  their ``ing_ready`` is low, which must be ignored. A read
                  of ``EPOCH`` during ``prst_n``. ``crst_n`` at its minimum
                  length with the dispatch order empty, after which
                  ``ing_ready`` must rise on every lane and one packet a
                  lane must pass. A
                  write of ``IV_LO`` and a read of ``STATUS`` in the first
                  aclk cycle after ``arst_n`` (slots uncommitted, full sweep
                  running). ``DROP_COUNT`` at least the number of packets
                  started while uncommitted. The IV counter unchanged by a
                  reset of one domain.
``reset_min``     Power-up at the minimum lengths (16, 20 and 40 ns). Then       section 10
                  ``crst_n``, ``prst_n``, ``arst_n`` and all three together,
                  in a seed-dependent order, each at its minimum length and
                  at six points of a sweep, with two packets queued per lane
                  throughout. New master keys after each ``arst_n``.
                  Seeds 1 and 2 take different points.
``reset_phase``   ``prst_n``, ``arst_n`` and both at the minimum lengths, at      sections 4, 9, 10
                  every phase around an egress beat and around each channel
                  of an AXI4-Lite transfer (section 2.2). Whole beats and
                  handshakes before the fourth edge, idle ports from it,
                  ``aclk_out`` phases in each joint reset, the IV counter
                  after each joint reset, and traffic again after the last.
``keys``          Design review R1 and R2, the parked misses across a commit,    sections 5, 7
                  cases 2 and 6 of section 4 below. Epoch after three commits.
                  Eight pairs of SPIs with equal SPI[31:8] whose cache indexes
                  differ in one bit, bit 0 to bit 7, each pair cached and then
                  used alternately. 16 misses parked at ``arst_n`` and a
                  ``COMMIT`` written at once after it, which must be answered
                  no sooner than 256 cycles (320 ns) after the release. Every
                  parked packet leaves as a frame or is counted in
                  ``DROP_COUNT``, a packet started before the commit is
                  dropped, and an SPI cached before the reset then uses the
                  new master key.
``lanes``         Design review R3 and R9, cases 1, 3, 4 and 5 of section 4      sections 2, 4, 5, 6
                  below. 64 one-byte packets in back-to-back cycles. Then,
                  each from a new power-up, drops around a waiting frame
                  with slot 1 uncommitted. Frames of lanes 3, 2 and 0 wait
                  for ``eg_tready`` while 200 packets of slot 1 are dropped
                  on all lanes, with at least 8 on lane 0. With
                  ``eg_tready`` high, lane 0 starts 14 packets of both slots
                  while a long frame of lane 1 ahead of them is encrypted.
                  A complete frame of lane 0 waits over seven drops and a
                  long packet whose ticket repeats the frame's, and
                  ``crst_n`` takes that packet. Frames must leave in dispatch
                  order, and ``DROP_COUNT`` must read 200 and 12 in the first
                  two.
``malformed``     Lengths 2009 (with and without cookie), 2100 and 2300, and     section 5
                  packets shorter than their offsets (40 bytes at ``ins_off``
                  42, 100 bytes at 40 and 16, 1 byte at ``crypt_off`` 1,
                  200 bytes at ``ins_off`` 255), each between good packets of
                  the same lane.
``iv``            IV load and read-back, load of 2^64 - 3 with four packets      section 6
                  (two frames, two drops, ``IV_EXHAUSTED`` set,
                  ``DROP_COUNT`` 2), ``IV_LOAD`` refused while committed, the
                  counter kept by ``arst_n`` and by ``prst_n`` alone, a load
                  after ``arst_n``, 24 back-to-back starts across bit 32.
                  ``prst_n`` and ``arst_n`` one after the other over the
                  joint-reset window (section 2.3).
================  =============================================================  =====================

2.1 Reset sweep
---------------

The sweep has 18 points, 0.556 ns apart, over 10 ns from a falling pclk edge.
10 ns is 8 pclk and 10 cclk cycles, which covers every cycle of a beat's
transfer through the lane crossing FIFOs and every phase of cclk against pclk.
Seed N takes points N - 1, N + 1 and so on, so the two ``reset_min`` runs
cover all 18 points for each of the four reset kinds. The sign-off command
takes twelve runs at most, so the sweep is split over two runs to leave
room for ``reset_phase``.

2.2 Reset phase sweep
---------------------

The ``reset_phase`` run places each reset at points that do not coincide with
a clock edge, so that the simulator never orders an assertion against an edge
of the same time step. The points are given in the following table.

=================================  ===========  ======  =======================================
Reset and port                     Step (ns)    Points  Window
=================================  ===========  ======  =======================================
``prst_n``, egress, ``eg_tready``  0.156        16      2.5 ns from the edge after a beat that
high                                                    is at least the fourth of its frame
``prst_n``, egress, ``eg_tready``  0.156        16      as above
high in 50% of cycles
``prst_n`` and ``arst_n``, egress  0.313        8       as above, ``eg_tready`` high and
                                                        toggling in turn
``arst_n``, AXI4-Lite              0.313        75      7.5 ns before the transfer's first
                                                        cycle to 2.5 ns after its last
                                                        handshake
``prst_n`` and ``arst_n``,         0.625        37      as above
AXI4-Lite
=================================  ===========  ======  =======================================

Each egress point sends a 160-byte and a 96-byte packet with cookie (frames
of 13 and 9 beats). The fourth edge then finds a frame in mid-transfer or the
next frame's first beat, and at the late points a frame ends whole at the
third edge. An ``EPOCH`` read runs across each ``prst_n`` alone. After a
joint reset the next point waits about 1 us for the sweeps before its commit,
so the joint egress sweep takes every other point. The ``prst_n`` sweep
covers every point with both settings of ``eg_tready``, because the egress
logic is reset by ``prst_n`` alone.

The AXI4-Lite transfer is a write of ``IV_LO`` and a read of ``EPOCH``, with
the write address, the write data, the read address and the two responses
in cycles of their own (13.5 ns in all). The master keeps its valid and ready
outputs up through the reset and is reset with the port when ``arst_n``
rises. A response taken before the fourth edge must be OKAY, and the read
data must be the epoch before the reset or its cleared value. The first
access after the release reads ``EPOCH`` as 0. On the RTL with which the run
was added, 95 of the 112 AXI4-Lite points took a handshake after ``arst_n``
fell, and 8 frames of the ``prst_n`` sweep and none of the joint sweep ended
whole at the third edge. The run takes 30 us of simulated time.

2.3 Joint-reset window sweep
----------------------------

The ``iv`` run ends with 46 pairs of pulses, in which one of ``prst_n`` and
``arst_n`` is held for its minimum length and the other falls a set gap after
its release and is also held for its minimum length. The gap runs from
-0.625 ns to 6.25 ns in steps of 0.3125 ns (a quarter pclk period), with
``prst_n`` first and then with ``arst_n`` first. A negative gap makes the
pulses overlap. The first pair finds the counter where the run's traffic
left it. Before each later pair the counter is loaded with a random value
that is neither 0 nor exhausted, which is allowed because the preceding
``arst_n`` has left both slots uncommitted. The counter is read through
``IV_LO`` and ``IV_HI`` once the lanes are back, and the outcome is judged as
in the following table.

=========================  ================================================
Gap                        IV counter after the pair
=========================  ================================================
Below 0 (overlap)          0
0 to 3.75 ns               0 or the value before the pair
Above 3.75 ns              The value before the pair
=========================  ================================================

The first reset is released 0.1 ns after a falling pclk edge when ``prst_n``
leads and 0.7 ns after it when ``arst_n`` leads. No assertion then falls on a
pclk edge. The run prints the widest gap at which the counter was cleared
for each order. On the RTL with which the sweep was added these were
1.5625 ns with ``prst_n`` first and 2.1875 ns with ``arst_n`` first. The sweep
adds about 6 us of simulated time.

3 Port load
===========

The ``workload`` run prints the port load as ``FIGURE port_gbps``, and the
window as ``FIGURE workload_start_ns`` and ``FIGURE workload_end_ns``. The load
is

.. math::

   \frac{\sum_{k=17}^{64} (\mathrm{bytes}_k + 20) \cdot 8}{t_{64} - t_{16}}
   \quad \text{Gb/s}

where frame k is the k-th frame of the 72 and t_k is the time in ns of its
last beat. The first 16 frames (two a lane) are left out, because the lanes
start together and their frames are not yet spread over the egress. The last
8 are left out, because the lanes run out of packets at different times. The
same window gives the activity for power.

4 Design review cases
=====================

Each finding of the PSPTX Design Review and each added case is covered as in
the following table. The 5-cycle hit latency and the miss-queue bound are
checked by assertions in the RTL, since they are not visible at the ports.

======  ==============================================================================  ========
Case    Directed test                                                                   Run
======  ==============================================================================  ========
R1      SPI 0x8000_0105 filled under one master key, two commits of slot 1 with no      keys
        traffic, then the same SPI must use the newest key. Also cached SPIs after
        ``arst_n`` in mid-traffic and a new commit.
R2      One miss then seven hits on other lanes, 64-byte packets, starts four cycles    keys
        apart, and a hit behind the miss on its own lane.
R3      IVs of back-to-back starts are consecutive and unique.                          lanes,
                                                                                        iv
R4      The AXI4-Lite master is clocked from ``aclk_out``.                              all
R5      Every frame and tag against the reference model; published GCM vectors.         frames
R6      Each reset alone in mid-traffic and across the sweep; no stale frame.           resets,
                                                                                        reset_min
R7      The scheduler model clears its credits while ``ing_ready`` is low and checks    all
        the counts.
R8      Floorplan; not a bench case.                                                    none
R9      16 one-byte packets back to back, all misses, then 16 misses on one index.      lanes
1       ``prst_n`` alone in mid-traffic; every (key, IV) pair unique over the run,      lanes
        counter unchanged.
2       ``arst_n`` alone with nothing in flight; six packets are dropped, nothing is    keys
        emitted, ``DROP_COUNT`` reads 6, the next commit works.
3       16 misses parked (two a lane), ``crst_n``, then 16 new starts, all complete.    lanes
4       Starts to lanes 2, 3 and 4 in consecutive cycles, all hits, then to all eight.  lanes
5       After ``crst_n``, 5 and 2 non-sop beats on lanes 3 and 6 before a new packet;   lanes
        the credits of those beats return and the new packets are correct.
6       A miss on SPI 0x0000_5A00 whose derivation runs during ``arst_n``; it must      keys
        not appear. After a new commit of slot 0 that SPI must use the new key.
N4      ``prst_n``, ``arst_n`` and both at every phase around an egress beat and an     reset_phase
        AXI4-Lite transfer. Whole transfers at edges 1 to 3, idle ports from edge 4,
        and no ``aclk_out`` phase shorter than a pclk period in any run.
======  ==============================================================================  ========

5 Running the benches
=====================

``make bench-top`` builds the bench in Verilator and runs every run; it prints
one line per run with the verdict, the time and the figures. The
``reset_min`` runs start from random register contents drawn from their seed.
The other runs start from zeros, or from what ``SIM_INIT`` selects (0 zeros,
1 ones, 2 random). The targets for the second simulator are in
``tools/sim.mk``. A run passes when its last line is ``BENCH PASS``.

The sign-off command runs the benches in two states from a start of zeros,
where a net without a driver reads 0. ``make bench-four-state``, which
``make ci`` calls, runs every run of both benches again in the second
simulator in four states, where such a net stays unknown, so that its
unknown value can reach the frames, the credits and the assertions. The
``reset_min`` runs keep their random start, in two states for the design.
On the top's RTL with the driver of the key cache's full-sweep busy flag
(``full_busy``) removed, which passes every two-state run, ten of the twelve
top runs failed (run of 2026-12-28): the first key-cache hit loses its
packet, its lane keeps its credits and the watchdog ends the run. The two
``reset_min`` runs passed.

The runs use two corrected copies of kit models, made under ``build/tb`` at
run time. The SRAM models overwrite a word on a write instead of ORing into
it. ``DFFASRHQNx1_ASAP7_75t_R`` is replaced by a plain model, because the
kit's table model changes its output in the same step as the clock edge, and
a two-flop reset synchronizer made of it then loses a stage in Verilator.

6 Mutants
=========

The sign-off command draws mutants from the RTL and runs both benches on each.
Both levels meet its bars (run ``signoff run --only coverage,mutants`` of
2026-12-25; the lane caught 96.7% of its draw and all of its control draw,
with 99.6% of lines and 98.9% of branches covered). The top's run of
2026-12-28, on the RTL with the dispatch-order and commit-flag mends and the
bench with the steps that test them, caught 28 of the 30 mutants of the full
draw and 19 of the 20 of the control draw, with 99.5% of lines and 98.7% of
branches covered. The mutants that survive are listed in the following table
with the reason that no test was added. Each reason rests on the specification and on monitors in
scratch runs, not on a proof.

==================================================  ==================================================
Survivor                                            Reason
==================================================  ==================================================
Lane: E(K, J0) result handed to the keystream       The J0 queue never fills under two start credits,
buffer's ready (``aes_ready``)                      so the only effect is a cycle of delay that the
                                                    specification's rate limits do not bound.
Top: clear of ``miss_flagged`` stuck                A flagged miss is dropped anyway, because its slot
(``psptx_keycache.sv``)                             is uncommitted until the full sweep ends, and
                                                    every parked miss is served before that.
Top: ``full_busy`` stuck at 0                       Both of its uses also need a committed slot, and
(``psptx_keycache.sv``)                             no slot is committed while the full sweep runs.
                                                    Without a driver the flag is caught by the
                                                    four-state runs (section 5).
Top: beat-buffer write enable of one lane           It matters only if a full beat buffer waits while
(``psptx_egress.sv``)                               three or more link words arrive, and at most three
                                                    words follow a link stop.
==================================================  ==================================================

7 Not checked
=============

The following are not checked by the bench:

- The hit latency and the miss-queue bound, which are checked inside the RTL.
- Saturation of ``DROP_COUNT`` at 65,535 and the epoch wrap at 512 commits,
  which need more simulated time than a run has.
- The write-first rule for a read and a write of one register in one cycle.
  No register reads back what was written to it, so the bench checks only
  that both accesses complete with the right values.
- A packet start in the cycle in which an IV load takes effect. The bench
  keeps packets away from it.
- A lookup around a commit of a slot that is already committed. The ``regs``
  run starts packets in every cycle around a slot's first commit only. At the
  ports a later commit can show only as the old or the new key, which the
  Interface Specification, section 7.4, allows in that window.
- Shift mode and the scan chains.
- That the ingress drops the beats that it takes at the first two pclk edges
  after ``prst_n`` falls and takes none at the third. Those beats belong to
  packets that are lost anyway, and the bench sends none in ``reset_phase``.
- That a port works again from the first edge after the release. The bench
  checks only that traffic and register accesses succeed after the recovery.
- Unknown values, in Verilator, which has two states. The checks for
  unknown values act only in the four-state simulator.
- ``crst_n`` at every phase. It resets the lanes, whose RTL did not change
  with the top's reset edges, and ``reset_min`` sweeps it at 0.556 ns.
- The joint-reset window at other phases of pclk and with first pulses longer
  than the minimum. The sweep of section 2.3 releases the first reset at one
  phase for each order, so the widest joint gap is found at those two phases
  only.
- Frames across the pairs of section 2.3. The slots stay uncommitted through
  the sweep, so the counter is judged by its register alone and no (key, IV)
  pair is formed there.
- Other AXI4-Lite transfer shapes in ``reset_phase``, such as a write with
  data before address or a response held for several cycles.
