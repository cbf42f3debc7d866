.. ============================================================================
.. 2026-12-27-psptx-band.rst
.. The band along the south edge of the lane row (runs R9 to R12, T17 to T23)
.. ============================================================================

The band along the south edge of the lane row
=============================================

1 Cause and plan
----------------

Run T16 met the top's die goal on the north-row hub but its clock muxes
stood beside clock pins about 90 um south of the band over the lanes, and
the spread between each lane's two clock pins in shift mode read 102.3 ps
at SS against 75 ps (record 2026-12-27-psptx-outline). The band was moved
to the south edge of the lane row, level with the clock pins at the foot of
the west edge, with the lanes' control and scan pins on their south edge,
and sized to what it carries (PSPTX Specification, sections 7 and 8). An
independent review of that plan gave rows W1 to W9 of the PSPTX Design
Review, which were entered before the top's runs.

The runs below were made at 8 threads (T17 and T20b at 7), from the RTL of
release 1.0, with the flow scripts of the commits named.

2 Lane runs
-----------

The lane runs are given in the following table. The flow's figures are its
last report, which times with the layout tool's sign-off aim. The lane's
slack under the sign-off command was read by ``signoff run --only slack``.

====  =================================  ===================  =====================
Run   Change                             Flow's last report   Sign-off slack
====  =================================  ===================  =====================
R9    74.304 x 132.840 um, control and   -3.5 / +3.2 ps       not run
      scan pins on the south edge
R10   bus slots from 2.016 um (row W2)   -5.9 / +3.0 ps       not run
R11   hold repair on the plain early     -21.6 / +2.8 ps      +13.4 / +11.5 ps,
      edges, hold margin 5 ps                                 36 of 36 items
R12   74.304 x 131.760 um (band of       -121.7 / -18.2 ps    +13.2 / +6.3 ps,
      4.32 um)                                                36 of 36 items
====  =================================  ===================  =====================

3 Top runs
----------

T17 (commit 0febd0f, lane R9) put the cclk and pclk muxes at the band's
west end, in the channel west of lane 0, behind routes of two repeaters
from the clock pins. The tree stage closed at +4.6 ps of setup and +1.0 ps
of hold, and the spine trim put one buffer on the cclk trunk for a gap of
19.1 ps. But the global route's estimate put the lanes' mean pclk arrival
at the registers at 502.7 ps at SS, against 485.2 ps on run T14, which met
the 600 ps insertion target with 24.7 ps to spare. A variant with a
repeater beside each clock pin (row W3) read 524.3 ps and was stopped in
the tree stage. The clock-tree check on T17's tree database read a pclk
insertion of 600.5 ps and a spread of 68.7 ps at SS and 51.2 ps at FF,
but with the placement's estimate, which on T14's tree database put the
pclk pins about 50 ps before the cclk pins where the extracted wires put
them 14.3 ps after, so those figures were not taken.

T18 and T19 (commit e8a6492 and the mux hold of commit df95434, lane R11)
put the muxes beside the clock pins. The lanes' pclk target fell to
473.8 ps at SS. In T18 a later legalization moved the pclk mux 110 um from
the cclk mux::

    u_clocks.u_pclk_mux.u_cell AO22x2_ASAP7_75t_SL + PLACED ( 109512 35370 ) FS ;

so the pclk trunk had two stages fewer and its sclk input a long wire; T18
was stopped at global route. T19 held both muxes. Its global-route stage
read -239.5 ps of setup, on paths from the aclk registers to the CMAC's
round key that its hold repair had padded with five delay cells, after the
hub's mean pclk arrival had risen from 492.5 ps at the balance to 520.4 ps
at SS, while the lanes' stayed near 480 ps::

    scenes: func_ss pclk: mean arrival 520.4 ps in the hub (8643 registers), 482.8 ps over the strip (34411); lead -37.6 ps

