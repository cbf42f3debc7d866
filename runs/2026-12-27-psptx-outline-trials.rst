.. ============================================================================
.. 2026-12-27-psptx-outline-trials.rst
.. SRAM arrangements for a smaller top outline
.. ============================================================================

SRAM arrangements for a smaller top outline
===========================================

1 Cause
-------

The top's outline of run T13 is 834.432 x 139.050 um, or 116,028 um2,
against a goal of at most 111,500 um2, and the top starts at 33.6% of its
free area against 52%. The strip is held that tall because the hub must hold
all ten SRAMs upright in one centered row, 193.78 um wide with its escape
room (PSPTX Specification, section 8.1). Six other arrangements were laid out
to placement, and those that placed were taken through the clock tree and
global routing, to find one that fits a smaller strip.

2 How the trials were run
-------------------------

Each trial ran the top's own stages from the floorplan on, in a worktree of
commit b6e5687 with the floorplan script of commit fe40344 and the
arrangement in its settings, 4 threads each. The outline of each trial was
written by hand. The top's netlist was T13's, from before the reset change of
record 2026-12-27-psptx-reset-edge, so the trials judge the floorplan and
not that change. The lane at each trial's size was run through its own
floorplan, pin and power stages, and its abstract was written from that
database with the routed lane's blockage of M1 to M6. The lane's timing views
were R6's. The trials' figures are therefore estimates for the lane's ports.

The trials are given in the following table. Free area is the outline less
the lanes, their channels, the east margin and the union of the SRAM halos.
Slacks are the flow's own at SS, at placement with ideal clocks and after
the tree and global routing with the built trees.

.. list-table::
   :header-rows: 1
   :widths: 8 22 18 12 40

   * - Trial
     - Lane (um), start
     - Strip (um)
     - Die (um2)
     - Arrangement of the hub
   * - A52
     - 76.032 x 130.680, 52.1%
     - 810.624 x 135.810
     - 110,091
     - hub 162.048 um; eight upright (key, egress 0 to 6) at the south edge;
       tag upright and egress 7 turned R90 along the north edge
   * - B
     - 74.304 x 131.760, 52.9%
     - 814.464 x 136.890
     - 111,492
     - hub 179.712 um; nine upright (key, egress 0 to 7) at the south edge
       from x = 6.048 um; tag upright at the north edge
   * - C
     - as B
     - as B
     - 111,492
     - as B, with the row at the north edge and the tag at the south edge
   * - D
     - as B
     - as B
     - 111,492
     - nine upright, centered; tag turned R90 at the north edge
   * - B2
     - 74.304 x 130.680, 53.3%
     - 814.848 x 135.810
     - 110,666
     - hub 180.096 um; as B from x = 4.032 um
   * - C2
     - as B2
     - as B2
     - 110,666
     - as C from x = 4.032 um

The figures of each trial are given in the following table. The top starts
at the share of its free area given in the second column.

.. list-table::
   :header-rows: 1
   :widths: 8 8 9 10 14 14 37

   * - Trial
     - Top start
     - Least density
     - Placement pclk (ps)
     - Tree setup, hold (ps)
     - Global route setup, hold (ps)
     - Result
   * - T13
     - 33.6%
     - 0.495
     - +90.5
     - -0.0, +0.8
     - +18.8, +5.1
     - signed off
   * - A52
     - 52.7%
     - 0.959
     - +30.2
     - -194.5, -166.9
     - stopped
     - hold repair stopped at -163.9 ps with the rows packed
   * - B
     - 41.3%
     - 0.671
     - +42.1
     - failed
     - not reached
     - the tree stage's global route failed
   * - C
     - 41.3%
     - 0.664
     - +96.0
     - +1.5, +0.2
     - +12.0, +5.0
     - routed globally, taken on
   * - D
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the power grid failed
   * - B2
     - 41.8%
     - 0.677
     - +39.3
     - -1.0, -31.4
     - -84.8, +5.3
     - overflow, ``eg_tready`` paths
   * - C2
     - 41.8%
     - 0.675
     - +76.5
     - -10.4, -110.6
     - failed
     - overflow at the west edge

The hubs of the trials are shown in ``psptx-outline-trials.png``, made by
``scripts/hub_pictures.sh`` from each trial's placed picture: A52, B and C in
the first row, D (its floorplan, as it failed before placement), B2 and C2 in
the second.

3 Findings
----------

A52 reaches 52% at both levels on paper, but the band over the lanes, which
the floorplan keeps for the spines, resets and scan, is a third of its free
area. The hub's logic is left with 6,225 um2 for about 5,830 um2 of placed
cells, and the placer's least feasible density was 0.959. After the tree,
hold repair found no room and stopped::

    [INFO RSZ-9480] Cells that make way do not mend hold here: a clock would lose over 5 % of the period in setup slack
    final |       0 |     386 |            0 |    +0.0% | -163.858 | -61169.220 | u_ingress.beat_data\[101\]$_DFF_P_/D

The trial was stopped in global routing. At 52% the hub cannot hold the
top's cells, so the top's utilization target and its die goal cannot both be
met with these SRAMs and this band.

B and C keep the nine 256x128 SRAMs upright in one row at an edge and fit the
die goal with the hub at 179.712 um. With the row at the south edge (B), the
wires from the hub's logic in the north rows to lane 0's west pins, which are
on M4 and which the SRAMs block, pass only the 5 um gap east of the row::

    [INFO GRT-1286] Routing has little room in the area from (171.6, 0.0) to (184.1, 32.5) um: 1128 nets must cross its edge, and at these settings the router counts 1249 tracks across it.
    [ERROR GRT-0116] Global routing finished with congestion.

With the row at the north edge (C), the logic stands in the rows south of
it, beside the egress pins and beside the lower half of lane 0's west edge,
and the tree and global routing closed at +12.0 ps of setup and +5.0 ps of
hold, against T13's +18.8 and +5.1 ps at the same stage. C was taken on as
run T15 (record 2026-12-27-psptx-outline).

D failed in the power stage: turned, the tag SRAM's M4 supply pins run north
to south, along the M5 straps of its macro grid, which then do not cross
them::

    [ERROR PSM-0069] Check connectivity failed on VSS.

B2 and C2 moved the row 2 um west, to give the east end more room and the
lane a strip of exactly 6:1. B2 then missed setup by 84.8 ps from
``eg_tready`` to the egress registers, which stand north of the row, 90 um
from their pins, and its global routing left an overflow of 1,261. C2
overflowed at the west edge, where the clock, reset, test and AXI4-Lite pins
meet the key SRAM's pins::

    [INFO GRT-1286] Routing has little room in the area from (0.0, 50.2) to (4.6, 112.9) um: 1127 nets must cross its edge, and at these settings the router counts 1316 tracks across it.

The floorplan check's rail-feed item read 5.43 um on A52, B and C, against
5.4 um, at a rail of the strip's north or south edge. It is read again on
C's full run (record 2026-12-27-psptx-outline).

4 Not run
---------

No trial was routed in detail, and none has a sign-off run. The pin access
of a turned SRAM, which A52 placed, was not tried by the detailed router.
