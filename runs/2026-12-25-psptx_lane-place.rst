.. ============================================================================
.. 2026-12-25-psptx_lane-place.rst
.. Lane run from synthesis to detailed placement
.. ============================================================================

Lane placement, first full-size run
===================================

1 Run
-----

The lane was synthesized on its own (RVT only) and taken through floorplan,
pins, power grid, scan swap, global placement, scan stitch and detailed
placement with ``make lane-place``, then written as an abstract and three
timing views with ``make lane-abstract``. The RTL was the working copy of
the evening of 2026-12-25, before RTL freeze. Timing is at SS with ideal
clocks, scan flops, clock gates, 5% derates and the setup uncertainty, and
every step aims at sign-off's reading through the placement tool's hook
(Tools, section 2). The placed lane is pictured in
``psptx_lane-placed.png``.

2 Results
---------

The figures of the run are given in the following table.

=================================  ========================  ============================
Item                               Figure                    Target
=================================  ========================  ============================
Cells after synthesis              31,241 (9,418 regs)       about 28,000, at most 56,000
Cell area after synthesis          5,061 um2
Lane outline                       74.304 x 133.920 um
Starting utilization               52.0%                     52%
Placed utilization                 59.7%
Cells placed (taps aside)          32,772
SLVT share (placed)                4.3%                      at most 35%
Worst setup slack, cclk            +156.0 ps                 about -50 ps or better
Worst setup slack, pclk            -1.7 ps                   about -62 ps or better
Total negative slack               -1.7 ps
Scan chains                        4,708 and 4,706           2, balanced
Lockup latches                     2 (cclk to pclk)          one a chain
scan_en tree                       485 buffers, 9,475 pins
=================================  ========================  ============================

The worst pclk ends are feedthroughs of the beat bus, as in these lines of
the placed report::

    Startpoint: west_beat_data[33] (input port clocked by pclk)
    Endpoint: east_beat_data[33] (output port clocked by pclk)
    -1.7   slack (VIOLATED)

The worst cclk path runs from ``u_tag.j0_read`` to ``u_tag.out_data[38]``
with 156 ps to spare; earlier runs on the evening's RTL had
``u_rx.desc_pop_ptr[0]`` to ``u_framer.segment_left`` as the worst, with
45 to 87 ps. No path calls for an RTL change at this stage.

3 Cause and fix
---------------

The first run used the plain timing tables and read +152 ps on cclk and
+12 ps on pclk. Read as sign-off reads them, the same layout gave -135 ps
and -252 ps, so the repairs had aimed at the wrong figure. With the aim at
sign-off set after the constraints in every stage, the repairs closed the
lane to the figures above.

The feedthrough budget was first 75 ps a lane, which synthesis already
missed by 13 ps. At 80 ps every placed beat and descriptor feedthrough still
missed by about 9 ps, since a buffered 74 um feedthrough takes 86 to 92 ps at
SS. The budget is now 90 ps a lane, which leaves 440 ps for the capture in
lane 7 and for the launch of lane 7's link word. The budgets are derived in
``constraints/psptx_lane_ports.sdc``.

==========================  ================  ================
Budget change               pclk WNS before   pclk WNS after
==========================  ================  ================
80 ps to 90 ps a lane       -8.9 ps           -2.2 ps
==========================  ================  ================

Each chain takes half of the cclk flops, a lockup latch and half of the pclk
flops, so that both chains end on the pclk tree of the lane's edge. In the
first stitch one chain ended on a cclk flop, and its scan_out path at the
top was a cclk to pclk crossing with a tighter bound.

4 Not run or not met
--------------------

Hold was not repaired: with ideal clocks 13 inputs read up to -6 ps, and the
tree is still to come. The clock tree, routing and extraction were not run.
``signoff run signoff/psptx_lane.toml --early`` on this DEF passed every
early check (lock, placement, exceptions, constrained, sdc: SIGNOFF
PARTIAL), once the configuration held the lane's port budgets, drivers and
loads. The synthesized and the placed netlist
were proved equal to the RTL by the equivalence checker (mode replace,
registers free, scan_en held at 0 for the placed netlist, glitches on clocks
and resets not looked at).
