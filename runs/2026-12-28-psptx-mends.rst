.. ============================================================================
.. 2026-12-28-psptx-mends.rst
.. The top with the dispatch-order and commit-flag mends (runs T24, T25)
.. ============================================================================

The top with the dispatch-order and commit-flag mends
=====================================================

1 Defects
---------

Two defects of the top's RTL were seen at the block's ports in simulation.
The lane partition is not involved in either.

The dispatch order lost or reordered frames behind dropped packets. The
per-lane ticket of a dispatch entry has 3 bits and wraps after 8 packet
starts of the lane. A dropped packet returns its start credit once its drop
record is written and holds no egress slot, so a lane can start any number
of packets while one of its frames waits for ``eg_tready``. The drop mark of
the eighth start after the waiting frame matched both entries and removed
the frame's entry as well. The frame then never left, or a later frame left
in its place and the RTL's assertion ``a_drain_in_order`` fired. The cleanup
walk after a lane reset compared the same 3-bit tickets against the slots'
tags, so it could keep a lost packet's entry in place of a complete frame's.

A packet started as a slot's first commit took effect was encrypted under a
key derived from the cleared master key. The lookup took the slot's epoch
in its read cycle and the committed flag in its compare cycle. A commit
between the two let a lookup of the uncommitted state miss instead of being
dropped, and its derivation, finding its epoch no longer current, took the
slot's previous master key, which before the first commit is the cleared
value.

2 Mends
-------

Commit 3c9e1a4 mends both at their causes (PSPTX Specification, sections 5
and 6.2).

* A drop mark removes only the youngest open entry of its lane and ticket.
  At most 2 packets of a lane lie between their start and their frame end or
  drop record, and 8 starts are needed to repeat a ticket, so that entry is
  always the dropped packet's. A new assertion, ``a_drop_mark_found``,
  checks that every drop mark finds an open entry. It was seen to fire, at
  13,062 ns of the ``lanes`` run, in a scratch copy whose drop marks compared
  the ticket plus one.
* The cleanup walk compares no tickets. It keeps as many of each lane's
  oldest open entries as the lane has complete frames that are not being
  drained, and marks the rest. The egress reports its slots to the walk
  without the frame being drained, whose entry has already left the
  dispatch order.
* The lookup takes the slot's committed flag in its read cycle, with the
  epoch, so the drop, hit and miss decisions all see the slot's state of one
  cycle.

The top testbench gained a test of each (commits a4d0261, e582753 and
7c1c8c3), written from the PSPTX Interface Specification by an engineer who
had not written the mends. They run at the end of ``regs`` and ``lanes``,
because the sign-off command takes twelve runs at most. On the RTL of commit
e5882b8 both runs fail in both simulators::

    regs   [5828.000 ns] ERROR frame of 42 bytes (eg_tuser 0) matches no packet in flight (stale or dropped)
           [6377.000 ns] ERROR first commit after power-up: DROP_COUNT reads 9, but 10 packets gave no correct frame
    lanes  [17335.000 ns] ERROR drain timed out: 0 packets not sent, 1 frames not seen
           [19107.000 ns] %Error: psptx_egress.sv:637: Assertion failed in psptx_tb.dut.u_egress.a_drain_in_order

``regs`` ended with 18 errors and ``lanes`` with the assertion's stop in the
simulator of the sign-off command, and with 18 and 26 errors in the other.
On the mended RTL all twelve runs pass in both. The first-commit test finds
starts up to one cycle after the commit's handshake dropped and starts from
the second cycle on under the new key.

The own four-state check that no control output is unknown after reset
passed on the mended RTL, and the sign-off command's function checks at the
top (``--only lock,design,bench,coverage,mutants``) passed: 28 of 30 mutants
of the full draw and 19 of 20 of the control draw were caught, with 99.5% of
lines and 98.7% of branches covered.

3 Layout
--------

The build started from an empty build folder at commit 3c9e1a4, whose flow
is that of commit e5882b8. The lane, at 8 threads, came out byte for byte
run R12 (final DEF ``18e35da6...``), as the mends leave its inputs as they
were. The top was laid out at 7 threads from synthesis as run T24. The
equivalence of its synthesized netlist with the mended RTL was proved.

==============================  ===============================  ===============================
Stage                           T24                              T25
==============================  ===============================  ===============================
Change                          the flow as it stands            an M5 pair 1 um east of the
                                                                 SRAM row's halo
Global route, flow's report     -78.2 / -25.4 ps                 -65.0 / -51.5 ps
Router markers                  0                                1 (M4 minimum area on
                                                                 ``ing_data[114]`` at the
                                                                 north edge, 175.67 um)
Finish, flow's report           +2.5 / -33.7 ps                  +11.0 / -51.8 ps
Static IR drop, VDD             1.22% at ``clkbuf_sram11427``    not run
==============================  ===============================  ===============================

The flow's reports time with the layout tool's full sign-off aim, setup and
hold at the worst scene, and read far from the sign-off command's slack.

