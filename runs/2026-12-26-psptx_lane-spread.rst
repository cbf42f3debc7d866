.. ============================================================================
.. 2026-12-26-psptx_lane-spread.rst
.. Lane repaired for the spread between its clock pins in shift mode (run R6)
.. ============================================================================

Lane repaired for the spread between its clock pins
===================================================

1 Run
-----

The lane was built to GDS and its three timing views with ``make lane-gds
lane-abstract`` (8 threads) on the flow of commit da3354c, and signed off
whole twice with ``signoff run signoff/psptx_lane.toml``: a first run with
``--record``, since the cell area had moved past the figures recorded for
run R5, and a second that compared against them. Every stage ran again,
because the lane's settings changed. The routed lane is pictured in
``psptx_lane-routed.png``.

The lane was then built again from its global route on the flow of commit
89069cf, whose routing script changed only in a block that the lane skips:
the DEF, the netlist and the three timing views came out the same (SHA-256
177e3d75..., 8e616041... for DEF and netlist), and the GDS was streamed
anew (SHA-256 6f17f164...). A third whole run on that GDS, the one that the
top of run T8 merges, compared against the recorded figures and passed (27
passed).

The run changed one thing against run R5 (record
2026-12-26-psptx_lane-reorder). Flat timing of the top of run T6 had found
3,164 hold misses inside the lanes at FF in shift mode (worst -32.1 ps), all
on paths from a lane's pclk tree to its cclk tree: in shift mode sclk comes
to the two clock pins through two spines, and the pclk pins' earliest
arrival led the cclk pins' latest by 113.9 ps at SS and 74.7 ps at FF
(``report_arrival`` on T6's layout with both netlists and their SPEF),
while the lane's own constraints take the two pins as one clock. In shift
mode the layout now reads ``constraints/psptx_lane_shift_flow.sdc``, which
gives each pin's sclk a clock of its own with the top's budget between them
(75 ps at SS and 50 ps at FF either way, plus the clocks' own 10 ps) as the
hold uncertainty; sign-off still reads the lane's shift-mode file. The top
of run T8 (record 2026-12-26-psptx-strip) meets that budget by feeding the
three clock muxes' sclk inputs from one net.

The clock-tree stage's hold repair reported::

    [INFO RSZ-0046] Found 2023 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3774 hold buffers.

A first build of this run took 125 ps at SS and 85 ps at FF from the pclk
tree to the cclk tree alone, which the top as it stood in run T6 would
have needed; its clock-tree stage inserted 5,826 hold buffers (+7.9% of
cell area) and it was stopped there.

2 Results
---------

The figures of the sign-off runs are given in the following table.

=================================  ======================  ==========================
Item                               Figure                  Target
=================================  ======================  ==========================
Verdict                            SIGNOFF PASS            PASS
Cells placed (taps, fill aside)    38,867                  at most 56,000
Cell area                          6,377 um2               (6,158 um2 in R5)
Setup slack, worst (func)          +18.9 ps (SS, port      at least 0
                                   to port)
Hold slack, worst (func, FF)       +11.0 ps                at least 0
Clock slew (TT)                    32.8 ps                 60 ps
Wire length                        266,733 um              (263,563 um in R5)
IR drop                            0.28% VDD, 0.25% VSS    at most 1.5%
Power (workload, TT)               9.80 mW                 (9.63 mW in R5)
=================================  ======================  ==========================

The worst slacks by mode and corner are given in the following table.

=======  =========  =========  =========  =========  =========  =========
Mode     Setup SS   Hold SS    Setup TT   Hold TT    Setup FF   Hold FF
=======  =========  =========  =========  =========  =========  =========
func     +18.9 ps   +29.4 ps   +34.2 ps   +17.3 ps   +43.1 ps   +11.0 ps
shift    +928.0 ps  +29.4 ps   +947.1 ps  +17.3 ps   +958.0 ps  +11.0 ps
=======  =========  =========  =========  =========  =========  =========

The first run ended::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS psptx_lane: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

and the second::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS psptx_lane: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults

The project's checks on this layout read as follows (hold buffers at FF in
func mode, clock trees at SS in func mode)::

    hold_buffers/psptx_lane/scan_chain   168 cells 10.72 um2
    hold_buffers/psptx_lane/other        4688 cells 351.04 um2
    hold_buffers/psptx_lane/area         5.67% (4856 cells 361.8 of 6376.7 um2) <= 8.0%   PASS
    clock_tree/psptx_lane/psptx_lane_func/ss/cclk/insertion  221.7 ps (6199 pins)  <= 600 ps  PASS
    clock_tree/psptx_lane/psptx_lane_func/ss/cclk/skew       16.4 ps               <= 80 ps   PASS
    clock_tree/psptx_lane/psptx_lane_func/ss/pclk/insertion  214.4 ps (3221 pins)  <= 600 ps  PASS
    clock_tree/psptx_lane/psptx_lane_func/ss/pclk/skew       8.1 ps                <= 80 ps   PASS
    slvt_share/psptx_lane                7.01% (2723 of 38867)   <= 35.0%   PASS

3 Notes
-------

The hold buffers grew from 2,219 cells (2.65%) in R5 to 4,856 (5.67%),
within the 8% budget; the check files the new ones under ``other``, since
in functional mode the paths that they pad are crossings without a hold
check. The cclk tree's latest register came 29.3 ps earlier than in R5
(221.7 against 251.0 ps at SS), and the mean cclk insertion that the timing
views' run wrote down fell from 194.2 to 168.0 ps at SS; the cause was not
traced. The lane's own tree still takes more than the 200 ps share that the
specification plans.
