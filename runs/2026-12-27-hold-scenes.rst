.. ============================================================================
.. 2026-12-27-hold-scenes.rst
.. Surplus hold buffers traced through the flow's repair scenes
.. ============================================================================

Surplus hold buffers across the repair scenes
=============================================

1 Question
----------

The hold-buffer check names a cause for every hold buffer in one session,
the functional mode at FF. Its largest class at both levels is
``surplus``: buffers whose worst hold path meets hold in that session
without its hold cells (R6: 2,523 cells, 191.96 um2; T14: 2,498 cells,
176.81 um2). The flow repairs hold in four scenes, both modes at SS and FF,
with the margins of its settings (2 ps in the lane, 5 ps at the top) and
the sign-off aim of the tools' hook. This record asks which of those
buffers another scene needs.

2 Runs
------

The check was run on the final layouts of R6 and T14 in each of the four
scenes, with the SDC files that the flow repairs against (for the lane
``constraints/psptx_lane_flow.sdc`` and
``constraints/psptx_lane_shift_flow.sdc``, which takes each lane clock
pin's sclk as a clock of its own across the spread budget; for the top
``constraints/psptx_func.sdc`` and ``constraints/psptx_shift.sdc``) and
``CHECK_HOLD_LIST`` set, and ``scripts/hold_scenes.py`` compared the
lists, as ``make hold-scenes`` does (commit a4dfb42). The check reads the
plain tables of the extracted wires, without the sign-off aim and without
the flow's margins.

3 Results
---------

The buffers that the functional mode at FF counts as ``surplus`` are
split in the following table.

==========================================================  ============  ============
Buffers                                                     Lane (R6)     Top (T14)
==========================================================  ============  ============
Surplus in the functional mode at FF                        2,519 (a)     2,498
Needed in shift mode at FF alone                            839           14
Needed in shift mode at FF and SS                           651           2
Needed in no scene                                          1,029         2,482
... of which keep 10 ps or more of hold slack without
their cells in every scene                                  1,003         2,099
... keep 5 to 10 ps                                         8             183
... keep under 5 ps                                         18            200
==========================================================  ============  ============

(a) With the flow's functional SDC; the sign-off command's SDC, which the
make target of the check reads, counts 2,523.

In the lane, 1,490 of the surplus buffers serve the flow's shift mode, in
which the paths between the lane's cclk and pclk trees meet the spread
between its two clock pins (PSPTX Specification, clock structure); they
are needed, and the check's single session did not show it. The other
1,029 in the lane and nearly all of the top's are needed in no scene by
the plain tables, most of them with 10 ps or more to spare.

4 Not known
-----------

Why the flow put those buffers in was not tested. Two causes stand: the
flow's hold repair times with the sign-off aim, whose coupling factor makes
early edges earlier than the plain tables do, and it repairs at the clock
tree stage on estimated wires (4,151 of the top's buffers) and at global
route (1,559), before the routed wires and the final clock arrivals. Hold
repair without the aim, or a pass that removes buffers whose paths keep
their margin without them on the routed layout, was not tried; either
would change the layouts of release 1.0.