T25 was made because the candidate of release 1.1 had read 1.90% of VDD
drop at the SRAMs' clock buffers in the gap east of the SRAM row, where the
nearest M5 strap stands 4.5 um away beside lane 0. T24, with the flow as it
stands, read 1.22% there (8.53 mV, at 175.068, 133.65 um) and 1.12% on VSS,
within the 1.5% limit, so T25's pair was not taken, and its router marker
was not pursued.

4 Sign-off
----------

T24's whole sign-off run with ``--record`` ended as follows::

    PASS  ir           2 of 2 items passed, 718 s
    PASS  lvs          7 of 7 items passed, 987 s
    PASS  drc          3 of 3 items passed, 1943 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS psptx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slack check read +106.1 ps of setup (func, SS) and +2.3 ps of hold
(shift, FF, from ``u_regs.previous_key1[110]`` to the CMAC's round key),
against +88.6 and +9.8 ps on T14. The die is 110,832.3 um2 against the
goal of at most 111,500 um2, the cell area 6,710.9 um2 and the power
130.89 mW. The lane's own whole run on R12, made first, gave SIGNOFF PASS
with +13.2 and +6.3 ps, and the ``levels`` check read it.

5 Own checks
------------

``make own-checks`` on R12 and T24, each target run alone, passed every
check. The figures are given in the following table.

=========================================  ===================================
Check                                      T24 (lane R12 where named)
=========================================  ===================================
Flat timing, worst setup                   +94.4 ps (func, SS)
Flat timing, worst hold                    +5.5 ps (FF, func and shift),
                                           +11.1 ps TT, +19.5 ps SS
Insertion at SS, flat                      cclk 570.5, pclk 572.0, aclk 570.4 ps
Skew across the hierarchy                  pclk 48.4 SS, 40.0 TT, 45.7 FF;
                                           cclk 31.5 SS
Spread between a lane's clock pins, shift  39.3 ps SS, 28.7 ps FF
Hold buffers                               top 2,705 (2.94%), 673 surplus;
                                           lane 1,726 (2.07%), 59 surplus
SLVT share                                 top 6.33%, lane 6.75%
Scan shift                                 2 lane and 18 top chains
=========================================  ===================================

6 Not checked
-------------

The Murphi models of the key cache were not changed or run again. They name
each packet exactly and take the compare stage's state in one cycle, so
neither defect could arise in them. The first-commit test covers a slot's
first commit after power-up and after ``arst_n`` only. T25's IR drop and
sign-off were not run.

7 Clean rebuild
---------------

A clean clone of commit f5fb17a, with an empty build folder and an empty
HOME, ran ``make lane-abstract`` at 8 threads and ``make top-finish`` at 7.
It was brought to commit 64f7ab4 before ``make signoff`` ran, so that its
``runs/signoff.csv`` held T24's figures. The commits between change the
README, this record, the layout table, the layout picture and
``runs/signoff.csv`` alone. The
final DEFs came out byte for byte those of R12 and T24::

    18e35da63bfae4138a36a4bb8f033f1293d3b0828ae646b88de156203c5aad68  build/pd/psptx_lane/final.def
    f8662da551ce8061130a68bae6fd23e9d95cfa892863d5ce50fbfd09f690e3e7  build/pd/psptx/final.def

``make signoff`` ended with exit 0. Its sign-off runs ended::

    SIGNOFF PASS psptx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS psptx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with the top's ``record`` check passing 18 of 18 items, and every own check
passed.

8 Rebuild after the constraints' comment
----------------------------------------

Commit 5faee9a changed a comment in the top's functional constraints, whose
content enters the top's stage hashes, so that a clean build lays the top
out again. A clean clone of commit 160e4ab, with an empty build folder, in
an environment that held only ``PATH``, an empty ``HOME``, ``TERM``,
``FLOW_HOME`` and ``PYTHON_EXE``, ran ``make lane-abstract`` at 8 threads
(21 minutes), ``make top-finish`` at 7 (39 minutes) and ``make signoff``
(39 minutes, exit 0). The final DEFs came out byte for byte those of R12
and T24::

    18e35da63bfae4138a36a4bb8f033f1293d3b0828ae646b88de156203c5aad68  build/pd/psptx_lane/final.def
    f8662da551ce8061130a68bae6fd23e9d95cfa892863d5ce50fbfd09f690e3e7  build/pd/psptx/final.def

That clone stood where the sign-off command finds no lock to compare, so
its two runs gave SIGNOFF PASS with the ``lock`` check not applicable, and
every own check passed. The same build folder was then signed off again
from a checkout of the same commit where the lock is found, one whole run
at a time::

    SIGNOFF PASS psptx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS psptx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with ``lock`` passing 3 of 3 items at each level and the top's ``record``
check passing 18 of 18 items against T24's figures (setup slack 106.1 ps,
hold slack 2.3 ps, power 130.89 mW).