The hub's delay elements stood in the bottom rows beside the muxes, among
the cells of the egress and west pins. On runs T14 and T16, with the
elements elsewhere, the hub's arrival at global route stayed within 1 ps
of the balance. T19's detailed routing then stopped::

    [ERROR DRT-0073] No access point for u_lane0/west_ret_data[0] (psptx_lane). 9575 pins have none

The band of 3.24 um is 67.5 pitches of the M4 tracks, so every lane's M4
pins lay half a pitch off the top's tracks. The band became 4.32 um, a
multiple of 2.16 um, and the lane 131.760 um tall (run R12), with the
hub's delay elements in the middle of the hub's rows and both spine lines
clear of the M6 strap pair in the band (commit df95434): run T20.

The placed pictures of T17 and T19 were drawn by ``flow/picture.tcl``
(``runs/psptx-band-t17-placed.png``, ``runs/psptx-band-t19-placed.png``).

4 Runs T20 and T20b
-------------------

R12 (lane at 74.304 x 131.760 um) read -121.7 ps of setup and -18.2 ps of
hold in the flow's last report, under the full aim, and passed the sign-off
command's slack check at +13.2 ps and +6.3 ps (36 of 36 items). Two tops were
then run on it side by side from the same commit, T20 with the muxes beside
the clock pins at 8 threads and T20b with the muxes at the band's west end,
in a worktree of its own at 7 threads. Their figures are given in the
following table, the flow's under the full aim.

====================================  ====================  ====================
Figure                                T20 (muxes at pins)   T20b (band's end)
====================================  ====================  ====================
Lanes' pclk target at SS, balance     482.8 ps              487.6 ps
Spine gap, pclk after cclk, shift     -7.7 ps               +0.2 ps
Hub pclk and aclk at FF, balance      304.9 and 284.3 ps    293.8 and 290.9 ps
Flow after the tree, setup and hold   -101.5 and -67.4 ps   -22.5 and -35.8 ps
Flow at global route                  -134.6 and -61.6 ps   -1.8 and -21.6 ps
Flow's last report                    stopped               +1.3 and -23.0 ps
Detailed-routing violations           not run               0
====================================  ====================  ====================

In T20 the aclk tree, balanced at SS alone, came 20.6 ps ahead of the hub's
pclk tree at FF, and the hold repair padded the paths from the aclk
registers to the pclk registers until their setup failed (``u_regs.iv_stage``
to ``u_ingress.iv_counter``, -101.5 ps after the tree). T20 was stopped at
global route. T20b routed clean and was checked on its extracted wires by
the sign-off command's slack check and the project's clock-tree check::

    PASS  slack        42 of 42 items passed
    figures: period_ns=1 setup_slack_ns=0.10555 hold_slack_ns=0.004613
    clock_tree/psptx/psptx_func/ss/pclk/insertion            568.1 ps (8632 pins)         <= 600 ps            PASS
    clock_tree/psptx/psptx_shift/ss/pin_spread               39.5 ps at u_lane7           <= 75 ps             PASS
    clock_tree/psptx/psptx_shift/ff/pin_spread               28.7 ps at u_lane7           <= 50 ps             PASS

against 575.3 ps, 59.4 ps and 42.9 ps on run T14. Its commit's flow, with
the muxes at the band's west end, is release candidate 1.1 (commit
2c5acc4); the placed and routed pictures of T20b were drawn by
``flow/picture.tcl`` (``runs/psptx-band-t20b-placed.png``,
``runs/psptx-band-t20b-routed.png``).

5 Own checks on T20b
--------------------

``make own-checks`` on R12 and T20b (4 threads) passed the unknown-output,
SLVT, clock-tree and hold-buffer checks and failed flat timing in one
session, the shift mode at FF, where make stopped, so the scan-shift check
and the leakage report were not run::

    flat_timing/psptx_shift/ff/hold                          WNS -7.3 TNS -213.3 ps       >= 0 ps              FAIL
    flat_timing/psptx_flat_func/ff/hold                      WNS 0.7 TNS 0.0 ps           >= 0 ps              PASS

