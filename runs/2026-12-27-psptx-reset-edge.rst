.. ============================================================================
.. 2026-12-27-psptx-reset-edge.rst
.. The top's resets asserted at a clock edge
.. ============================================================================

The top's resets asserted at a clock edge
=========================================

1 Cause
-------

This change to ``rtl/`` follows the RTL freeze, for review finding N4 (PSPTX
Design Review, section 1). When ``prst_n`` falls just before a pclk edge,
its synchronizer output falls at once and reaches the synchronous resets of
the egress state and skid registers inside their setup window, so
``eg_tvalid`` can be high with a corrupt beat. The same fall can pass a runt
pulse through the clock gates of ``psptx_regs``, and the divider's
asynchronous clear in a joint reset can cut the last high phase of
``aclk_out``. The record 2026-12-26-psptx-resets had left ``prst_n`` and
``arst_n`` as an ``other`` crossing for the same reason.

2 Change
--------

Each synchronizer of ``prst_n`` and ``arst_n`` in ``psptx_clocks`` (pclk,
aclk and the pclk copy of ``arst_n``) is followed by two plain flops of its
clock, and the logic takes its reset from the second. The logic is cleared
at the third edge after the port falls. The test bypass follows the plain
flops. The ready and valid outputs of the ingress, egress and AXI4-Lite
ports come from flops, so each port is idle from the fourth edge
(PSPTX Interface Specification, section 10). The aclk divider lost its
asynchronous clear and runs through every reset. It is cleared for one pclk
cycle at the start of a joint reset, taken from the two registered pclk
resets, which also give the IV counter reset. The lane's RTL is unchanged.

3 Runs
------

The top was synthesized into a folder of its own with the flow's script and
settings (four threads), and its netlist was written as an unplaced DEF.
``signoff run CONFIG --only crossings`` on a scratch copy of
``signoff/psptx.toml`` that pointed at them gave::

    FAIL  crossings    7 of 8 items passed, 22 s
            fail unlisted/shift: 4379 crossings with no [[crossing]] entry

