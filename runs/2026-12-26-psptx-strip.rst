.. ============================================================================
.. 2026-12-26-psptx-strip.rst
.. Top with port budgets against the strip's mean arrival (runs T8 and T9)
.. ============================================================================

Top with port budgets against the strip's mean clock arrival
============================================================

1 Runs
------

Run T9 was taken from its floorplan to GDS and its timing views with
``make PD=build/pd9 top-gds top-abstract`` (8 threads) on the flow of commit
4627555, on the lane of run R6 (record 2026-12-26-psptx_lane-spread, the
GDS with SHA-256 6f17f164...), and its results were then moved under
``build/pd/psptx``, where the sign-off configuration reads them. It was
signed off whole twice with ``signoff run signoff/psptx.toml``: a first run
with ``--record``, since cell area, wire length and power had moved past
the figures recorded for T6, and a second that compared against them. The
layout was pictured in ``psptx-routed.png`` until run T11 (record
2026-12-26-psptx-spine-cell) took its place.

Against run T6 (record 2026-12-26-psptx-balance) the top changed in four
ways, each for a miss that flat timing had found on T6's layout:

- The three clock muxes' sclk inputs share the pclk mux's net. In T6 the
  tree on the sclk port had put two more buffers ahead of the cclk mux, so
  that in shift mode a lane's pclk pin led its cclk pin by up to 74.7 ps at
  FF; the lane of run R6 is repaired for a spread of at most 50 ps at FF
  and 75 ps at SS between its pins. The clock-tree stage reported::

      spines: u_clocks.u_cclk_mux.u_cell/B1 moved to clknet_leaf_0_sclk
      spines: u_clocks.u_aclk_mux.u_cell/B1 moved to clknet_leaf_0_sclk

- From the clock tree on, every port budget is met against the hub's mean
  clock arrival and against the strip's, the lanes' registers included, as
  flat timing takes it (``flow/scenes.tcl``, ``constraints/psptx_ports.sdc``).
- That lead is found again on the extracted wires, through their SPEF,
  before the repair after detailed routing. The routing stage of T9
  reported::

      scenes: func_ss pclk: mean arrival 516.0 ps in the hub (8640 registers), 536.2 ps over the strip (34408); lead 20.3 ps
      scenes: func_ff pclk: mean arrival 320.3 ps in the hub (8640 registers), 353.4 ps over the strip (34408); lead 33.1 ps
      scenes: shift_ss sclk: mean arrival 552.0 ps in the hub (9617 registers), 555.3 ps over the strip (84961); lead 3.3 ps
      scenes: shift_ff sclk: mean arrival 339.8 ps in the hub (9617 registers), 367.4 ps over the strip (84961); lead 27.6 ps

  (on the global route's estimate the same stage had read 10.2 ps at FF in
  functional mode and 9.9 ps in shift mode).
- The hold of outputs takes a further 20 ps (``strip_hold_credit``), for
  the common clock path that an output's launching register shares with a
  reference in the hub but not with one in a lane.

Two builds came before T9 on the way. In the first build of T8 the routed
repair kept the global route's lead, since the router's extraction reaches
timing only through its SPEF; flat timing then missed hold at 145 output
ports at FF in shift mode (-15.5 ps), and the flat check read a pclk skew
of 374.3 ps, because a repair had put a delay cell on the aclk divider's
output and the check, which followed only buffers and inverters from a
divider's flop, took the flop for a pclk sink (the check now follows delay
cells too). T8 itself found the lead on the SPEF and passed flat timing in
functional mode at every corner and in shift mode at SS and TT, but missed
hold at 97 output ports at FF in shift mode, by up to 7.7 ps, where its
flow had found every hold met (+5.1 ps); that gap is what the credit of
the last item covers. T8's one whole sign-off run passed every check but
``exceptions``, which reported a timing exception at
``constraints/psptx_ports.sdc:126`` without a reason: the port file had been
edited for T9 while the run was reading it, and line 126 of the new file is
not the exception that the run had read. T8 was not signed off again.

2 Results
---------

The figures of the sign-off runs of T9 are given in the following table.