The failing endpoints are the egress data outputs (``eg_tdata[11]`` the
worst), whose hold counts flat from the clock of lane registers. The
flow repairs them against the strip's lead (34.9 ps at FF in shift mode in
T20b's last repair) plus the 10 ps hold credit of the top's port SDC; with
the hold repair now timing early edges by the plain tables, that credit
no longer covers what flat timing reads. The hold buffers by cause are
given in the following table against release 1.0 (count, area).

==================  ==================  ==================  ==================  ==================
Cause               Lane R6             Lane R12            Top T14             Top T20b
==================  ==================  ==================  ==================  ==================
shift_mode          (in surplus)        809, 69.44 um2      (in surplus)        24, 1.66 um2
surplus             2,523, 191.96 um2   59, 4.21 um2        2,498, 176.81 um2   538, 39.42 um2
All hold buffers    4,856, 5.67%        1,726, 2.07%        5,784, 5.98%        2,376, 2.57%
==================  ==================  ==================  ==================  ==================

The 538 surplus buffers of T20b were not traced through the repair
scenes.

6 Clean build of commit 2c5acc4
-------------------------------

A clean clone of commit 2c5acc4 ran ``make lane-abstract`` at 8 threads,
then ``make handoff`` and ``make signoff`` at 7 threads. The final DEFs
came out byte for byte those of R12 and T20b. The verdicts were these::

    FAIL  record       14 of 16 items passed, 0 s
            fail cell_area_um2: 6101.6, recorded as 6376.7 (within 128)
    SIGNOFF FAIL psptx_lane (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    FAIL  ir           1 of 2 items passed, 454 s
            fail drop/VDD: 1.9021 % (at most 1.5), 13.3 mV at clkbuf_sram12222 (175.068, 133.11)
    SIGNOFF FAIL psptx (not signed off): 27 passed; failed: ir, levels, record; not applicable: frozen, antenna, rebuilt, faults

The record check compares the run's figures with ``runs/signoff.csv``,
which still holds those of release 1.0, and ``levels`` fails with the
lane's run. The top's goals, slack, DRC, LVS, crossings and every other
check passed. The drop is at the clock buffers of the nine SRAMs of the
row, which stand at their clock pins at the SRAMs' tops; with no rows
there, the legalizer put them into the 7 um gap east of the row, near the
north edge. The release runs of the clone were stopped.

7 Runs T21 to T23
-----------------

T21 is T20b with the outputs' hold credit at 20 ps, as in run T13, from the
tree stage on. Its flat timing in shift mode at FF read -1.1 ps (2.2 ps in
all) on ``eg_tvalid`` and two egress data outputs, and +6.4 ps in the
functional mode at FF, against -7.3 ps and +0.7 ps on T20b. T22 takes the
credit to 30 ps (commit a18bb92) and routed clean. Its flat timing at FF
read +6.4 ps of hold in both modes::

    flat_timing/psptx_flat_func/ff/hold                      WNS 6.4 TNS 0.0 ps           >= 0 ps              PASS
    flat_timing/psptx_shift/ff/hold                          WNS 6.4 TNS 0.0 ps           >= 0 ps              PASS

T23 also placed each SRAM's clock buffer in the first rows south of its
SRAM, at the pin's x, where no rows lie at the pin. In T20b five of those
buffers had stood in the escape room west of the row and four in the gap
east of it, near the north edge. T23's global route stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

at up to 182% of the tracks near (5.7, 59.3) um: the buffers' wires climb
84 um along the SRAMs' west edges, where the SRAM pins and the key SRAM's
escape room already fill the tracks. The change was taken out again, so
the flow gives T22's layout. The top's IR drop at the SRAM clock buffers
was not run again on T22 and stays open.

8 Not run
---------

On T17 to T20 no whole sign-off run, no flat timing and no hold-buffer
check were run. The scan-shift check and the leakage report were not run
on T20b, since make stopped at its flat-timing failure. On T21 and T22
only flat timing at FF was run, with no sign-off run, no IR check and no
other own check.
