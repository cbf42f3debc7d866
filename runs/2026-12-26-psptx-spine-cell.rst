.. ============================================================================
.. 2026-12-26-psptx-spine-cell.rst
.. Spine repeaters of BUFx12f at the top (run T11)
.. ============================================================================

Spine repeaters of BUFx12f at the top
=====================================

1 Cause
-------

In run T9 the pclk insertion at SS was 595.2 ps against the 600 ps target,
at the lanes' registers, and the spread between a lane's two clock pins in
shift mode kept 3.2 ps of its 50 ps budget at FF. The spine took most of
both. On T9's extracted wires its late arrival at SS reached 39.1 ps at
the pclk mux's output and 380.2 ps at the pin of ``u_lane7``, through
eleven ``BUFx16f`` repeaters about 74 um apart. Each stage took about
31 ps, of which about 24 ps was the buffer and 8 ps the wire.

The spine's masters were swapped in a timing session on T9's final DEF and
SPEF, with the wires left as they were, and the late arrival at the pin of
``u_lane7`` at SS was read for each cell, as the following table gives.

======================  ===============  ===================================
Repeater                Arrival (ps)     Note
======================  ===============  ===================================
``BUFx16f`` (T9)        380.2
``BUFx12f``             359.6            same input load as ``BUFx16f``
``BUFx6f``              403.4
``BUFx10``              415.5
``BUFx24``              427.4
``INVx13``              343.2            odd stage count, so the pin sees
                                         the other edge; one more stage is
                                         needed
======================  ===============  ===================================

Both buffers load the wire with 2.34 fF at their input. A stage of the
spine drives only its wire and the next input, well below either buffer's
limit (368.6 fF for ``BUFx12f``), so the larger output stage of ``BUFx16f``
adds to its own delay more than it takes off the wire's. The chain of
inverters would gain little over ``BUFx12f`` once a stage is added for the
edge. With the placement's parasitics, taking out every other
repeater of the trunk moved the ``BUFx12f`` arrival by less than 1 ps, so
the 80 um step was kept.

2 Run T11
---------

T11 is T9's flow with ``spine_buffer_cell`` set to ``BUFx12f_ASAP7_75t_SL``
(commit 31526a6). It was built with ``make top-finish`` (8 threads) in a
separate clone whose build folder held T9's databases and the lane of run
R6, and its results were moved under ``build/pd/psptx`` once the clone's
flow and the commit were the same. Up to detailed placement its DEFs are
those of T9, byte for byte. The clock-tree stage reported::

    spines: pclk registers func_ss 481.6 ps, func_ff 302.0 ps against func_ss 493.6 ps, func_ff 313.1 ps, 4 delay elements so far
    spines: pclk trimmed by 1 buffers of BUFx2_ASAP7_75t_R to func_ss 507.8 ps, func_ff 314.6 ps against func_ss 493.6 ps, func_ff 313.1 ps
    spines: func_ss: mean pclk arrival 510.8 ps in the hub, 490.4 ps in the lanes; aclk 514.1 ps

The lanes' target fell by 14.9 ps at SS against T9 (508.5 ps), but the
hub took the same four delay elements and trim buffer, which overshot the
target by 14.2 ps at SS, so the hub's tree is T9's. The routing stage found
the strip's lead on the extracted wires at 3.0 ps at SS and 17.9 ps at FF
in functional mode and -15.8 and 9.7 ps in shift mode (T9: 20.3, 33.1, 3.3
and 27.6 ps).

The project's own checks (``make own-checks``) read the following figures,
given beside T9's.

===============================================  ===============  ===============
Figure                                           T9               T11
===============================================  ===============  ===============
pclk insertion, SS, flat                         595.2 ps         588.7 ps
pclk latency of the lanes' registers, SS (ps)    583.0 to 595.2   560.1 to 574.7
pclk latency of the hub's registers, SS (ps)     524.1 to 586.8   526.1 to 588.7
cclk insertion, SS, flat                         556.0 ps         538.0 ps
aclk insertion, SS                               561.6 ps         568.8 ps
pclk skew across the hierarchy, SS / TT / FF     71.2 / 73.9 /    62.6 / 53.6 /
                                                 78.6 ps          58.5 ps
