.. ============================================================================
.. 2026-12-25-psptx_lane-route.rst
.. Lane run from placement to sign-off
.. ============================================================================

Lane routing and first full sign-off
====================================

1 Run
-----

The placed lane was taken through the clock tree, global and detailed
routing, fillers, extraction and the GDS merge with ``make lane-finish
lane-gds``, then written as an abstract and three timing views with ``make
lane-abstract``. From the tree on, every stage times four scenes in one
session: functional mode (``constraints/psptx_lane_flow.sdc``, test controls
free) and shift mode, each at SS and FF. Hold is repaired with a margin of
2 ps. Routing uses M2 to M6, with the supply pins on M6. The routed lane is
pictured in ``psptx_lane-routed.png`` until the
layout of 2026-12-26 replaced the picture.

The layout of 22:24 was signed off three times with ``signoff run
signoff/psptx_lane.toml``, and only the configuration changed between the
runs. The first run took 7 min 48 s. The second recorded the figures
(``--record``), and the third, which took 8 min 32 s, passed every check
(SIGNOFF PASS).

2 Results
---------

The figures of the first full sign-off run are given in the following
table.

=================================  ===================  ==========================
Item                               Figure               Target
=================================  ===================  ==========================
Cells placed (taps, fill aside)    47,265               at most 56,000
Registers                          9,418
Cell area                          7,081 um2
Utilization                        73.2%
Setup slack, func, SS              +0.3 ps              at least 0
Setup slack, func, FF              +39.9 ps             at least 0
Hold slack, func and shift, FF     +9.8 ps              at least 0
Hold slack, func and shift, SS     +28.3 ps             at least 0
Setup slack, shift, SS             +810.6 ps            at least 0
Clock latency (cclk, SS)           273 ps               about 200 ps
Clock skew                         50 ps                under 80 ps
Clock slew at the registers        37 ps                at most 60 ps
Router violations                  0                    0
DRC violations                     0                    0
Wire length                        266,774 um
IR drop                            0.22%                at most 1.5%
Power (workload, TT)               9.92 mW
=================================  ===================  ==========================

The tree builder reported the cclk and pclk trees as follows::

    [INFO CTS-0901]  Latency 273.6 - 296.7 ps, skew 23.1 ps, largest slew at a register 49.8 ps
    [INFO CTS-0901]  Latency 236.6 - 249.3 ps, skew 12.7 ps, largest slew at a register 49.9 ps

Hold repair added 12,126 buffers in the clock tree stage and 117 at global
route, most of them on the SI pins of neighbouring flops in the chains and
on shift-mode paths between the cclk and pclk trees, which sclk drives
together.

3 Cause and fix
---------------

The first layouts timed the port budgets against a reference register
(``at_mean_arrival``). That register's clock path takes the 5% derates at
both ends of a port path, late at the launch and early at the capture, so
a feedthrough lost about 38 ps at SS to a tree that its two ends share::

    258.7  258.7   clock network delay (propagated)
    780.0 1038.7 v input external delay
    ...
    221.0 1471.0   clock network delay (propagated)
    -36.5   slack (VIOLATED)

The lane's port SDC now adds the mean clock arrival to each budget as a
number (``mean_clock_arrival``). Sign-off restates such delays against the
same mean, so the budgets are unchanged. Because one SDC value serves every
corner of a session, the flow reads the SDC once for each scene with that
scene's mean, and reads the budgets again after each new estimate or
extraction.

The first numeric layout still missed at sign-off, as the following lines of
its slack check show::

    fail setup/func/SS: -0.076802 ns, scan_in[1] to u_ghash.hash_key[43]$_DFF_P_/SI
    fail output_setup/func/SS: -0.010695 ns, west_desc_data[129] to east_desc_data[129]
    fail hold/shift/SS: -0.009519 ns, u_rx.gen_entry[1].fields[57]$_DFF_P_/QN to u_framer.cookie[34]$_DFF_P_/D

Three changes closed them. The means had been taken right after the
database was read, before any parasitics, and were about 100 ps short at
SS, so that every input was padded for hold. Both chains start on cclk
flops, so ``scan_in`` now counts from cclk, while ``scan_out`` still counts
from pclk. Shift mode joined the repair scenes, because its paths between
the two trees have no hold check in functional mode.

The following table gives sign-off's slacks before and after these changes.

=================================  ================  ================  ================
Check (sign-off, slack only)       Reference pin     Numeric, first    Numeric, final
=================================  ================  ================  ================
setup, func, SS                    -81.9 ps          -76.8 ps          +0.3 ps
output setup, func, SS             -3.5 ps           -10.7 ps          met
hold, shift, SS                    -54.8 ps          -9.5 ps           +28.3 ps
hold, func, FF                     met               +9.7 ps           +9.8 ps
=================================  ================  ================  ================

The earlier two layouts were also checked for electrical and parasitics.
The lockup latches' output nets carried their latches' names and were read
without parasitics, so they are renamed in the clock tree stage. Fifteen
inputs met logic without a buffer, so a buffer is put on every such input
once the routed repair has placed its hold buffers.

4 Not run or not met
--------------------

The first full run failed three checks, as its report gives::

    fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, scan_lockup_1_0
    fail unlisted/func: 9217 crossings with no [[crossing]] entry
    error run: runs/signoff.csv has no row for psptx_lane: run once with --record, and commit it

The lockup latches are now listed under ``[[allow]]`` and the crossings under
four ``[[crossing]]`` entries, each with its reason. The second run still
failed crossings, because the synchronizers' synchronous resets (the
handshake's held resets) were not named under ``gated_by``. With them, the
third run passed every check::

    SIGNOFF PASS psptx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Setup at SS is met by only 0.3 ps, so any change to the layout must be
signed off again. The flow's own estimate read the feedthroughs up to 31 ps
worse than sign-off did, so the repairs spent buffers on misses that
sign-off does not see. Clock latency is about 70 ps over the plan's
200 ps, because the clock gates of the FIFOs and units add levels below
them. No shallower tree was tried. The flow ran no equivalence job on the
routed netlist. Sign-off's own equivalence check passed, with scan_en and
test_mode held at 0 and the scan outputs not compared. ASAP7 has no antenna
rules, so antenna repair had nothing to do.
