.. ============================================================================
.. 2026-12-25-psptx-place.rst
.. Top run from synthesis to detailed placement
.. ============================================================================

Top placement, first full-size run
==================================

1 Run
-----

The top was synthesized (RVT only) with ``psptx_lane`` as a black box and
taken through the same stages as the lane with ``make top-place``, on the
placed lane's abstract and SS timing view. Timing is at SS with ideal
clocks, scan flops, clock gates, 5% derates (10% on the SRAMs, which have a
typical view only) and the setup uncertainty, aimed at sign-off's reading.
The placed strip is pictured in ``psptx-placed.png``.

2 Results
---------

The figures of the run are given in the following table.

=================================  ========================  ============================
Item                               Figure                    Target
=================================  ========================  ============================
Cells after synthesis (own)        31,207 (9,608 regs)       about 19,000, at most 38,000
Cell area after synthesis (own)    5,057 um2
Strip outline                      834.432 x 139.050 um      6:1
Hub width                          199.680 um                about 180 um
Channels                           8 x 4.032 um              4 um, at most 12
Starting utilization               33.6%                     52%
Placed utilization                 40.4% of the free area
SLVT share (placed)                5.4%                      at most 35%
Worst setup slack, pclk            +52.3 ps                  about -62 ps or better
Worst setup slack, aclk            +341.6 ps                 about -125 ps or better
Worst setup slack, aclk_out ports  +845.7 ps
Total negative slack               0 ps
Scan chains                        4,799 and 4,798           2, balanced
Lockup latches                     2 (aclk to pclk)          one a chain
Lane chains on ports 2 to 17       16
scan_en tree                       520 buffers, 9,713 pins
=================================  ========================  ============================

The top has no cclk path of its own; cclk reaches only the lanes.

The paths that cross the strip close with the following slack (SS, ideal
clocks, through the lanes' views):

=========================================  ========
Path                                       Slack
=========================================  ========
Descriptor bus, hub to lane 7              +43.8 ps
Beat bus, hub to lane 7                    +182.1 ps
Lane 7 link word to the hub                +335.6 ps
=========================================  ========

The descriptor bus to lane 7 is the closest of them, the key bus that the
plan names as the first risk of the strip; the stage's own report gives
+52.3 ps on ``u_keycache.desc_data[148]`` to ``u_lane7``.

3 Cause and fix
---------------

In the first placement the hub's logic spilled along the 5 um band over the
lane row and into the margin east of lane 7, where the rows were free. A
descriptor register stood above lane 2, and its path to lane 7 spent 579 ps
before it reached lane 0::

    u_keycache.desc_data[148]$_DFFE_PP_/QN        77.7
    _40013_/Y (INVx2_ASAP7_75t_L)                263.7
    u_lane0/east_desc_data[148] (psptx_lane)     684.5
    u_lane7/west_desc_data[148] (psptx_lane)    1201.8
    -56.7   slack (VIOLATED)

Soft placement blockages now keep the band and the east margin for clock,
reset, test and scan buffers, so the hub's logic stays in the hub.

=============================  ================  ================
Change                         pclk WNS before   pclk WNS after
=============================  ================  ================
Band and east margin blocked   -56.7 ps          +71.4 ps
=============================  ================  ================

OpenROAD's timer, which sign-off uses, did not end its first timing update
when aclk was generated with the divider flop's clock pin as source (over
30 minutes at each corner, where the placement tool took seconds). With the
pclk port as source it takes seconds.

The RTL leaves the lanes' scan_out pins open and ties the top's scan_out
ports low. The stitch now drives scan_out[2 + 2L] and [3 + 2L] from lane L's
chains through a buffer beside the lane, and the floorplan check traces all
16 lane chains to their ports.

4 Not run or not met
--------------------

The top starts at 33.6% rather than 52%. The hub cannot be narrower than
its row of ten SRAMs (194 um with 2 um gaps and the escape room at its
ends), and the strip's height is set by the lanes at 52% and the 6:1 ratio,
so the top's free area is about one and a half times what 52% would give.
The floorplan check reports this miss.

Hold was not repaired, and the clock tree, routing and extraction were not
run. ``signoff run signoff/psptx.toml --early`` on this DEF passed lock,
placement, exceptions and constrained, and failed sdc only because the
configuration has no entry for the scan ports in functional mode and none
for aclk_out in shift mode. With those two entries added to a copy of the
configuration, every early check passed (SIGNOFF PARTIAL). An earlier early
run found the top's cclk to pclk bound matching no path, once both lane
chains ended on pclk; that bound moved to the SDC for flat timing.

The equivalence checker proved the synthesized and placed top equal to the
RTL until the RTL of 20:40, which takes the divider's clear from the
synchronized resets. Since then both jobs end INCONCLUSIVE (exit 2): the
divider's output clocks the aclk reset synchronizer, whose output clears the
divider, and the checker does not compare such a loop. The lane's netlists
are proved equal.
