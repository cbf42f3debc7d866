.. ============================================================================
.. 2026-12-27-release-1.0.rst
.. Release 1.0: clean build of the hand-off views and sign-off of both levels
.. ============================================================================

Release 1.0
===========

1 Release
---------

Release 1.0 of the block is commit ac7d6fd, which holds the file
``VERSION`` (1.0). Its layouts are those of run R6 (lane) and run T14
(top). The commits after it add this record, the IR-drop estimates of
record 2026-12-27-psptx-ir-feed and their lines in the integration notes
and the README; they change no file that a build step reads.

A clean clone of commit ac7d6fd was given an empty build folder (a link
to a folder under ``/var/cache``) and ran, in the project's environment
and at 8 threads, ``make handoff``, then ``make signoff``, then
``signoff run --release`` at both levels (each with its own ``--out``),
then ``make datasheet``, beside other work on the machine. A first clone
of commit bbbd5f7 showed that ``make handoff`` took
the top's area for the outline from an estimate, because the outline ran
before the top's synthesis, and that the following ``make signoff`` then
laid the top out again on the outline with the synthesized area; the
geometry was the same, and the final DEF of the first layout was T14's.
Commit ac7d6fd makes the outline wait for both syntheses; that first
clone was stopped, and the clone of this record laid out each level once.

2 Hand-off views
----------------

``make handoff`` ran 92 minutes (11:45 to 13:17) and built every view of
both levels into ``build/handoff/``, with its ``SHA256SUMS``: for each
level the GDS, the LEF abstract, the Liberty views at SS, TT and FF (each
written in a session of its own), the final netlist, the SPEF and the SDC
of each mode resolved for each corner; 13 files a level. The files that
the top's sign-off run reads from the lane's build folder have the same
SHA-256 as the delivered copies, as the following table gives (first 12
digits), and so does the top's GDS that its own run judged.

=================================  =============  =================================
Delivered file                     SHA-256        Read by
=================================  =============  =================================
``psptx_lane/psptx_lane.gds``      ee4d378f8177   the lane's run; the top's run
                                                  (levels, merged GDS)
``psptx_lane/psptx_lane.lef``      981c13790ebe   the top's layout and run
``psptx_lane/psptx_lane_ss.lib``   4bcb12b0cb1b   the top's layout and run
``psptx_lane/psptx_lane_tt.lib``   156248668994   the top's layout and run
``psptx_lane/psptx_lane_ff.lib``   a0e64b94f69a   the top's layout and run
``psptx/psptx.gds``                df06226df43c   the top's run
=================================  =============  =================================

The final DEF of each level came out byte for byte that of R6 (177e3d75...)
and T14 (d126076e...), and the top's SPEF that of T14 (acde0438...), as in
the clean rebuild of record 2026-12-26-clean-rebuild, section 7. The GDS
files differ in their bytes from those of earlier builds of the same DEF,
since the stream holds its time of writing, so a GDS is named by the
checksum of its build. ``make datasheet`` after the release runs wrote the
tables of the integration notes again from these views, and they equal the
committed ``doc/integration_tables.inc``.

3 Sign-off
----------

