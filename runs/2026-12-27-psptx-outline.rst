.. ============================================================================
.. 2026-12-27-psptx-outline.rst
.. The north-row arrangement through routing (runs R8, T15, T16)
.. ============================================================================

The north-row arrangement through routing
=========================================

1 Runs
------

Trial C of record 2026-12-27-psptx-outline-trials routed globally within
the die goal, so it was built whole from the RTL of commit 7d3d0df, in a
worktree of its own with the flow of that commit and the outline rule and
arrangement below. The outline keeps the lane's width of 74.304 um, takes
the hub's least width for a row of nine upright SRAMs at the north edge
(179.712 um), and makes the lane the tallest on the 1.08 um grid at which
the strip stays within its goal of 111,500 um2: the lane is 74.304 x 131.760
um and the strip 814.464 x 136.890 um (5.95:1).

The lane at that size, run R8, was built from its synthesis and signed off
at its own level (the lock check was not applicable in the worktree):

====================================  ==================  ==================
Figure                                R6                  R8
====================================  ==================  ==================
Die (um2)                             9,950.8             9,790.3
Start utilization                     52.0%               52.9%
Setup and hold slack (sign-off)       +18.9 and +11.0 ps  +21.0 and +9.2 ps
Cell area (um2)                       6,376.7             6,266.6
Verdict                               SIGNOFF PASS        SIGNOFF PASS
====================================  ==================  ==================

2 T15: detailed routing failed at the west escape room
------------------------------------------------------

T15 placed, built its trees and routed globally at +18.9 ps of setup and
+3.3 ps of hold at SS and FF, without overflow, once the scan-order fix of
commit 7848df7 was in (an earlier T15 read -140.9 ps at global routing on
the ingress inputs, with the scan exits moved as in record
2026-12-27-psptx-reset-edge). Detailed routing left 60 violations after
its rounds, 42 of them shorts, and the extraction stopped::

    [WARNING DRT-9910] 60 violations are left after 7 rounds; this call does not close the route.
    [ERROR RCX-0577] 77 faults of the layout; no parasitics are kept.

Every violation lay between x = 5 and 10 um and y = 50 and 100 um, on M5
and M6: in the 6 um of escape room between the west edge and the key SRAM,
where the west pins (clocks, resets, test and AXI4-Lite, spread over the
whole edge) and the key SRAM's pins both had to pass.

3 T16: west pins below the row
------------------------------

T16 keeps the west pins to the stretch of the west edge that no SRAM faces,
below the row (2.0 to 48.7 um), and moves the tag SRAM 14 um from the west
edge, under the key SRAM, so that it faces no west pin either. Its top
stages ran at 7 threads. Detailed routing closed with no violation, and the
flow's last report read -1.7 ps of setup and -1.9 ps of hold. The sign-off
command's checks placement, structure, equiv and slack passed in a run of
their own::

    PASS  equiv        6 of 6 items passed, 68 s
    PASS  slack        42 of 42 items passed, 232 s
    figures: die_area_um2=1.1149e+05 core_area_um2=1.1134e+05 cell_area_um2=6941.4 period_ns=1 setup_slack_ns=0.13357 hold_slack_ns=0.009861

The project's clock-tree check then failed on the spread between each
lane's cclk and pclk pins in shift mode, and left the pclk insertion 1.1 ps
from its target::

    clock_tree/psptx/psptx_func/ss/pclk/insertion            598.9 ps (8632 pins)         <= 600 ps            PASS
    clock_tree/psptx/psptx_shift/ss/pin_spread               102.3 ps at u_lane4          <= 75 ps             FAIL
    clock_tree/psptx/psptx_shift/ff/pin_spread               64.7 ps at u_lane4           <= 50 ps             FAIL

The clock muxes stand beside the clock pins, which T16 put below the row,
so both spines start about 90 um south of the band that carries them along
the lanes, and their climb past the row's west end is not matched between
the two clocks.

4 Result
--------

The figures of the runs are given in the following table, against run T14,
which has T13's arrangement and the same RTL (record
2026-12-27-psptx-reset-edge).

====================================  ==================  ==================
Figure                                T14                 T16
====================================  ==================  ==================
Die (um2), goal 111,500               116,028             111,492
Top start utilization                 32.8%               41.5%
Sign-off setup and hold               +88.6 and +9.8 ps   +133.6 and +9.9 ps
pclk insertion at SS (600 ps)         575.3 ps            598.9 ps
Clock-pin spread, shift, SS and FF    59.4 and 42.9 ps    102.3 and 64.7 ps
Detailed routing violations           0                   0
====================================  ==================  ==================

T16 meets the die goal at both levels but misses one of the project's own
clock targets, so the layout that is signed off keeps T13's arrangement
(run T14), and the top's die goal stays open. Closing it needs the clock
muxes and the start of the spines near the band while the west pins keep
below the row, or a spine that takes both clocks up the same path.

5 Not run
---------

T16 had no whole sign-off run: crossings, DRC, LVS, IR drop, the benches on
its netlist and the record were not run on it. The flat timing and
hold-buffer checks were not run on it either.
