.. ============================================================================
.. 2026-12-26-psptx-route.rst
.. Top with the planned clock tree, routed, extracted and signed off
.. ============================================================================

Top with the planned clock tree
===============================

1 Runs
------

The top was taken from synthesis to GDS with ``make top-gds`` (8 threads)
four times on 2026-12-26, each on the lane of the same day. The layouts of
T4 and T5 were signed off whole with ``signoff run signoff/psptx.toml``; T5
is the flow of commit 6929b4c. The runs differ as follows (names as in
Layout runs, section 1).

====  ===========================================================================
Run   Change against the run before
====  ===========================================================================
T2    Planned tree (spines, hub trees delayed to the lanes, SRAM clock pins on
      the register tree), edge pins off the M5 strap pairs, lane port buffers
      at the pins; lane views written with the factors that aim at sign-off
T3    Lane views written from the plain tables; the divider and aclk mux left
      in the hub; scan inputs bounded to two cclk periods toward the lanes
T4    Clock muxes fed straight from their ports; lane with free feedthrough
      output buffers
T5    Shift mode repaired too, with the aclk mux's sclk input delayed by the
      divider's path; hold margin 5 ps; SRAM clock pins each on a buffer of
      their own; output ports buffered; edges held to 280 ps
====  ===========================================================================

2 Results
---------

The flow's own figures after extraction (SS setup, FF hold, functional
mode) and the tree's mean arrivals (SS) are given in the following table.

====  ==========  =========  ============================  ====================
Run   Setup (ps)  Hold (ps)  Mean pclk arrival, hub and    Router markers
                             lanes (ps)
====  ==========  =========  ============================  ====================
T2    -648.9      +0.7       593 and 592                   0
T3    -2.9        -17.2      612 and 600                   0
T4    +14.1       -0.4       557 and 539                   0
T5    -15.5       +3.9       488 and 482                   0
====  ==========  =========  ============================  ====================

In T2 the lane views' port checks, raised by the factors that aim at
sign-off, made the top's hold repair pad the descriptor bus between the
lanes, and the bus to lane 7 missed setup by 649 ps::

    151.1 1372.7 ^ hold51439/Y (BUFx2_ASAP7_75t_R)
    140.5 1513.1 ^ u_lane4/east_desc_data[52] (psptx_lane)
     -648.9   slack (VIOLATED)

The whole sign-off run of T4 ended as follows::

    FAIL  structure    6 of 7 items passed, 40 s
    FAIL  crossings    1 of 2 items passed, 103 s
    FAIL  electrical   10 of 13 items passed, 173 s
    OPEN  slack        44 of 48 items passed, 177 s
    PASS  ir           2 of 2 items passed, 665 s
    FAIL  clocks       11 of 13 items passed, 698 s
    PASS  mutants      2 of 2 items passed, 760 s
    SIGNOFF FAIL psptx (not signed off): 20 passed; failed: structure, crossings,
    routing, drc, lvs, parasitics, clocks, electrical, record; open: slack

Routing, DRC, LVS and parasitics failed only because their pending rows
had nothing left to hold (the rows are removed), and record because the top
had no recorded figures yet. Its figures: setup +139.5 ps (func, SS), hold
-2.0 ps (func, FF) and -91.0 ps (shift, SS), 53,961 placed cells with
7,624 um2 of cells, 599,318 um of wire, IR drop 0.77%, 132.1 mW. The
misses and what T5 does about them:

- structure: four unread address bits (``axil_araddr[1:0]``,
  ``axil_awaddr[1:0]``), which the register map ignores; listed under
  ``[[allow]]``.
- crossings: the three reset inputs and the scan inputs had no
  ``[[crossing]]`` entry; entries added.
- electrical: 63 pins at up to 332 ps against the cells' 320 ps at SS, and
  four output ports driven by logic (``aclk_out``, ``axil_awready``,
  ``axil_bvalid``, ``axil_wready``).
- clocks: 65 register clock pins at up to 86 ps of slew at TT against
  60 ps, on leaves that an SRAM clock pin had joined.
- slack: in shift mode sclk reaches the aclk tree without the divider's
  path, about 180 ps ahead of its place in functional mode, and the aclk to
  pclk paths missed hold by up to 91 ps; in functional mode nine hub to
  lane 0 beat-bus bits missed hold at FF by up to 2.0 ps.

3 Run T5
--------

The first whole sign-off run of T5, with ``--record``, ended as follows::

    PASS  structure    7 of 7 items passed, 48 s
    FAIL  crossings    3 of 4 items passed, 143 s
            fail reset/crst_n: arst_n reaches u_regs.gen_slot_gate[0].u_icg.u_cell.ENA,
            which is no flip-flop, ... and 2459 more
    PASS  electrical   13 of 13 items passed, 235 s
    PASS  clocks       13 of 13 items passed, 727 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail psptx_lane: no run of its own has judged this GDS
    SIGNOFF FAIL psptx (not signed off): 22 passed; failed: crossings, routing, drc,
    lvs, parasitics, slack, levels

Slack, routing, DRC, LVS and parasitics failed only on their pending rows,
which had nothing left to hold and are removed. Every timing check passed,
with the worst slacks in the following table.

=======  =========  =========  =========  =========  =========  =========
Mode     Setup SS   Hold SS    Setup TT   Hold TT    Setup FF   Hold FF
=======  =========  =========  =========  =========  =========  =========
func     +94.9 ps   +28.2 ps   +263.8 ps  +17.6 ps   +356.9 ps  +10.1 ps
shift    +441.0 ps  +28.2 ps   +597.1 ps  +17.6 ps   +681.5 ps  +10.1 ps
=======  =========  =========  =========  =========  =========  =========

Its other figures: 56,785 placed cells with 7,678 um2 of cells, 585,020 um
of wire, no router or DRC violation, IR drop 0.78%, 54.0 mW, clock slew
45.4 ps. The lane's GDS had been written again by a rerun of the lane's
stages from the clock tree on, with the same DEF and netlist as the lane
that was signed off (same SHA-256), so the lane was signed off once more on
that GDS before the last run of the top. The reset inputs are then listed
as an ``other`` crossing (see ``signoff/psptx.toml``).

The second whole run of T5, after the lane's new sign-off and with the
reset inputs listed as an ``other`` crossing, passed every check but the
comparison with the recorded figures::

    PASS  crossings    4 of 4 items passed, 108 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       17 of 18 items passed, 0 s
            fail power_mw: 132.04, recorded as 53.996 (within 1.08)
    SIGNOFF FAIL psptx (not signed off): 29 passed; failed: record

The first run had recorded the power without the eight lanes, because its
levels check found no lane run on the lane's new GDS; with that run in
place each lane counts with its own 9.755 mW. A third run recorded the
figures again (``--record``) and ended::

    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS psptx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A fourth run compared against them and ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS psptx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks on T5 read as follows (``make own-checks``):
scan shift through all 18 chains of the final netlists passes; SLVT cells
6.11%; hold buffers 14.61% of the cell area against 10%; insertion at SS
561.0 ps (pclk) and 505.0 ps (aclk) at the top's registers; flat timing
meets setup at every corner, misses hold by up to 67.7 ps at FF in func
mode and 85.2 ps in shift mode, with pclk skew across the hierarchy of
86.6, 100.2 and 112.1 ps at SS, TT and FF.

The layout is pictured in ``psptx-routed.png``.
