.. ============================================================================
.. 2026-12-26-psptx-hub-leaves.rst
.. Hub clock trees without BUFx4 leaves (run T12)
.. ============================================================================

Hub clock trees without BUFx4 leaves
====================================

1 Cause
-------

In run T11 (record 2026-12-26-psptx-spine-cell) the hub's latest pclk
register set the insertion at SS, 588.7 ps against the 600 ps target, while
the lanes' latest came at 574.7 ps. The latest hub registers were those of
the ingress fields queue, behind their clock gates. A timing session on
T11's final DEF and SPEF followed the clock path of the latest one back to
the port and read the late arrival at SS at each output::

    pclk_delay12906/Y                                   BUFx16f_ASAP7_75t_SL  206.2
    clkbuf_0__16067_/Y                                  BUFx12_ASAP7_75t_L    251.6
    clkbuf_2_0_0__16067_/Y                              BUFx8_ASAP7_75t_L     286.3
    clkbuf_3_0__f__16067_/Y                             BUFx12_ASAP7_75t_L    334.6
    clkbuf_leaf_2__16067_/Y                             BUFx12_ASAP7_75t_L    392.3
    clkbuf_leaf_6__16067_/Y                             BUFx12_ASAP7_75t_L    432.5
    u_ingress.gen_fields_entry[10].u_icg.u_cell/GCLK    ICGx8DC_ASAP7_75t_SL  463.9
    clkbuf_2_0__f__16144_/Y                             BUFx8_ASAP7_75t_L     534.7
    clkbuf_leaf_1__16144_/Y                             BUFx4_ASAP7_75t_L     586.2

The tree below the clock gate ended in a ``BUFx4`` leaf of 51 ps. The hub's
trees were therefore built from ``BUFx8`` and ``BUFx12`` alone
(``cts_buffers``, commit 3d6209d).

2 Run T12
---------

T12 is T11's flow with that buffer list. It was built with ``make
top-finish`` (8 threads) in a separate clone on T11's databases and R6's
lane, and its results were moved under ``build/pd/psptx`` once the clone's
flow and the commit were the same. The clock-tree stage reported::

    spines: pclk registers func_ss 333.4 ps, func_ff 195.8 ps against func_ss 491.4 ps, func_ff 311.8 ps, 0 delay elements so far
    spines: pclk trimmed by 1 buffers of BUFx2_ASAP7_75t_R to func_ss 495.7 ps, func_ff 308.7 ps against func_ss 491.4 ps, func_ff 311.8 ps
    spines: func_ss: mean pclk arrival 500.5 ps in the hub, 489.4 ps in the lanes; aclk 493.5 ps

The hub took the same four delay elements and trim buffer as in T11, and
its trimmed mean came 4.3 ps after the lanes' target at SS against T11's
14.2 ps. The latest hub register, again behind a clock gate of the fields
queue, now reads 565.7 ps at SS, through one stage fewer ahead of the gate
and two ``BUFx8`` stages below it.

The project's own checks (``make own-checks``) read the following figures,
given beside T11's.

===============================================  ===============  ===============
Figure                                           T11              T12
===============================================  ===============  ===============
pclk insertion, SS, flat                         588.7 ps         573.4 ps
pclk latency of the hub's registers, SS (ps)     526.1 to 588.7   514.2 to 565.7
pclk latency of the lanes' registers, SS (ps)    560.1 to 574.7   560.3 to 573.4
cclk insertion, SS, flat                         538.0 ps         537.8 ps
aclk insertion, SS                               568.8 ps         544.2 ps
pclk skew across the hierarchy, SS / TT / FF     62.6 / 53.6 /    59.3 / 55.0 /
                                                 58.5 ps          59.3 ps
Lane clock-pin spread, shift, SS / FF            56.9 / 42.7 ps   54.8 / 37.2 ps
Worst flat hold, functional mode, FF             +11.1 ps         +6.6 ps
Worst flat hold, shift mode, FF                  +11.1 ps         +10.0 ps
Hold-buffer area, top                            6.95%            6.40%
SLVT share, top                                  8.32%            13.95%
===============================================  ===============  ===============

The hold buffers by cause read crossing 1,706 cells (142.26 um2), macro pin
589 (40.09 um2), scan chain 353 (23.39 um2) and other 3,418 (251.16 um2),
456.9 of 7,142.6 um2 in all. The routing stage found the strip's lead on
the extracted wires at 15.4 ps at SS and 23.9 ps at FF in functional mode
and 0.4 and 18.9 ps in shift mode.

3 Sign-off
----------

T12 was signed off whole with ``signoff run signoff/psptx.toml --record``,
since its setup and hold slack and cell area had moved from T11's recorded
figures. The run ended as follows::

    PASS  slack        48 of 48 items passed, 207 s
    PASS  lvs          7 of 7 items passed, 720 s
    PASS  drc          3 of 3 items passed, 1496 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS psptx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its worst setup slack is +113.5 ps (T11: +90.1 ps), at SS from
``eg_tready``, and its worst hold slack +10.0 ps (T11: +12.3 ps), at FF
between two registers of ``u_regs``. The cell area is 7,142.6 um2 (T11:
7,074.0 um2) and the static IR drop 0.78% on VDD, as in T11, and 1.25% on
VSS, the larger, which the run reports as ``ir_drop_pct``. The VSS figure
was added to this record later, when record 2026-12-27-psptx-rail-feed
traced it to one rail under the tag SRAM. The routed
layout is pictured in ``psptx-routed.png``. The record check, which this
run left out, passed in the rebuild of T12 from a clean clone (record
2026-12-26-clean-rebuild, section 5), which gave the same final DEF and
SPEF.

4 What remains
--------------

The pclk insertion at SS has 26.6 ps of margin, and the lanes' latest
register sets it again. The worst flat hold in functional mode at FF fell
to +6.6 ps, and the SLVT share rose back to about T9's, for reasons that
were not traced. The trees below the fields queue's clock gates still take
two stages of about 70 ps each at SS.