=================================  ======================  ==========================
Item                               Figure                  Target
=================================  ======================  ==========================
Verdict                            SIGNOFF PASS            PASS
Cells placed (taps, fill aside)    48,717                  (49,256 in T6)
Cell area                          7,186 um2               (7,270 um2 in T6)
Router and DRC violations          0 and 0                 0
Wire length                        595,424 um              (599,000 um in T6)
IR drop                            0.78% VDD, 0.72% VSS    at most 1.5%
Clock slew (TT)                    48.3 ps                 60 ps
Power (workload, TT)               132.45 mW               (131.05 mW in T6)
=================================  ======================  ==========================

Every timing check passed, with the worst slacks in the following table.

=======  =========  =========  =========  =========  =========  =========
Mode     Setup SS   Hold SS    Setup TT   Hold TT    Setup FF   Hold FF
=======  =========  =========  =========  =========  =========  =========
func     +109.4 ps  +35.9 ps   +282.4 ps  +21.3 ps   +371.5 ps  +12.5 ps
shift    +633.6 ps  +35.9 ps   +733.6 ps  +21.3 ps   +786.2 ps  +12.5 ps
=======  =========  =========  =========  =========  =========  =========

The first run ended::

    PASS  drc          3 of 3 items passed, 1251 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS psptx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and the second::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS psptx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks on this layout read as follows (``make check-hold
check-slvt check-clock-tree check-scan-shift check-unknown``; hold buffers at
FF in func mode, the top's clock trees at SS in func mode)::

    hold_buffers/psptx/crossing          1337 cells 110.65 um2
    hold_buffers/psptx/macro_pin         586 cells 42.84 um2
    hold_buffers/psptx/scan_chain        449 cells 30.31 um2
    hold_buffers/psptx/other             3769 cells 279.05 um2
    hold_buffers/psptx/area              6.44% (6141 cells 462.8 of 7185.9 um2) <= 10.0%   PASS
    clock_tree/psptx/psptx_func/ss/pclk/insertion   586.8 ps (8630 pins)  <= 600 ps   PASS
    (8,629 pins once the divider's flop is left out, section 3)
    clock_tree/psptx/psptx_func/ss/aclk/insertion   561.6 ps (980 pins)   <= 700 ps   PASS
    slvt_share/psptx                     14.22% (6925 of 48699)   <= 35.0%   PASS
    scan_shift: all 2 lane chains and 18 top chains of the final netlists   PASS
    xcheck: every listed control output of both levels known after reset   PASS

Flat timing across the hierarchy (``checks/flat_timing.tcl``, both netlists
with their SPEF, each mode and corner in a session of its own) passes in
every mode and corner, as the following table shows.

=======  ======  ==========  ==========  ===============  ===============  ==========
Mode     Corner  Setup WNS   Hold WNS    pclk registers,  pclk lanes (ps)  pclk skew
                 (ps)        (ps)        top (ps)
=======  ======  ==========  ==========  ===============  ===============  ==========
func     SS      +78.7       +29.5       524.1 to 586.8   583.0 to 595.2   71.2 ps
func     TT      +250.7      +17.7       394.3 to 448.7   456.4 to 468.2   73.9 ps
func     FF      +322.0      +7.7        321.5 to 372.1   388.5 to 400.1   78.6 ps
shift    SS      +418.2      +29.5
shift    TT      +564.5      +17.7
shift    FF      +649.0      +11.1
=======  ======  ==========  ==========  ===============  ===============  ==========

The insertion at SS is 595.2 ps for pclk, 556.0 ps for cclk (skew 22.5 ps)
and 561.6 ps for aclk. On T6's layout flat timing had missed hold by
-29.7 ps at FF in functional mode (147 output ports) and by -54.5 ps at FF
in shift mode (156 output ports and 3,164 scan flops inside the lanes).

3 Notes
-------

The pclk insertion at SS keeps 4.8 ps of margin to the 600 ps target, and
in T8 it had kept 8.7 ps: the spine's wires, routed anew in each build,
move it by some ps. The top's own clock-tree check first counted the aclk
divider's flop as a pclk sink and reported a pclk skew of 546.1 ps at SS,
a figure without a limit at that level; it now leaves the flop out, as flat
timing does, and reads 62.7 ps at SS, 54.4 ps at TT and 50.6 ps at FF on
T9's layout (insertion unchanged, 586.8 ps at SS over 8,629 pins). The skew
target is judged across the hierarchy by the flat check.
