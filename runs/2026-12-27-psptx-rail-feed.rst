.. ============================================================================
.. 2026-12-27-psptx-rail-feed.rst
.. Rail under the tag SRAM fed from both sides (run T13)
.. ============================================================================

Rail under the tag SRAM fed from both sides
===========================================

1 Cause
-------

The top's whole sign-off run of T12 gave ``ir_drop_pct`` 1.25%, the larger
of the two supplies, although its record gave 0.78%, the figure of VDD
alone. The drop on VSS had been 0.72% in T9. The sign-off command's
voltage file of T12 put the worst VSS points on one M1 rail, at y =
46.44 um, rising from 2.6 mV at the strip's west edge to 8.7 mV at
x = 14.96 um, where a clock leaf buffer, hold cells and repair buffers
stood in the row below. Elsewhere the highest VSS point read 5.0 mV, at
the supply pins of ``u_lane5``.

That rail is the top rail of the rows south of the tag SRAM, which stood
at y = 48.48 um with its 2 um halo starting at 46.48 um, 40 nm above the
rail. The grid generator ended the core's M5 straps at 45.92 um there, short
of the rail, so the rail was joined to the straps only at its west end,
14.12 um from its east end. Under the key SRAM and the egress buffers the
halo starts 124 nm above the last rail, and the straps reach it. In T12's
DEF this was the only rail of either level farther than 4.43 um from a via
to the straps.

2 Fix
-----

The floorplan now moves each SRAM down the 48 nm pin grid from the strip's
center line until the first rail outside its halo, south and north, is at
least 0.12 um from the halo's edge (``ram_rail_clearance``, commit
01d2918). The tag SRAM moved 48 nm south, to y = 48.432 um. The rail then
falls inside the halo and its row is taken out. The last rail south of the
halo lies 0.262 um below it and the first rail north of it 0.178 um above.
The other nine SRAMs keep their places.

The floorplan check now holds every rail at both levels to a via within one
M5 strap pitch (5.4 um) of every point (commit c17a4a3). On T12's placed
DEF it failed::

    MISS     psptx_rail_feed: 1346 rails, farthest point 14.12 um from a strap via (at most 5.4), on the VSS rail at y 46.44 um, x 0.54 to 14.96

and on T13's it passed::

    pass     psptx_rail_feed: 1346 rails, farthest point 4.43 um from a strap via (at most 5.4), on the VDD rail at y 113.13 um, x 185.60 to 201.69

3 Run T13
---------

T13 is T12's flow with that floorplan. It was built with ``make
top-finish`` (8 threads) in a separate clone from T12's synthesis and R6's
lane, and its results were moved under ``build/pd/psptx`` once the clone's
flow and the commit were the same. The lane's stages were not run again
(their stamps were rewritten to the new inputs by a make call whose layout
command did nothing): their inputs differ from R6's only in the top's branch
of the floorplan script. A clean rebuild ran them and gave R6's final DEF again, and T13's
final DEF and SPEF byte for byte, with SIGNOFF PASS at both levels against
the recorded figures (record 2026-12-26-clean-rebuild, section 6). The
clock-tree stage reported::

    spines: pclk delayed by 4 elements of BUFx16f_ASAP7_75t_SL, each unit func_ss 67.8 ps, func_ff 50.5 ps
    spines: pclk trimmed by 1 buffers of BUFx2_ASAP7_75t_R to func_ss 497.0 ps, func_ff 309.0 ps against func_ss 497.1 ps, func_ff 314.7 ps
    spines: func_ss: mean pclk arrival 497.5 ps in the hub, 494.0 ps in the lanes; aclk 494.1 ps

Global routing left 2 gcell edges over capacity, as in T12, and detailed
routing ended with no violation. The routing stage found the strip's lead
on the extracted wires at 15.6 ps at SS and 24.8 ps at FF in functional
mode and 0.6 and 18.3 ps in shift mode. The project's own checks (``make
own-checks``) read the following figures, given beside T12's.

===============================================  ===============  ===============
Figure                                           T12              T13
===============================================  ===============  ===============
pclk insertion, SS, flat                         573.4 ps         575.1 ps
pclk latency of the hub's registers, SS (ps)     514.2 to 565.7   517.4 to 566.9
pclk latency of the lanes' registers, SS (ps)    560.3 to 573.4   564.5 to 575.1
cclk insertion, SS, flat                         537.8 ps         536.7 ps
aclk insertion, SS                               544.2 ps         566.5 ps
pclk skew across the hierarchy, SS / TT / FF     59.3 / 55.0 /    57.7 / 57.8 /
                                                 59.3 ps          61.7 ps
Lane clock-pin spread, shift, SS / FF            54.8 / 37.2 ps   54.8 / 40.3 ps
Worst flat hold, functional mode, FF             +6.6 ps          +11.1 ps
Worst flat hold, shift mode, FF                  +10.0 ps         +11.1 ps
Hold-buffer area, top                            6.40%            6.67%
SLVT share, top                                  13.95%           11.46%
===============================================  ===============  ===============

The hold buffers by cause read crossing 1,434 cells (110.87 um2), macro pin
878 (66.88 um2), scan chain 398 (26.40 um2) and other 3,794 (272.65 um2),
476.8 of 7,148.0 um2 in all. The scan shift through all 18 chains of the
final netlists and the unknown-output check passed.

4 Sign-off
----------

T13 was signed off whole with ``signoff run signoff/psptx.toml --record``,
since its figures had moved from T12's recorded ones. The run ended as
follows::

    PASS  slack        48 of 48 items passed, 200 s
    PASS  ir           2 of 2 items passed, 458 s
    PASS  lvs          7 of 7 items passed, 628 s
    PASS  drc          3 of 3 items passed, 1221 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS psptx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures that moved are given in the following table.

===============================  ===============  ===============
Figure                           T12              T13
===============================  ===============  ===============
Static IR drop, VDD              0.78%            0.78%
Static IR drop, VSS              1.25%            0.72%
``ir_drop_pct`` (the larger)     1.25%            0.78%
Worst setup slack                +113.5 ps        +116.9 ps
Worst hold slack                 +10.0 ps         +12.3 ps
Cell area                        7,142.6 um2      7,148.0 um2
===============================  ===============  ===============

The worst setup path runs at SS from ``eg_tready`` into the egress skid
register, as in T12, and the worst hold path at FF between two registers of
``u_cmac`` in both modes. The worst VDD point is again at the tag SRAM's own
supply pins (5.5 mV), and the worst VSS point is now at the supply pins of
``u_lane5`` (5.0 mV). The routed layout is pictured in ``psptx-routed.png``.

5 What remains
--------------

With several corners loaded in one session, a divided clock can take the
slow corner's latency up to its divider at the fast corner too, and a flow
would then repair hold that sign-off does not see. On T13's final database
the aclk latency at FF came out the same, 261.5 to 325.2 ps, in a session
with SS and FF loaded, as the flow's repair stages load them, and in one
with FF alone.

The pclk insertion at SS has 24.9 ps of margin, and the lanes' latest
register sets it. The aclk insertion rose by 22.3 ps and the FF clock-pin
spread by 3.1 ps, for reasons that were not traced. The sign-off drop is
computed with every M9 strap of each supply held at the supply along its
length, which the chip's grid must provide (PSPTX Integration Notes,
pins, layers, blockages and supplies).
