.. ===========================================================================
.. integration.rst
.. Datasheet for placing, timing, powering and testing PSPTX in the chip
.. ===========================================================================

=========================
PSPTX Integration Notes
=========================

These notes give the chip team what it needs to place, time, power and test
the PSPTX block. Every figure names the run that measured it. The layouts
are those of release 1.0, run R6 (lane) and run T14 (top), which a clean
rebuild made again byte for byte (record 2026-12-26-clean-rebuild), and the
release record of release 1.0 compares them with its own clean build. The
current tree has other layouts (Phuket-PSPTX, section 1), from which no
views have been handed off. The tables of pins,
supply pins, blockages and scan chains are generated from the hand-off
views by ``make datasheet`` (``scripts/datasheet.py``) and are included
from ``doc/integration_tables.inc``.

1 Outline and placement
=======================

PSPTX is a 6:1 strip of 834.432 x 139.050 um (116,027.8 um2) that sits
between the transmit scheduler to the north and the MAC to the south. Its
shared top is a hub of 199.680 um at the west end with its ten SRAMs in one
row, and the eight lanes (``psptx_lane``, 74.304 x 133.920 um each) stand
in one row east of it with channels of 4.032 um and a margin of 8.064 um
east of lane 7 (PSPTX Specification, section 8.2). All top-level pins are on
the hub's edges: the ingress stream and the credit returns on the north
edge, the egress stream on the south edge, and the clocks, resets, test
ports and the AXI4-Lite port on the west edge, which faces the control
fabric. The lane row has no top-level pins.

The outline misses its goal of at most 111,500 um2 (section 10).

2 Hand-off views
================

``make handoff`` builds the views in the following table from a clean
checkout into ``build/handoff/<level>/``, with a ``SHA256SUMS`` list in each
folder. None of them is committed. Each file is copied from the level's
build folder, where the sign-off command reads it: the top's sign-off run
reads the lane's LEF, Liberty views and GDS at exactly those paths, so the
delivered lane views are the files that signed off the top. The release
record lists the checksums of both.

==================================  ==========  ===========  ===================================
File                                Level       Corner/mode  Contents
==================================  ==========  ===========  ===================================
``psptx.gds``                       top         -            Routed layout with the eight lanes
                                                             merged; the SRAMs are empty cells
                                                             (the kit has no SRAM layout)
``psptx_lane.gds``                  lane        -            Routed layout of the partition
``psptx.lef``, ``psptx_lane.lef``   both        -            Abstracts: size, pins, supply pins
                                                             and routing blockages (section 3)
``psptx_ss.lib``                    top         SS           Timing model of the routed top,
                                                             estimate on SRAM arcs (a)
``psptx_tt.lib``                    top         TT           As above, SRAM arcs at their own
                                                             corner
``psptx_ff.lib``                    top         FF           As above, estimate on SRAM arcs (a)
``psptx_lane_ss.lib``,              lane        SS, TT, FF   Timing models of the routed lane,
``psptx_lane_tt.lib``,                                       read by the top's layout and
``psptx_lane_ff.lib``                                        sign-off
``psptx.v``, ``psptx_lane.v``       both        -            Routed netlists, scan stitched
``psptx.spef``,                     both        one set (b)  Extracted parasitics
``psptx_lane.spef``
``<level>_func_<corner>.sdc``       both        func; SS,    Constraints of the functional mode,
                                                TT, FF       resolved for each corner (c)
``<level>_shift_<corner>.sdc``      both        shift; SS,   Constraints of the shift mode,
                                                TT, FF       resolved for each corner (c)
==================================  ==========  ===========  ===================================

(a) The SRAMs have one timing view, for the typical corner, so every arc
of the top's SS and FF models that passes an SRAM pin takes the SRAM's
typical delay, with the 10% early and late derate that the top's SDC puts
on the SRAMs at every corner, and is an estimate. (b) The kit has one set of extraction
rules, so one SPEF serves every corner. (c) The SDC files in
``constraints/`` count each port budget from the block's mean clock
arrival at its registers through procedures of the sign-off command, which a
receiver does not have. The hand-off files are written by the layout tool
from those files on the routed level, one corner a session, with each
budget resolved against that corner's mean arrival, either as a delay that
includes it (lane) or from the register nearest it as ``-reference_pin``
(top). On T14 at SS the resolved functional file and the mode file gave the
same worst setup and hold slack in one timer session at each level.

