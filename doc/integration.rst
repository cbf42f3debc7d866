.. ===========================================================================
.. integration.rst
.. Notes for placing PSPTX in the chip
.. ===========================================================================

=========================
PSPTX Integration Notes
=========================

1 Placement in the strip
========================

PSPTX is a 6:1 strip of 834.4 x 139.1 um that sits between the transmit
scheduler to the north and the MAC to the south. Its shared top is a hub of
200 um at the west end, and the eight lanes stand in one row east of it. All
top-level pins are placed on the hub's edges. The ingress stream and the credit
returns are on the north edge of the hub, the egress stream on its south edge,
and the clocks, resets, test ports and the AXI4-Lite port on the west edge, which
faces the control fabric. The lane row has no top-level pins. The outline is
recomputed from the first synthesis (PSPTX Specification, section 8), and the
floorplan run gives the final figure.

The block uses the metal layers up to M9. Its signals route up to M7 and its
supply mesh is built on M7 to M9. The chip grid connects to the block's
mesh on its upper layers (M8 and M9).

2 Hand-off views
================

The views in the following table are built by the Makefile from a clean
checkout, with ``make handoff``, into ``build/handoff/``. None of them is
committed.

=========  ==========================  ============================================
View       Levels                      Contents
=========  ==========================  ============================================
GDS        ``psptx``, ``psptx_lane``   Routed layouts, the top with the lanes merged
LEF        ``psptx``, ``psptx_lane``   Abstracts with pins, blockages and supply pins
Liberty    ``psptx``, ``psptx_lane``   Timing models per corner (SS, TT, FF)
Netlist    ``psptx``, ``psptx_lane``   Routed Verilog netlists with scan stitched
SPEF       ``psptx``, ``psptx_lane``   Extracted parasitics, one file for every
                                       corner (the kit has one set of rules)
SDC        ``psptx``, ``psptx_lane``   Constraints for the func and shift modes
=========  ==========================  ============================================

The SDC files are the ones in ``constraints/``, arranged by level and mode,
with the port budgets of section 4 in separate port files. Each mode file
sources the sign-off command's helper ``/opt/signoff/sdc.tcl``, whose
``at_mean_arrival`` counts a port budget from the block's mean clock
arrival at its registers; a timer that reads these files needs that helper
at the same path. The SRAMs have a
single-corner timing model, and a figure that depends on an SRAM pin is an
estimate at the other corners.

A timing ECO on a level's final database runs on demand with ``make
lane-eco`` or ``make top-eco`` and writes its layout under ``eco/`` beside
the level's own; the hand-off takes it only after it has been signed off in
place of the level's layout.

3 Clocks and resets at the boundary
===================================

The clock ports are given in the following table. cclk and pclk are
asynchronous to each other.

=========  ==========  ==================================================
Clock      Frequency   Requirement
=========  ==========  ==================================================
``cclk``   1.0 GHz     Runs in functional mode, also during resets
``pclk``   800 MHz     Runs in functional mode, also during resets
``sclk``   100 MHz     Used in shift mode only
=========  ==========  ==================================================

Both functional clocks must run during a reset, because all flops other
than the synchronizers are reset synchronously and the reset handshakes of
the lanes need both clocks. The neighbors are expected to build their cclk
and pclk trees to the block's insertion delay of 600 ps, so that the port
budgets hold at the mean clock arrival. aclk is made inside the block and
leaves it on ``aclk_out`` (section 6).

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

4 Port timing budgets
=====================

Each budget is the share of the clock period used outside the block, counted
at the mean clock arrival over all of the block's registers, the lanes'
included. The block's layout also meets each budget counted at the hub's
registers alone (PSPTX Specification, clock structure). The budgets and
what they leave inside the block after the setup uncertainty are given in
the following table. The minimum external delays are 0.

=================================  ========  ==========  ========  ========
Ports                              Clock     Direction   Outside   Inside
=================================  ========  ==========  ========  ========
``ing_*`` inputs (north)           pclk      in          500 ps    720 ps
``ing_*`` outputs (north)          pclk      out         500 ps    720 ps
``eg_*`` outputs (south)           pclk      out         500 ps    720 ps
``eg_tready`` (south)              pclk      in          560 ps    660 ps
``axil_*`` (west)                  aclk      in and out  1.25 ns   1.19 ns
=================================  ========  ==========  ========  ========

Each data port is registered in the block, in one pclk or aclk tree, and the
port registers share one clock arrival. The reset ports are asynchronous and
have no budget.

5 Scheduler obligations
=======================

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

6 AXI4-Lite master
==================

The AXI4-Lite master must clock its interface from ``aclk_out``, which is aclk
after its clock mux, taken from a leaf of the block's aclk tree, so that it
leaves the port in phase with the block's aclk registers. The budgets of
section 4 count from the clock at that port; whatever the master's own tree
adds after the pin comes out of those budgets. A master on any other clock, or on a local pclk / 2, can be in the
wrong phase after a reset. The master handles one outstanding write and one
outstanding read. The responses to ``COMMIT`` and ``IV_LOAD`` are held until
the write has taken effect, which can take several hundred pclk cycles while a
key-cache sweep runs, so the master must not time out on them.

7 Power and IR drop
===================

The static IR-drop limit of 3% of the rail inside the block is shared as 1.5%
in the lanes and 1.5% in the top, counted from the block's supply pins. The
supply pins are the 20 M9 straps of each supply, 1.6 um wide and 43.2 um
apart, over the full height of the strip, and the drop is computed with
each of them at the supply along its length. The chip grid must deliver
the supply at those pins within its budget, which is outside the block's
3%. The SRAMs are counted at 2.5 mW for each
``fakeram_256x128`` and 1 mW for the ``fakeram7_256x34``, 23.5 mW in all. The
power of the logic is taken from the activity of the workload run of the top
testbench.

8 Sign-off status
=================

The sign-off status of each level, with the measured figure of each target
that is not yet met, is given in Phuket-PSPTX, section 1.