with ``reset/prst_n`` (``prst_n`` and ``arst_n``) 6 crossings, ``reset/crst_n``
2, ``other/crst_n`` 16 and ``unlisted/func`` 0, all passing. The same check on
the synthesized netlist of the previous RTL, with the new entries, failed at
``reset/prst_n`` ("arst_n reaches u_regs.gen_slot_gate[0].u_icg.u_cell.ENA,
which is no flip-flop ... and 2443 more"). With the previous entries it showed
2,861 unlisted crossings in shift mode as well, where run T13's layout had
none. These shift-mode crossings end at D pins that the scan flops take
only after the floorplan, so they belong to the unscanned netlist.

The figures before and after are given in the following table.

====================================  ==================  ==================
Figure                                Previous RTL        This change
====================================  ==================  ==================
Cells after synthesis (own flow)      31,347              32,015
Registers after synthesis             9,608               9,613
Reset scheme, prst_n and arst_n       fails, 2,446 ends   passes, 6 crossings
Top testbench runs pass               17 of 17 (b)        11 of 17 (a)
Lane testbench runs pass              16 of 16            16 of 16
Unknown outputs after reset           none                none
====================================  ==================  ==================

(a) The six failing runs (resets, the three reset_min runs, keys and iv)
fail only the testbench's checks of the old behaviour: ``eg_tvalid`` low
from the second sample after ``prst_n`` falls, AXI4-Lite outputs low from
the second aclk sample after ``arst_n`` falls, and ``aclk_out`` stopped in
a joint reset. With those three thresholds set to the new specification in
a scratch copy of the testbench (not committed), all 17 runs passed. The
checks were left in the repository's testbench, which is being rewritten
for the new tests. (b) The README's figure, not run again here.

4 Not run at first
------------------

No layout was made from this RTL at first, so timing, the scan chains,
equivalence and the whole crossings check on a layout were open. The growth
of 668 cells in synthesis was not traced.

5 Layout (run T14)
------------------

The RTL was laid out on T13's floorplan as run T14, after three more
changes: the pclk copy of ``crst_n`` passes two plain flops as the others
do (commit 7d3d0df), the divider's flop, clocked by the ``pclk`` port ahead
of the test clock muxes, stays out of the scan chains (commit fe40344), and
the outputs' hold credit of the flow is 10 ps (commit 6d112b4). Three
builds failed before the fourth, each at a fault that the new netlist
showed in the flow:

- The first build's equivalence check failed: 16 registers of the fields
  queue took ``iv_stage[42]`` in place of ``port_vc[27]``. Repair had
  shared an inverter of ``port_vc[27]`` between its logic and its chain
  end, and the scan order, which gives a run's chain end to its new last
  flop, moved that inverter with the logic. The scan order now moves only
  cells that drive nothing else (commit 7848df7). The lane's clock-tree
  stage with the fix gave R6's DEF again, byte for byte.
- The second build's structure check failed on the lockup latches'
  ``[[allow]]`` entry, which matched nothing: the stitch had found the aclk
  tree by the divider's asynchronous-clear flop, so with a plain divider it
  took the aclk flops for pclk flops and put no lockup latch in the chains
  (commit 0d16ff2 fixes it).
- The third build passed every sign-off check that it reached, the reset
  scheme for ``prst_n`` and ``arst_n`` among them, but the project's
  clock-tree check read 763.1 ps of aclk insertion at SS against 700 ps.
  The clock balance had added ten delay elements at once after a first unit
  of 32 ps, and each gave 73 ps. It now adds one unit a round (commit
  8d829ad).

The fourth build is run T14. Its whole sign-off run passed every check
but two: the die goal, which stays open (record
2026-12-27-psptx-outline), and ``levels``, because the lane's own last run
had been stopped before it ended; the lane's run was repeated. The figures
before and after are given in the following table.

====================================  ==================  ==================
Figure                                T13                 T14
====================================  ==================  ==================
Setup and hold slack (sign-off)       +116.9 and +12.3    +88.6 and +9.8 ps
                                      ps
Reset scheme, prst_n and arst_n       other, not          passes (6
                                      verified            crossings)
Cell area (um2)                       7,148.0             7,181.5
Hold-buffer area                      6.67%               5.98%
Flat pclk and aclk insertion, SS      575.1 and 566.5 ps  575.3 and 577.0 ps
Clock-pin spread, shift, SS and FF    54.8 and 40.3 ps    59.4 and 42.9 ps
Flat hold at FF, both modes           +11.1 ps            +9.9 ps
Static IR drop, VDD and VSS           0.78% and 0.72%     0.78% and 0.72%
Power, workload at TT (sign-off)      132.4 mW            132.6 mW
====================================  ==================  ==================

The first record of T14 gave 54.2 mW of power, with the macros' share at
46.6 mW against 125.0 mW in T13. That run was made while the lane's own
sign-off run had been stopped, so the top's power check lacked the lanes'
own figures; with the lane's run repeated, ``--only power --record`` gave
132.6 mW.

The T14 figure of the ``VSS`` drop, 0.71714%, was first given here as
0.71%; it rounds to 0.72%.

6 Growth in synthesis, traced
-----------------------------

The top grew in synthesis with this change: the sign-off command's own
synthesis counts 668 cells more than for T13, and the flow's synthesis
(``make synth-top``) 31,981 cells against 31,347 for the RTL of commit
1c7a251, the last before the change, with 9,614 registers against 9,608.
To find where, the RTL of commit 1c7a251 was synthesized in scratch copies
of the checkout (not committed), each time with one changed file of the
current RTL in place of the old one, and the flow's synthesis counted the
cells, as the following table gives.

=========================================  ========  =========  ==========
RTL                                        Cells     Registers  Area (um2)
=========================================  ========  =========  ==========
Commit 1c7a251                             31,347    9,608      17,805.7
With the new clock and reset files (a)     31,955    9,613      17,850.7
With the new egress file                   31,316    9,608      17,805.6
With the new register file                 31,321    9,609      17,806.3
With the new ingress or key-cache file     31,347    9,608      17,805.7
Current RTL                                31,981    9,614      17,839.2
=========================================  ========  =========  ==========

(a) ``psptx_clocks.sv`` with ``psptx_reset_edge.sv`` and
``psptx_clock_div2_sync.sv`` in place of the old divider.

The growth comes from the clock and reset files. The register names in
the netlists show how: with the old RTL the synthesis takes the reset of
2,676 registers as a synchronous reset (names ending ``$_SDFF_PP0_``,
``$_SDFFE_PP0P_`` and the like), and with the new RTL none, since each
reset now comes from the second of two plain flops through the test
bypass mux, and the reset is mapped as data logic ahead of plain flops
(``$_DFF_P_`` 7,584 against 6,571, ``$_DFFE_PP_`` 2,018 against 350). The
kit has no flop with a synchronous reset, so in both netlists the reset
ends as logic ahead of the same flops; the new mapping takes 608 cells
(1.9%) and 45 um2 (0.25%) more. The other files changed the count by
less than 32 cells each.