Each Liberty view is written in a session with its corner alone, so that the
fast view keeps the fast clock-to-output: in the lane's views of R6 the
output ``west_ret_valid[0]`` reads 457.0 ps at SS, 319.9 ps at TT and
243.0 ps at FF in the first entry of its table. The lane's views are written
from its SDC without the port drivers, since the timing model would count
the driver into every arc and the top counts its own. The top's SS view of
T14 came out the same byte for byte with and without its port drivers.

3 Pins, layers, blockages and supplies
======================================

The top's pins are on M4 (west edge, 143 pins) and M5 (north edge, 282
pins; south edge, 148 pins), on the hub alone. Its signals route on M1 to
M7 and its supply mesh is on M7 to M9. The top's abstract blocks M1 to M9
over the whole outline, apart from the pins, so the chip routes nothing
across the block. The lane routes its signals and supplies on M1 to M6 and
blocks those layers over its whole outline; its pins are on M4 (west and
east edges) and M5 (north edge).

The supply pins of the top are the 20 M9 straps of each of ``VDD`` and
``VSS``, 1.6 um wide at a pitch of 43.2 um, each over the full height of the
strip, with each ``VSS`` strap 2.6 um west of its ``VDD`` strap. The
top's static IR drop in run T14 is 0.78% on ``VDD`` (5.44 mV, at the tag
SRAM) and 0.72% on ``VSS`` (5.02 mV, in lane 5) against 1.5%, and the
lane's own in run R6 is 0.28% and 0.25% against 1.5%. Both figures assume
that every supply strap of the level is held at the supply along its whole
length, as the sign-off command computes by default. The chip grid must
deliver the supply to every M9 strap along its length, or budget the
drop of a sparser feed outside the block's 3% (section 10). M9 is thin,
so the drop grows fast with the distance from a feed point along a strap.
Scratch runs of the sign-off command's IR check on T14 with the straps fed
at points (record 2026-12-27-psptx-ir-feed) read, for ``VDD`` and
``VSS``: 1.01% and 0.92% with pads 16 um long on every strap at three rows
50 um apart; 1.63% and 3.00% with single points at those rows; and 5.64%
and 23.44% with one point on every other strap. These are estimates at
assumed feed points, not a chip's bump plan.

.. include:: integration_tables.inc

4 Clocks
========

The clock ports are given in the following table. cclk and pclk are
asynchronous to each other; aclk is pclk divided by two inside the block
and leaves it on ``aclk_out`` (section 7).

=========  ==========  ==================================================
Clock      Frequency   Requirement
=========  ==========  ==================================================
``cclk``   1.0 GHz     Runs in functional mode, also during resets
``pclk``   800 MHz     Runs in functional mode, also during resets
``sclk``   100 MHz     Used in shift mode only
=========  ==========  ==================================================