cclk skew across the hierarchy, SS               22.5 ps          22.6 ps
Lane clock-pin spread, shift, SS / FF            64.5 / 46.8 ps   56.9 / 42.7 ps
Worst flat hold, every mode and corner           +7.7 ps (FF)     +11.1 ps (FF)
Hold-buffer area, top                            6.44%            6.95%
SLVT share, top                                  14.22%           8.32%
===============================================  ===============  ===============

3 Sign-off
----------

T11 was signed off whole with ``signoff run signoff/psptx.toml --record``,
since its setup slack and cell area had moved from the figures recorded
for T9. The run ended as follows::

    PASS  crossings    6 of 6 items passed, 110 s
    PASS  slack        48 of 48 items passed, 203 s
    PASS  ir           2 of 2 items passed, 507 s
    PASS  lvs          7 of 7 items passed, 670 s
    PASS  drc          3 of 3 items passed, 1340 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS psptx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its worst setup slack is +90.1 ps (T9: +109.4 ps) and its worst hold slack
+12.3 ps (T9: +12.5 ps), the cell area 7,074.0 um2 (T9: 7,185.9 um2) and
the static IR drop 0.78% on VDD, as in T9. The drop on VSS was not read,
and the run's report has since been overwritten. The routed layout was pictured
in ``psptx-routed.png`` until run T12 (record 2026-12-26-psptx-hub-leaves)
took its place. The record check, which compares a run with these
figures, was left out of this run. It passed in the rebuild of T11 from a
clean clone (record 2026-12-26-clean-rebuild, section 4), which gave the
same final DEF and SPEF.

4 What remains
--------------

The pclk insertion at SS now has 11.3 ps of margin, and the hub's latest
register sets it, while the lanes' latest comes 14.0 ps earlier. The hub's
own tree spreads its registers over 62.6 ps, and its delay elements of
about 67 ps at SS are coarse against the gap that they close. The
hold-buffer area of the top rose by 0.51 points of cell area. By the hold
check's causes the buffers compare as the following table gives.

==============  ==========================  ==========================
Cause           T9                          T11
==============  ==========================  ==========================
crossing        1,337 cells, 110.65 um2     1,306 cells, 108.58 um2
macro pin       586 cells, 42.84 um2        723 cells, 49.75 um2
scan chain      449 cells, 30.31 um2        495 cells, 32.03 um2
other           3,769 cells, 279.05 um2     4,321 cells, 301.31 um2
total           462.8 of 7,185.9 um2        491.7 of 7,074.0 um2
==============  ==========================  ==========================

Of the 0.51 points, about 0.10 come from the smaller cell area and the rest
from 28.9 um2 more hold buffers, most of them on paths of no named cause.
A count of each hold chain by the first named cell that it drives, in a
session that read both final DEFs, puts the rise in gates that synthesis
left unnamed (1,942 cells and 146.5 um2 against 1,684 and 130.1 um2), in
``u_regs`` (55.9 against 48.6 um2) and in ``u_egress`` (38.1 against
31.0 um2), while ``u_cmac`` fell (18.6 against 23.8 um2). The egress
buffers take the lanes' link, whose launching registers in the lanes now
see pclk about 20 ps earlier against a hub tree that did not move, which
would explain its share; that is reasoning, and the paths were not timed
one by one. The pin spread's budget at FF keeps 7.3 ps.

The top's SLVT share fell from 14.22% to 8.32% of its cells (6,925 to
4,062 cells, counted in both final DEFs) across its logic, for example
``AO32x1`` from 489 SLVT cells to 105 and ``BUFx6f`` from 368 to 105, with
the same repair settings. Which paths the repair swapped in T9 and not in
T11 was not traced.