``make signoff`` then ran 49 minutes (13:17 to 14:06), with every level
already built, and exited 0. The lane's whole sign-off run and the top's
ended::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS psptx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 1843 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 1.1603e+05 (at most 1.115e+05) [open: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN psptx (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

The top's only open item is the die goal of signoff/pending. Every item of
the project's own checks passed: 103 items with a limit (clock tree 20,
flat timing 27, hold buffers 4, scan shift 20, SLVT share 2, unknown
outputs 30), and none failed; the leakage report and the clock-tree check's
port lines printed their figures.

4 Figures against the README
----------------------------

Each figure of the README's table (Phuket-PSPTX, section 1) is given in
the following table as the README states it and as the runs of this
record measured it. Every one is the same.

============================================  ==========================  ==========================
Target                                        README                      Release runs
============================================  ==========================  ==========================
Testbench runs pass (RTL), lane and top       12 of 12, 12 of 12          12 of 12, 12 of 12
Port load, 1,500-byte packets                 102.93 Gb/s                 102.93 Gb/s
Lane frame time, workload packet              945 cclk                    945 cclk
Line and branch coverage, lane                99.6% and 98.9%             99.59% and 98.91%
Line and branch coverage, top                 99.5% and 98.7%             99.54% and 98.74%
Mutants caught, all and control, lane         96.7% and 100%              96.67% and 100%
Mutants caught, all and control, top          93.3% and 90.0%             93.33% and 90.0%
Cells after synthesis, lane and top           31,241 and 31,963           31,241 and 31,963
Starting utilization, lane and top            52.0% and 32.8%             52.0% and 32.8%
Die area, lane and top                        9,950.8 and 116,027.8 um2   9,950.8 and 116,027.8 um2
Whole sign-off run, lane and top              PASS; OPEN, die goal alone  PASS; OPEN, die goal alone
Worst setup and hold slack, lane              +18.9 and +11.0 ps          +18.9 and +11.0 ps
Worst setup and hold slack, top               +88.6 and +9.8 ps           +88.6 and +9.8 ps
Hold-buffer area, lane and top                5.67% and 5.98%             5.67% and 5.98%
Clock skew within a lane, cclk and pclk       16.4 and 8.1 ps             16.4 and 8.1 ps
Skew across the hierarchy, pclk SS, TT, FF    58.5, 47.4, 49.6 ps         58.5, 47.4, 49.6 ps
Skew across the hierarchy, cclk SS            21.9 ps                     21.9 ps
Insertion within the lane, cclk and pclk      221.7 and 214.4 ps          221.7 and 214.4 ps
Flat insertion, cclk, pclk and aclk, SS       541.9, 575.3, 577.0 ps      541.9, 575.3, 577.0 ps
Flat timing, worst hold                       +9.9 ps (FF, both modes)    +9.9 ps (FF, both modes)
SLVT share, lane and top                      7.01% and 11.44%            7.01% and 11.44%
Spread between a lane's clock pins, shift     59.4 ps SS, 42.9 ps FF      59.4 ps SS, 42.9 ps FF
Static IR drop, lane and top                  0.28% and 0.78%             0.28% and 0.78%
DRC and LVS                                   clean                       clean (0 markers, 0
                                                                          opens and shorts)
============================================  ==========================  ==========================

The floorplan check (``make check-floorplan``), run on the same build
after the release runs, gave the starting utilization of the README: lane
52.0% (target met), top 32.8% (pending, against 52%). The top's power at
the workload's activity reads 132.6 mW (TT), as recorded.

5 Hold buffers by cause
-----------------------

The hold-buffer check of that run (functional mode at FF) names a cause
for every buffer at both levels, as the following table gives (count and
area in um2).

=================  ================  ================
Cause              Lane              Top
=================  ================  ================
``macro_pin``      0, 0.00           1,636, 132.50
``scan_chain``     168, 10.72        267, 16.52
``output_credit``  0, 0.00           175, 11.27
``surplus``        2,523, 191.96     2,498, 176.81
``input_budget``   1,212, 90.79      1,139, 87.12
``crossing``       953, 68.29        48, 3.99
``clock_gate``     0, 0.00           19, 1.41
``tree_skew``      0, 0.00           2, 0.15
Other causes       0                 0
Total              4,856, 361.8      5,784, 429.8
Share of cells     5.67% (<= 8%)     5.98% (<= 10%)
=================  ================  ================

Record 2026-12-27-hold-scenes follows the ``surplus`` class through the
flow's four repair scenes.

6 Release runs
--------------

``signoff run --release`` applies the release bars, under which an open
item fails. The lane's release run (12 minutes) ended::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS psptx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's release run (30 minutes) ended::

    PASS  drc          3 of 3 items passed, 1773 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 1.1603e+05 (at most 1.115e+05) [open: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL psptx (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

Under the release bars the pending die goal fails the run; every other
check passed. The goal stays open with its cause in signoff/pending
(section 7).

7 Open in release 1.0
---------------------

- The top's die goal: 116,027.8 um2 against at most 111,500 um2
  (signoff/pending, with its cause). It keeps the top's sign-off at SIGNOFF
  OPEN and fails the top's release run.
- The top's starting utilization of 32.8% against 52% (signoff/pending).
- The weaknesses that the README lists (Phuket-PSPTX, section 1.1) and
  that the integration notes give to the chip team (PSPTX Integration
  Notes, open items and weaknesses for integration), among them the IR
  drop's dense feed, the SRAMs' typical-only views and capture timing in
  test mode, which no run verifies.

8 Times
-------

On this machine, beside other runs: ``make handoff`` 92 minutes from an
empty build folder, ``make signoff`` 49 minutes on the built levels (the
top's drc check alone 1,843 s), the lane's release run 12 minutes and the
top's 30, ``make datasheet`` 3 seconds. CI (``.ci/run``
with an empty ``HOME``) passed on a clean clone of commit ac7d6fd in 17
minutes at 4 threads.
