.. ============================================================================
.. 2026-12-25-psptx-route.rst
.. First top run through the clock tree and routing
.. ============================================================================

Top clock tree and routing, first try
=====================================

1 Run
-----

The top was placed again on the routed lane's abstract and SS view, and
taken through the clock tree, global and detailed routing and fillers with
``make top-finish``. It repairs in functional mode (``constraints/psptx_func.sdc``)
at SS and FF, with the settings of the lane. The tree was the builder's own,
with no spines, no matching of the hub to the lanes and the SRAM clock pins
left on the tree. The run stopped at extraction, and no sign-off was run on
the top.

2 Results
---------

The figures of the run are the flow's own and are given in the following
table.

=================================  ===================  ==========================
Item                               Figure               Target
=================================  ===================  ==========================
pclk tree latency (SS)             510 to 806 ps        matched to the lanes
pclk tree skew (SS)                297 ps
cclk tree latency (SS)             539 to 542 ps
Worst setup slack at global route  -669 ps              at least 0
Worst hold slack at global route   +1.1 ps (FF)         at least 0
Global route congestion            2 gcells             0
Router violations                  48                   0
Design area at global route        101,619 um2 (88%)
=================================  ===================  ==========================

3 Cause
-------

The worst paths run from the west scan ports to the lanes' scan inputs, which
the top bounds to one cclk period. The port's budget counts from a hub
register about 840 ps down the pclk tree, and the wire to lane 7 takes
another 660 ps::

    250.0 1092.6 v input external delay
      0.0 1092.6 v scan_in[16] (in)
     97.8 1749.6 v u_lane7/scan_in[0] (psptx_lane)
    -669.3   slack (VIOLATED)

The router left 48 markers, all within 0.1 um of the north and south edges.
They lie between the edge pins on M4 and M5 and the supply straps that run
to the die edge (the top's rows have no margin in y), or between
neighbouring pins::

    Violations left: 12 Lef58EolKeepOut on M5, 12 Short on M5, 10 Metal Spacing on M5,
    6 Lef58EolKeepOut on M4, 2 Corner Spacing on M4, 2 Lef58SpacingEndOfLine on M4,
    2 Metal Spacing on M4, 1 Lef58EolKeepOut on M3.

Extraction refused the layout for these shorts (RCX-0577), so no SPEF or
GDS of the top was written. Global routing also left two gcells of the north
band over capacity, each with three routes where one track is free, on
leaf nets of a gated clock's tree.

4 Not run or not met
--------------------

The planned trees (cclk and pclk spines in the north band, the hub's pclk
tree matched to the lanes' arrival, aclk from the divider and the SRAM clock
pins joined after the tree) were not built. The supply straps must stop
short of the edge pins, or the pins must move off M5, before the top can
route clean. The top's sign-off was not run.