The measured clock insertion of run T14, from each clock port, is given in
the following tables in ps. The port registers are the registers that take
a data input or drive a data output, through logic or not (the clock-tree
check, functional mode, one corner a session, commit 0f905fb); the latest
arrivals are those of flat timing across the hierarchy (own checks of the
clean rebuild of T14); the budget reference is the sign-off command's mean
clock arrival at the top's registers, from which the port budgets count
(the top's sign-off run of that rebuild). The port-register, hub and
lane figures are late arrivals with the 5% derate; the budget reference
lies midway between early and late arrival, as the sign-off command takes
it. The top's sign-off run also checks how far the port registers lie
from that reference at every corner (its clocks check: 25.7 ps at most in
T14).

=======  ======  ============================  ===========  ==========  ============
Clock    Corner  Port registers (mean, pins)   Latest, hub  Lanes       Budget
                                                            (flat)      reference
=======  ======  ============================  ===========  ==========  ============
pclk     SS      517.5 to 567.3 (533.5, 706)   575.3        558.3 to    529.5
                                                            569.8
pclk     TT      400.3 to 437.4 (411.7, 706)   445.5        434.7 to    412.0
                                                            445.8
pclk     FF      334.7 to 364.9 (343.5, 706)   372.2        367.7 to    345.7
                                                            378.8
aclk     SS      550.3 to 568.5 (553.0, 92)    577.0        -           537.9
aclk     TT      414.7 to 427.1 (416.9, 92)    435.3        -           408.6
aclk     FF      339.3 to 348.5 (341.3, 92)    357.0        -           336.5
cclk     SS      no port registers             -            519.9 to    -
                                                            541.9
cclk     TT      no port registers             -            404.0 to    -
                                                            420.2
cclk     FF      no port registers             -            339.0 to    -
                                                            356.7
=======  ======  ============================  ===========  ==========  ============

The forwarded clock ``aclk_out`` reaches its port 544.1 ps after the pclk
edge at the ``pclk`` port at SS (474.7 ps early), 410.3 ps at TT (358.3 ps
early) and 335.9 ps at FF (293.8 ps early). In shift mode sclk reaches the
port registers at 562.6 to 612.4 ps at SS (mean 580.2 ps over 798 pins),
433.6 to 470.7 ps at TT and 361.0 to 391.2 ps at FF, and the sign-off
command's reference reads 572.8, 443.0 and 369.5 ps.

The specification's 600 ps (700 ps for aclk) is a ceiling on the latest
insertion at SS (PSPTX Specification, clock structure), not the arrival to
which neighbors build. The port budgets of section 6 count from the budget
reference of the table: an input budget of 500 ps at SS means that data
launched by the neighbor from the pclk edge at the block's ``pclk`` port
must arrive within 500 ps after that edge reaches the reference, that is
1,029.5 ps after the edge at the port.
A neighbor whose own tree to its port registers matches the reference at
each corner sees the budgets as written; every picosecond of mismatch moves
from one side of the budget to the other. The Liberty views carry the
insertion in their arcs, so chip-level timing with them needs no
correction. cclk has no data port at the block's boundary and no budget.

5 Resets
========

Both functional clocks must run during a reset, because all flops other
than the synchronizers are reset synchronously and the reset handshakes of
the lanes need both clocks.

The three resets are active low and may be asserted and released at any time,
because each is synchronized inside the block. Each must last at least its
minimum (16 ns for ``crst_n``, 20 ns for ``prst_n``, 40 ns for ``arst_n``),
with the clocks that it clears running. At power-up all three must be asserted
together for at least 40 ns. The IV counter returns to 0 only when ``prst_n``
and ``arst_n`` overlap, or when one is asserted within 3.75 ns after the
other is released (PSPTX Specification, section 3.2). ``test_mode`` and
``scan_en`` must be held at 0 in functional operation.

Each reset reaches the block's logic at a clock edge. Counting the first
rising edge of a port's clock after its reset falls as edge 1, the ingress,
egress and AXI4-Lite ports may still complete whole transfers at edges 1 to
3, and transfer nothing from edge 4 until the reset is released (PSPTX
Interface Specification, section 10). The following behavior at the boundary
must be allowed for:

* ``prst_n`` takes ``eg_tvalid`` low at edge 3, even in mid-frame and even
  while ``eg_tready`` is low, so the MAC must discard a frame that ends
  without ``eg_tlast``, or be reset with ``prst_n``.
* ``arst_n`` loses any AXI4-Lite transfer that has not completed by edge 3,
  so the AXI4-Lite master must be reset with it.
* ``aclk_out`` runs through every reset. At the start of a joint reset its
  low phase may last two pclk periods (2.5 ns) once; no phase is ever
  shorter than one pclk period.

What each reset does at each port is given in PSPTX Interface
Specification, section 10. In short: every ready, valid and credit output
of the ingress, egress and AXI4-Lite ports (``ing_ready``, ``ing_credit``,
``ing_start_credit``, ``eg_tvalid``, ``axil_awready``, ``axil_wready``,
``axil_bvalid``, ``axil_arready``, ``axil_rvalid``) comes from a flop that
its reset clears at edge 3 and stays low until the reset is released, and
``crst_n`` alone holds ``ing_ready`` low for all lanes. ``scan_out`` carries
the last flop of each chain in functional mode and has no reset value.

6 Port timing budgets
=====================

Each budget is the share of the clock period used outside the block,
counted from the budget reference of section 4: the sign-off command's mean
clock arrival at the top's registers, with the lanes as timing views. The
block's layout also meets each budget counted from the mean over all of the
block's registers, the lanes' included, which comes later (PSPTX
Specification, clock structure). The budgets and what they leave inside
the block after the setup uncertainty are given in the following table. The
minimum external delays are 0. The AXI4-Lite budgets count from
``aclk_out`` at its port.

=================================  ========  ==========  ========  ========
Ports                              Clock     Direction   Outside   Inside
=================================  ========  ==========  ========  ========
``ing_*`` inputs (north)           pclk      in          500 ps    720 ps
``ing_*`` outputs (north)          pclk      out         500 ps    720 ps
``eg_*`` outputs (south)           pclk      out         500 ps    720 ps
``eg_tready`` (south)              pclk      in          560 ps    660 ps
``axil_*`` (west)                  aclk      in and out  1.25 ns   1.19 ns
=================================  ========  ==========  ========  ========

Each data port is registered in the block, in the pclk tree or the aclk
tree. The port registers' arrivals spread by about 50 ps at SS (section 4).
The reset ports are asynchronous and have no budget. The worst setup slack
of the top's sign-off run of T14 is +88.6 ps and the worst hold slack
+9.8 ps (FF), both modes and every corner.

7 AXI4-Lite master
==================

The AXI4-Lite master must clock its interface from ``aclk_out``, which is aclk
after its clock mux, taken from a leaf of the block's aclk tree, so that it
leaves the port in phase with the block's aclk registers. The budgets of
section 6 count from the clock at that port; whatever the master's own tree
adds after the pin comes out of those budgets. A master on any other clock, or on a local pclk / 2, can be in the
wrong phase after a reset. The master handles one outstanding write and one
outstanding read. The responses to ``COMMIT`` and ``IV_LOAD`` are held until
the write has taken effect, which can take several hundred pclk cycles while a
key-cache sweep runs, so the master must not time out on them.

8 Scan and test
===============

The block has two modes, set by its test ports (PSPTX Specification,
section 2). In functional mode ``test_mode`` and ``scan_en`` are held at 0.
In shift mode both are 1, and three clock muxes at the west edge give sclk
to every flop in place of cclk, pclk and aclk, at 100 MHz (10 ns). The
shift mode is signed off at SS, TT and FF. A capture cycle (``test_mode``
at 1 and ``scan_en`` at 0) is no mode of the sign-off runs, so its timing
is not verified; the clock gates take ``scan_en`` as their test enable.

Every flop is a scan flop except the two stages of each reset
synchronizer (eight flops in the top, four in each lane) and the aclk
divider's flop, whose clock comes from the ``pclk`` port ahead of the clock
muxes. The top holds
9,605 scan flops and each lane 9,414. The 18 chains run from
``scan_in[N]`` to ``scan_out[N]`` on the west edge, as in the scan table
of section 3: chains 0 and 1 in the hub and two chains in each lane. Each
chain passes one lockup latch (``DLLx1``) where it changes clock tree, aclk
to pclk in the hub and cclk to pclk in a lane, and no chain ends on a
synchronizer. The longest chain has 4,803 flops, so a full load takes
4,803 sclk cycles (48.0 us). Each scan flop passes its bit on from its
inverting output, so a chain with an odd number of flops delivers the
inverse of what was shifted in. The project's scan-shift check shifted a
pattern through all 18 chains of the final netlists and saw every bit
arrive after the chain's length, with that polarity (own checks of the
clean rebuild of T14).

