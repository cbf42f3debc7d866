.. ============================================================================
.. 2026-12-25-first-synthesis.rst
.. Cell counts of the first syntheses by unit
.. ============================================================================

First synthesis, cell counts by unit
====================================

1 Runs
------

Each level was first synthesized at the SS corner on RVT cells, with its units
kept apart so that they could be counted, before the flow's own synthesis. The
lane was counted at three values of ``GHASH_DIGIT``. The top was counted with
the lanes as black boxes. These were trial runs on the RTL of the evening of
2026-12-25, before the fixes to the commit logic and to the clock and reset
flops. The flow's flat synthesis of the same day gives the figures in
section 3.

2 Counts
--------

The lane's units are given in the following table, in cells.

=========================================  ========  ========  ========
Unit                                       16 bits   24 bits   32 bits
=========================================  ========  ========  ========
``psptx_lane_aes`` (20 S-boxes of 321)     9,772     9,796     9,774
``psptx_lane_ghash``                       5,192     7,184     9,164
``psptx_lane_framer``                      2,681     2,687     2,677
``psptx_lane_tag``                         2,266     2,283     2,237
``psptx_lane_queue`` (record queue)        1,019     1,003     1,004
``psptx_lane_crypt``                       961       959       963
``psptx_lane_rx`` with FIFO and resets     5,550
``psptx_lane_tx`` with FIFO                3,890
``psptx_lane`` (feedthrough buffers)       635
Total                                      32,056    34,074    35,965
=========================================  ========  ========  ========

``GHASH_DIGIT`` is set to 16, the smallest value that the specification
allows, because the lane is already 14% above the planned 28,000 cells at that
value. The excess lies in the 20 S-boxes of the AES round pipeline and key
expansion and in the two crossing FIFOs, which hold 16 beats of 137 bits and
16 frame beats of 136 bits in flops. No function was cut or added to reach a
size.

The top's own units are given in the following table.

=========================================  ========
Unit                                       Cells
=========================================  ========
``psptx_clocks``                           34
``psptx_regs``                             2,656
``psptx_ingress``                          7,875
``psptx_keycache`` (2 SRAMs)               3,735
``psptx_cmac``                             8,924
``psptx_egress`` (8 SRAMs)                 9,152
``psptx`` (glue)                           71
Total (9,603 registers)                    32,447
=========================================  ========

The top is 71% above the planned 19,000 cells and below the ceiling of
38,000. The largest items are the fields queue in ``psptx_ingress``
(16 entries of 187 bits, about 6,000 cells), which the plan's estimate did not
hold, and the 20 S-boxes of the CMAC unit's iterative AES core.

3 Flow synthesis
----------------

The flow's flat synthesis (``make synth-lane`` and ``make synth-top``) gave
31,241 cells (9,418 registers) for the lane and 31,207 (9,608 registers) for
the top's own logic, as runs 2026-12-25-psptx_lane-place and
2026-12-25-psptx-place record.
