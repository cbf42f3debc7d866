.. ===========================================================================
.. design_review.rst
.. Findings against the PSPTX plan and their cover
.. ===========================================================================

===================
PSPTX Design Review
===================

1 Findings
==========

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Rows R1 to R9
come from that review, rows S1 to S6 from a second review of the plan, and
rows N1 to N3 from the writing of the PSPTX Specification, whose failing cases
are worked in section 2, row N4 from a review of the top's resets after
the RTL freeze, rows V1 to V12 from an independent review of the plan for
the narrower hub and of the reset change, made before their layout runs,
and rows W1 to W9 from an independent review of the band along the south
edge of the lane row and of its clock structure (PSPTX Specification,
sections 7 and 8), made before the top's layout runs on it. The rows are listed in the following table with the
test or run that covers it. Every named run passes at the commit that the README
gives; a cover marked "planned" has not been run yet. Top
testbench runs are runs of ``psptx_tb`` with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With a 1-bit epoch, SPI 0x8000_0105 is filled under M1 at epoch 0,
       the slot is committed with M2 and then M3 (epoch 0 again) without
       traffic, and the next packet hits the M1 key. An aclk reset alone
       does the same.
     - high
     - The tag holds SPI[31:8], a 9-bit epoch and the valid bit. A commit
       sweeps the slot's stale entries and the next commit waits for the
       sweep. An aclk reset sweeps all entries, and lookups miss until then.
     - keys (three commits of slot 1, ``arst_n`` in mid-traffic), make model
   * - R2
     - Lookups served in order behind a miss. SPI A misses in cycle 0 and a
       hit for SPI B arrives in cycle 4, and B's key reaches its lane near
       cycle 17.
     - high
     - Fields go to the lane at once and the key follows as its own message
       with a sequence number. Hits pass parked misses, which wait in a
       16-entry queue.
     - keys (a miss followed by hits four cycles apart), the RTL's hit-latency
       assertion in every top run, make model
   * - R3
     - An IV counter in the aclk domain gives two packets started in one aclk
       period the same IV, so GCM repeats a nonce under one key.
     - high
     - A live pclk counter at the packet start, advanced once per start, that
       stops with a status flag rather than wrap.
     - iv, lanes (back-to-back starts)
   * - R4
     - AXI4-Lite budgets counted from an internal pclk / 2 whose phase follows
       the last reset. A fabric in the other phase leaves about -100 ps of
       setup slack.
     - high
     - aclk is forwarded after its mux to ``aclk_out`` as a generated clock,
       and the budgets count from it.
     - every top run (the AXI4-Lite master is clocked from ``aclk_out``),
       regs; planned: func-mode port timing in the routed sign-off run
   * - R5
     - GHASH placed before the keystream XOR hashes the plaintext, so all
       tags fail at the receiver.
     - medium
     - The crypt unit XORs the keystream first and feeds the ciphertext to
       GHASH and to the output.
     - frames, psptx_lane_tb, the reference model's checks against published
       GCM vectors
   * - R6
     - Each FIFO half reset by its domain only. Lane 3's egress FIFO holds
       5 beats (write pointer 9, read pointer 4) when ``crst_n`` pulses, and
       the read side then sees 28 entries and drains stale beats.
     - high
     - A two-way reset handshake clears both halves of each crossing FIFO on
       a reset of either domain, and each minimum reset length covers it.
     - resets, reset_min, psptx_lane_tb (resets, reset_min)
   * - R7
     - The scheduler spends 8 of its 10 credits for lane 2 during an 8-cycle
       ``prst_n``. Granting nothing afterwards starves the lane, and granting
       16 can give 26 credits for 16 entries.
     - high
     - ``ing_ready`` is low while any reset affects a lane. The scheduler
       clears its counts while it is low and the lane grants its full counts
       after it rises.
     - resets, the scheduler model of every top run
   * - R8
     - A 220 um hub with 2 um halos left the top near 26% in an
       830 x 138 um strip, and 5 um halos did not fit.
     - medium
     - Top utilization is defined without the SRAMs and halos, and the strip
       is sized from both levels. The 180 um hub of this fix does not hold the
       SRAM row (N3).
     - floorplan check in CI (reports the top's start at 33.6%, see N3)
   * - R9
     - A lookup queue holding all packet starts that the beat credits allow
       (128 entries of about 114 bits) needs about 29,000 cells, more than the
       whole top.
     - medium
     - Fields go to the lane at arrival, only SPI, lane and sequence number
       wait for a miss, and 2 start credits per lane bound the queue to 16.
     - record 2026-12-25-psptx-place (31,207 cells of the top's own), lanes
       (16 misses back to back), the RTL's queue-bound assertions
   * - S1
     - ``prst_n`` alone returns the IV counter to 0 while the committed master
       keys and cached keys survive, so the next packets repeat IVs under
       their keys.
     - high
     - The IV counter is reset only when ``prst_n`` and ``arst_n`` are both
       asserted.
     - lanes (``prst_n`` alone, every key and IV pair unique), iv
   * - S2
     - After an aclk reset, packets are encrypted with keys derived from the
       cleared (zero) master key.
     - high
     - A committed flag per slot. Packets of an uncommitted slot are dropped.
     - keys (six packets dropped after ``arst_n``), resets, make model
   * - S3
     - Misses parked before a lane reset stay in the queue while the lanes
       get new start credits, and the queue overflows its 16 entries.
     - high
     - A lane reset removes all parked misses and suppresses the key of the
       running derivation, and ``ing_ready`` rises only after that.
     - lanes (16 misses parked across ``crst_n``), make model
   * - S4
     - A key message overtakes its own fields on the descriptor bus, because
       keys have priority, and the lane has no entry to put it in.
     - high
     - The lane stores fields and keys by sequence number and starts a packet
       only when both are present.
     - lanes (starts in consecutive cycles), psptx_lane_tb (keys)
   * - S5
     - The rest of a packet cut by a lane reset reaches the lane, which has
       no descriptor for it and blocks.
     - medium
     - The scheduler abandons the packet when ``ing_ready`` falls, and the
       lane discards beats without sop after a reset and returns their
       credits.
     - lanes (orphan beats after ``crst_n``), psptx_lane_tb (credits)
   * - S6
     - A derivation running during an aclk reset fills an entry with a key of
       the old master key, which hits after the next commit brings the epoch
       back to its value.
     - high
     - An aclk reset aborts the running derivation, discards its fill and
       drops its packet.
     - keys (derivation of SPI 0x0000_5A00 cut by ``arst_n``), make model
   * - N1
     - After a lane reset, fields messages of lost packets still waiting in
       the fields queue reach lanes that are out of reset and are paired with
       the keys of new packets.
     - high
     - A lane reset also removes the queued fields messages and the key
       messages of the lookup pipeline and restarts the sequence numbers at 0,
       before ``ing_ready`` rises.
     - lanes, resets, make model
   * - N2
     - A miss parked across a commit of its slot cannot use the old master
       key, which the commit has overwritten. The rule that a packet looked
       up before a commit uses the old key then fails.
     - medium
     - A derivation uses the master key of the epoch stored with its miss.
       The top keeps the previous master key of each slot, and a commit also
       waits until no miss of the older epoch remains.
     - keys (parked misses across a commit), make model
   * - N3
     - The 180 um hub cannot hold the SRAM row of 199.41 um. At the width the
       row needs, the top starts near 25% rather than 52%.
     - medium
     - The hub is held to the row (199.68 um) and the outline is
       834.432 x 139.050 um, from the first synthesis. No fix reaches 52% at
       the top with a one-row hub of full strip height: the placed top starts
       at 33.6% (record 2026-12-25-psptx-place), and at 32.8% in run T14 over
       the union of the SRAM halos. Seven other arrangements were laid out
       (records 2026-12-27-psptx-outline-trials and
       2026-12-27-psptx-outline); none reached 52%, and the one that met the
       die goal missed the clock-pin spread. The figure is reported against
       the requirement and stays open.
     - floorplan check in CI, record 2026-12-25-psptx-place; open, listed in
       signoff/pending
   * - N4
     - ``prst_n`` asserted 5 ps before a pclk edge clears its synchronizer
       at once, and the fall reaches the synchronous resets of the egress
       state and skid registers inside their setup window. They can go
       metastable, and ``eg_tvalid`` can be high in that cycle with a
       corrupt beat. The same fall can pass a runt pulse through the clock
       gates of ``psptx_regs``, and the asynchronous clear of the aclk
       divider in a joint reset can cut the last high phase of ``aclk_out``.
     - high
     - Each synchronizer of ``prst_n`` and ``arst_n`` in the top is followed
       by two plain flops of its clock, and the logic is reset at the third
       edge after the port falls. The divider has no asynchronous clear and
       runs through every reset. It is cleared synchronously for one pclk
       cycle at the start of a joint reset, which can only lengthen a low
       phase. The sign-off command verifies ``prst_n`` and ``arst_n`` under
       its reset scheme (record 2026-12-27-psptx-reset-edge).
     - reset_phase (each reset asserted in every cycle phase around an
       egress beat and an AXI4-Lite transfer) and the ``aclk_out`` phase
       checks of every top run; crossings on the layout of run T14

   * - V1
     - The arrangement that starts the top at 52% (trial A52) counts the
       band over the lanes as free area, although the floorplan keeps the
       hub's logic out of it. The hub is left 6,225 um2 for about 5,830 um2
       of placed cells.
     - high
     - None reaches 52%: the trial's hold repair found no room after the
       tree (record 2026-12-27-psptx-outline-trials). Utilization stays
       open.
     - floorplan check in CI; open, listed in signoff/pending
   * - V2
     - The floorplan trials ran on the netlist from before the reset change,
       so the new reset flops, the divider kept out of scan and a new
       arrangement were never laid out together.
     - high
     - The north-row arrangement was built whole from the current RTL (runs
       R8, T15 and T16), and so was T13's arrangement (run T14). Those runs
       found two faults of the scan stitch and order with the divider kept
       plain, which were fixed (record 2026-12-27-psptx-reset-edge).
     - whole sign-off runs of T14 and of R8, the sign-off checks of T16
       named in record 2026-12-27-psptx-outline, ``check-scan-shift``
   * - V3
     - Every smaller outline changes the lane's outline, so R6's sign-off
       no longer covers the lane, and a wider lane lengthens the
       feedthroughs against their 90 ps budget.
     - high
     - The north-row outline kept the lane's width and took two rows of
       its height (run R8, signed off at its own level). The outline that
       is kept is T13's, with the lane of run R6.
     - whole sign-off run of R8 (record 2026-12-27-psptx-outline)
   * - V4
     - With the SRAM row at the south edge, lane 0's west pins below the
       row's top face the SRAMs, and their wires pass only the gap east of
       the row (trial B: 1,128 nets for 1,249 tracks).
     - high
     - With the row at the north edge, global and detailed routing closed
       in run T16. The west pins then had to keep below the row, and the
       clock muxes beside them lengthened the spines.
     - record 2026-12-27-psptx-outline (T15, T16)
   * - V5
     - The north-row outline starts the lane at 52.9% of its core, against
       52%.
     - low
     - Two rows less of height keep the strip within its die goal. The
       floorplan check takes 52% with 1.5 points either way. The outline
       that is kept starts the lane at 52.0%.
     - floorplan check in CI (lane utilization)
   * - V6
     - A turned SRAM's M4 supply pins run along the M5 straps, and its
       signal pins are reached only by vias from M5.
     - medium
     - No SRAM is turned. Trial D, with the tag SRAM turned, failed the
       power grid's connectivity.
     - floorplan check (macro orientation), record
       2026-12-27-psptx-outline-trials
   * - V7
     - Rails in thin strips of rows between two halos may be fed from one
       end.
     - medium
     - The rail clearance of the PSPTX Specification, section 8.1, applies
       to every SRAM, and the floorplan check reads the feed of every rail.
     - floorplan check's rail-feed item on each placed DEF, sign-off ir
   * - V8
     - With the row at one edge, the paths of the port on that edge cross
       the SRAMs: in trial B2 ``eg_tready`` missed setup by 84.8 ps.
     - medium
     - The centered row of T14 leaves rows north and south of it for the
       two ports' logic.
     - sign-off slack of T14 at SS in both modes
   * - V9
     - The registered resets outlast their ports, so a ``prst_n`` pulse
       and an ``arst_n`` pulse that do not overlap can still count as a
       joint reset and clear the IV counter.
     - medium
     - The window is stated in the PSPTX Specification, section 3.2, and
       in the interface specification: pulses within 3.75 ns may count as
       joint, and pulses further apart never do.
     - iv (sweep of the gap between the two resets, both orders)
   * - V10
     - The divider's first clear comes from a register without a reset, so
       in four-state simulation of a netlist aclk stays unknown.
     - low
     - In silicon any phase of the divider is a valid one. The RTL resolves
       the phase, and the netlist simulations of the project (scan shift)
       do not use aclk. Stated in the PSPTX Specification, section 3.1.
     - ``check-unknown`` on the RTL; no four-state netlist simulation is run
   * - V11
     - The pclk copy of ``crst_n`` had one plain flop after its
       synchronizer, so its assertion could reach the cleanup logic
       unresolved.
     - medium
     - It passes two plain flops, as the other synchronized resets do.
     - resets, reset_min; crossings (reset scheme)
   * - V12
     - Halving the output hold credit and cutting the hold margin together
       with the floorplan change mixes their effects, and a margin of 3 ps
       leaves 0.6 ps over the flow's worst gap to sign-off.
     - low
     - The hold margin stays at 5 ps. The credit falls from 20 to 10 ps,
       which covers the 7.7 ps that flat timing found short without one.
     - flat timing at FF and TT in both modes, hold-buffer check by cause

   * - W1
     - The spine trim runs after the hub's pclk tree is balanced to the
       lanes. Had it delayed the pclk spine, every lane's pclk arrival would
       have risen by 20 to 25 ps at SS and the hub's not, against the 600 ps
       insertion target and the hub's balance.
     - medium
     - Only the cclk spine is trimmed, since the pclk mux also drives the
       hub's tree and its spine is expected to be the later. A pclk spine
       that comes out earlier is left, and the spread check shows the gap.
     - the flow log's spine-trim line; clock-tree check, pclk insertion and
       pin spread at SS and FF
   * - W2
     - Lane bus slots centered on the lane put 480 of lane 0's west pins
       opposite the hub's SRAM row, against 430 on run T16, all through the
       9 um corridor east of the row where trial B overflowed.
     - medium
     - The slots start 2.016 um above the lane's south edge, which leaves
       about 361 pins opposite the row.
     - global route overflow and detailed-route violations of the top
   * - W3
     - The clock pin routes had no repeater at the port, so each input's
       driving cell drove about 61 um of wire, across the tag SRAM.
     - low
     - A repeater beside each pin (run T17) made the lanes' pclk pins
       21.6 ps later at SS in the global route's estimate, so the routes
       keep their repeaters at even steps from the muxes, with none beside
       the pin. Their repeaters stand at the same x for all three clocks.
     - the flow log's route lines; clock-tree check, pclk insertion at SS
       (568.1 ps on run T20b)
   * - W4
     - The aclk mux's sclk delay buffers stood at the sclk pin, in the
       11.5 um between the west edge and the tag SRAM's halo, where the
       other west pins and the tag SRAM's pins escape.
     - low
     - The delay buffers stand beside the aclk mux.
     - detailed-route violations of the top; the flow log's aclk match line
   * - W5
     - The specification gave T16's west stretch (48.7 um) and placed the
       hub's delay elements east of the root, which for pclk now stands at
       the hub's east edge.
     - low
     - The text gives 47.9 um, and the delay elements go west where east
       would leave the hub.
     - review of the text only
   * - W6
     - The top's start utilization of 46.7% (43.9% once the band became
       4.32 um) counts the band under the lane row, which soft blockages
       keep from the hub's logic, so the hub's logic starts at 57.5% of the
       hub's own free area.
     - low
     - The specification states both figures. Run T16 started at 56.6% of
       its hub and routed.
     - floorplan check, placed utilization; hold repair of the top
   * - W7
     - The floorplan check tested only the edge of each west pin, so pins
       facing an SRAM or clock pins away from the band would pass.
     - low
     - The check judges the west pins against the SRAMs near the west edge
       and the clock pins below all others within 4 um of the south edge.
       It fails on the layouts of runs T14 and T16.
     - floorplan check, psptx_west_pins
   * - W8
     - A global variable was declared in the clock-tree script and never
       set.
     - low
     - Removed.
     - review of the code only
   * - W9
     - The tree builder sees the pclk mux on the pclk port's net, 180 um
       east of the divider, and may pad the divider's branch, which the
       aclk mux's sclk delay then has to match.
     - low
     - None in the structure. The aclk match is measured in the shift mode
       after the tree, whatever the divider's path.
     - the flow log's aclk match line; flat timing in shift mode

2 Worked cases of the added rows
================================

2.1 N1, stale fields after a lane reset
---------------------------------------

The case takes sixteen one-beat packets, all hits, with the sop beats in
cycles 0 to 15. Lane L starts packets in cycles L (sequence number 0) and
L + 8 (sequence number 1). It runs as follows:

1. The key messages take the bus in cycles 3 to 18, because key messages have
   priority. Fields messages 0 and 1 go in cycles 1 and 2, and the other 14
   wait in the fields queue until cycles 19 to 32.
2. ``crst_n`` is asserted in cycle 10 for its minimum of 16 ns (12.8 cycles).
   Its release crosses the handshake, and the lanes' pclk sides leave reset
   near cycle 28.
3. The fields messages sent in cycles 28 to 32 belong to the lost packets of
   lanes 3 to 7 with sequence number 1. They reach lanes that are out of
   reset, which store them.
4. After ``ing_ready`` rises, the second new packet of each of these lanes
   has sequence number 1. Either its fields find the entry taken, or its key
   is paired with the stale fields and the frame carries the SPI, IV and
   offsets of a lost packet.

The lane cannot tell a stale message from a new one, and the top must remove
them before ``ing_ready`` rises.

2.2 N2, a parked miss across a commit
-------------------------------------

The case runs as follows:

1. Slot 0 is committed with master key A at epoch 3. Five misses are parked
   and a sixth, for SPI 0x0000_0042, is parked in cycle 100 with epoch 3.
2. A ``COMMIT`` of slot 0 with master key B takes effect in cycle 110. The
   active and the staged master key are now both B.
3. The derivation for SPI 0x0000_0042 starts near cycle 220. Its lookup
   preceded the commit, so it must use A, which is no longer held anywhere.
   Derived from B instead, the packet carries a key that the rule does not
   give, and the testbench cannot tell from the ports when the derivation
   started.

Keeping the previous master key of each slot costs 256 flops. The wait in the
commit bounds the kept keys to one per slot and cannot starve, because new
misses after the commit carry the new epoch.

2.3 N3, the SRAM row in the hub
-------------------------------

The row holds nine ``fakeram_256x128`` (16.72 x 84 um) and one
``fakeram7_256x34`` (8.93 x 42 um), or 159.41 um of macros. With a 2 um halo
on both sides of each macro the row is 199.41 um, and with neighbors sharing a
single 2 um gap it is 181.41 um. Both exceed 180 um. With a 200 um hub at the
planned strip height of 137 um, the SRAMs and halos take 17,005 um2 of the
27,400 um2 hub. With the north band of the lane row (3,110 um2) this leaves
13,505 um2 for 3,429 um2 of planned top cells (25%). Reaching 52% would take
a hub of 148 um, narrower than the row. As built, the flow shares 2.016 um gaps
between the SRAMs, the hub is 199.68 um wide and the top's own logic came to
5,081 um2 of cells, which start at 33.6% of the free area (run
2026-12-25-psptx-place). The derivation is in PSPTX Specification,
section 8.