9 Power
=======

The block has one supply, ``VDD`` with ``VSS`` as its return. The power at
the workload's activity, from the top's sign-off run of T14 at TT (0.7 V)
with the activity of the top testbench's workload run (11,557.5 ns,
1,532.9 nJ), is given in the following table. No workload power was run at
SS or FF.

=====================================  ==========  =============================
Part                                   TT (mW)     Source
=====================================  ==========  =============================
Eight lanes                            78.40       8 x 9.799 mW, each lane's own
                                                   sign-off run (R6)
Ten SRAMs                              46.56       their typical Liberty view,
                                                   an estimate
Top logic: registers                   3.14
Top logic: combinational               2.15
Top logic: clock tree                  2.39
Total                                  132.63      about 189 mA on ``VDD``
=====================================  ==========  =============================

The activity comes from a simulation without cell delays, so glitch power
is left out. The SRAMs' figure rests on their one typical view and is an
estimate; for IR drop the limits count them at 2.5 mW for each
``fakeram_256x128`` and 1 mW for the ``fakeram7_256x34`` (23.5 mW).

Leakage does not depend on activity and was read at every corner by the
project's leakage report on the layouts of T14 (commit e46ee02); the block's
figure is the top's plus eight times the lane's. The kit's corners are SS
(0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), so the FF figure
lies below the TT one. The SRAMs' 1,289.0 uW
comes from their typical view at every corner, so the SS and FF totals are
estimates.

