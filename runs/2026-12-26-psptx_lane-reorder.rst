.. ============================================================================
.. 2026-12-26-psptx_lane-reorder.rst
.. Lane with its scan chains in the order of the clock tree (run R5)
.. ============================================================================

Lane with scan chains in tree order, signed off
===============================================

1 Run
-----

The lane was rebuilt from its clock-tree stage to GDS and its three timing
views with ``make lane-gds lane-abstract`` (8 threads) on the flow of commit
80a419d, and signed off whole three times: a first run on the new layout, a
second with ``--record`` once the cell area and wire length had moved past
the recorded figures, and a third that compared against them. A rerun of
the same stages, after a change to the ordering script's search depth that
does not touch this lane, gave the same DEF, netlist and GDS (same SHA-256).
Making the lane's picture later streamed the GDS again from that DEF, into a
file whose bytes differ, and a fourth whole run on that GDS, the one that
the top of run T6 merges, passed with the recorded figures compared (27
passed). The routed lane is pictured in ``psptx_lane-routed.png``.

The run changed one thing against run R4 (record
2026-12-26-psptx_lane-route): once the clock tree is built, each run of a
scan chain between its lockup latches is put in the order of a depth-first
walk of its tree, nearest branch first (``flow/scan_order.tcl``, called from
the clock-tree stage). An analysis of R4's layout at FF in shift mode, by a
script kept outside the repository, had found that 6,237 of the 6,474 links between flops on
different leaves carried a hold buffer, against 30 of the 2,238 links
within one leaf, and the skew between the two flops of a buffered link was
0.3 ps on average, so the buffers paid for the derated difference of two
branches that share only the root, not for skew. The stage's report
(``scan_order.txt``) reads::

    run         flops  leaves0  leaves1    length0    length1 last
    0            3098     2031      139       6436       6960 u_record_queue.g_word\[0\].word\[55\]$_DFF_P_
    1            3097     2328      163       6403       8432 u_tx.u_egress_fifo.gen_word\[2\].word\[94\]$_DFF_P_
    2            1610     1345      118       3136       4330 u_tx.u_egress_fifo.u_wr_gray_sync.stage\[3\]$_DFF_P_
    3            1609     1468      118       3132       5672 u_tx.ret_data\[30\]$_DFF_P_
    total        9414     7172      538      19107      25394

(links between leaves before and after, and the links' length in um.)

2 Results
---------

The figures of the whole sign-off run are given in the following table.

=================================  ======================  ==========================
Item                               Figure                  Target
=================================  ======================  ==========================
Verdict                            SIGNOFF PASS            PASS
Cells placed (taps, fill aside)    36,107                  at most 56,000
Cell area                          6,158 um2               (6,617 um2 in R4)
Utilization                        63.3%
Setup slack, worst (func)          +22.4 ps (SS, port      at least 0
                                   to port)
Hold slack, worst (func, FF)       +8.1 ps                 at least 0
Setup slack, shift, SS             +4,653.8 ps             at least 0
Clock slew (TT)                    31.4 ps                 60 ps
Router and DRC violations          0 and 0                 0
Wire length                        263,563 um              (256,875 um in R4)
IR drop                            0.24% VDD, 0.31% VSS    at most 1.5%
Power (workload, TT)               9.63 mW                 (9.75 mW in R4)
=================================  ======================  ==========================

The second run ended as follows::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS psptx_lane: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

The third run ended as follows::

    PASS  slack        36 of 36 items passed, 116 s
    PASS  lvs          7 of 7 items passed, 153 s
    PASS  routing      6 of 6 items passed, 232 s
    PASS  drc          3 of 3 items passed, 293 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS psptx_lane: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults

The project's checks on this layout read as follows (hold buffers at FF in
func mode, clock trees at SS in func mode)::

    hold_buffers/psptx_lane/scan_chain   135 cells 8.41 um2
    hold_buffers/psptx_lane/other        2084 cells 154.75 um2
    hold_buffers/psptx_lane/area         2.65% (2219 cells 163.2 of 6158.1 um2) <= 8.0%   PASS
    clock_tree/psptx_lane/psptx_lane_func/ss/cclk/insertion  251.0 ps (6199 pins)  <= 600 ps  PASS
    clock_tree/psptx_lane/psptx_lane_func/ss/cclk/skew       29.6 ps               <= 80 ps   PASS
    clock_tree/psptx_lane/psptx_lane_func/ss/pclk/insertion  214.0 ps (3221 pins)  <= 600 ps  PASS
    clock_tree/psptx_lane/psptx_lane_func/ss/pclk/skew       7.8 ps                <= 80 ps   PASS
    slvt_share/psptx_lane                6.66% (2405 of 36107)   <= 35.0%   PASS

3 Not met
---------

The lane's clock tree takes 251.0 ps (cclk) and 214.0 ps (pclk) within the
lane at SS, against the 200 ps share of the insertion target that the
specification gives the lane; the whole insertion is held by the top's
checks.

The mutant run notes one survivor, the ``aes_ready`` mutant listed in the
PSPTX Verification Plan, section 6, with its reason.
