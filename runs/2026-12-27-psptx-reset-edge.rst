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

4 Not run
---------

No layout was made from this RTL, so timing, the scan chains (the divider's
flop and the new plain flops are now scan flops), equivalence and the
whole crossings check on a layout are open. The new testbench runs
(reset_phase and the ``aclk_out`` phase assertion) were not run. The
growth of 668 cells in synthesis was not traced.