======  ===========  ==========  ==============  ============
Corner  Top (uW)     Lane (uW)   Block (uW)      SRAMs (uW)
======  ===========  ==========  ==============  ============
SS      1,927.9      388.8       5,038.3         1,289.0
TT      1,382.3      54.8        1,820.7         1,289.0
FF      1,348.1      35.0        1,628.1         1,289.0
======  ===========  ==========  ==============  ============

10 Open items and weaknesses for integration
============================================

The following items are open in release 1.0 or are weaknesses that the
chip team must allow for. The release's runs are those of record
2026-12-27-release-1.0, and Phuket-PSPTX, section 1, gives the state of the
current tree.

- Release 1.0's top RTL has two defects, mended after it and not yet
  released (Phuket-PSPTX, section 1). When a lane starts 8 or more packets
  while one of its frames waits in the dispatch order, which only dropped
  packets allow, the drop of the eighth can remove the waiting frame's
  entry as well: that frame never leaves, or a later frame leaves in its
  place. A scheduler that sends no packet of an uncommitted slot avoids it
  while the IV counter is not exhausted and the aclk domain is not reset. A
  packet of a slot started within about a cycle of the slot's first
  ``COMMIT`` after power-up or ``arst_n`` taking effect can leave encrypted
  under a key derived from an all-zero master key. Software avoids it by starting no packet of the slot until
  that commit's write response.
- The outline is 116,027.8 um2 against its goal of at most 111,500 um2, and
  the top's sign-off run reads SIGNOFF OPEN on that goal alone. A floorplan
  with a smaller strip would change the outline, the pins' positions and
  the views.
- The top starts at 32.8% utilization against the 52% of the requirements.
- The IR-drop figures assume a feed along every M9 strap. Fed at points,
  the top's drop stays within 1.5% with pads of about 16 um on every strap
  at rows 50 um apart, and misses it with single points or unfed straps
  (section 3).
- The SRAM arcs of the top's SS and FF timing models, and the SRAMs' power
  and leakage, rest on their one typical view.
- Capture timing in test mode is not verified (section 8).
- The pclk insertion at SS keeps 24.7 ps to its 600 ps ceiling, and the
  spread between a lane's clock pins in shift mode keeps 7.1 ps to its
  50 ps budget at FF. In shift mode the chip drives ``sclk`` alone, and
  the three clock muxes take it from one net, so the chip's own tree adds
  nothing to that spread.
- The aclk divider's first clear comes from a register without a reset, so
  a four-state gate-level simulation of the netlist keeps ``aclk`` and
  ``aclk_out`` unknown until it is initialized; the RTL resolves it.
- Pulses of ``prst_n`` and ``arst_n`` within 3.75 ns of each other may
  count as a joint reset and return the IV counter to 0 (section 5).
- The resolved hand-off SDC files hold the port delays of one corner
  each; a timer that reads a file at another corner than its own takes the
  wrong reference.

11 Scheduler obligations
========================

The scheduler follows the credit protocol of the PSPTX Interface Specification,
section 2. In short, it keeps a beat-credit and a start-credit count per lane,
sends a beat only with a beat credit (and a sop beat only with a start credit
as well), and holds both counts at zero while ``ing_ready`` of the lane is
low. When ``ing_ready`` falls it abandons the packet in progress on that lane,
and after the rise it resumes with a sop beat once the lane has returned its
16 beat credits and 2 start credits. It must keep ``ing_ins_off`` + 4 x
``ing_crypt_off`` within the packet length and the length within 2008 bytes.
The block takes one beat per cycle, and the workload loads the ingress bus to
about 96%. The scheduler must be able to send a beat in every cycle.
