.. ============================================================================
.. 2026-12-26-psptx-resets.rst
.. The top's reset inputs under the sign-off command's reset scheme
.. ============================================================================

The top's reset inputs under the reset scheme
=============================================

1 Runs
------

Until this record the top's configuration listed its three reset inputs
``crst_n``, ``prst_n`` and ``arst_n`` as one crossing of scheme ``other``,
which the sign-off command (version 1.6d) takes on its reason and does not
verify. The entry was tried again under the command's ``reset`` scheme, on
the layout of run T9 (record 2026-12-26-psptx-strip), with
``signoff run CONFIG --only crossings --out DIR`` on scratch copies of
``signoff/psptx.toml`` that differed only in the crossing entries. None of
these copies is kept.

With one ``reset`` entry for all three inputs the check failed::

    FAIL  crossings    3 of 4 items passed, 55 s
            fail reset/crst_n: arst_n reaches u_regs.gen_slot_gate[0].u_icg.u_cell.ENA, which is no flip-flop,
            arst_n reaches u_regs.gen_slot_gate[1].u_icg.u_cell.ENA, which is no flip-flop,
            arst_n reaches u_regs.gen_staged_word[0].u_icg.u_cell.ENA, which is no flip-flop and 2460 more

With an entry for each input, the failures were these::

    fail reset/crst_n: crst_n reaches u_lane0.crst_n, which is no flip-flop, ... and 5 more
    fail reset/prst_n: prst_n reaches u_lane0.prst_n, which is no flip-flop, ... and 1721 more
    fail reset/arst_n: arst_n reaches u_regs.gen_slot_gate[0].u_icg.u_cell.ENA, which is no flip-flop, ... and 729 more

``crst_n`` failed only at the eight lanes' reset pins: the command does not
look inside the hardened lane at the top, and the lane's own run passes its
synchronizers under the reset scheme. Its pclk synchronizer in
``psptx_clocks`` feeds a single register (``pc_rst_n``) and passed. The
synchronizers of ``prst_n`` and ``arst_n`` assert the pclk and aclk logic
directly, without a clock edge, and their assertion reaches the flops that
take them as a synchronous reset and the clock gates' enables in
``psptx_regs``, which the reset scheme does not take.

2 A trial with registered resets, not taken
-------------------------------------------

In a scratch copy of the RTL, ``p_rst_n`` and ``a_rst_n`` were taken from a
pclk register after their synchronizers, and the aclk divider's clear from
the registered resets. Its synthesized netlist, written as an unplaced DEF,
passed the reset scheme for all three inputs, with the lanes' reset pins
listed as ``other``, and the top testbench passed on that RTL (17 of 17
items). The trial was not taken into the design, for three reasons:

- The specification has the egress port go idle at once on ``prst_n``
  (PSPTX Specification, effect of each reset); a registered reset idles it
  one pclk cycle later.
- A register of ``a_rst_n`` on aclk cannot take the reset when a joint
  reset stops the divider before an aclk edge, so the AXI4-Lite outputs
  could stay high with stale state at the first aclk edge after the
  divider restarts. On pclk, as in the trial, the register launches into
  the AXI4-Lite outputs half an aclk period before their capture, against
  a budget of the same 1,250 ps; that path was not timed in the trial.
- The change would follow the RTL freeze, without a failing test or
  review behind it.

3 Entries taken
---------------

The configuration now has three entries: the raw resets at the lanes' reset
pins as ``other``, since the lane's own run checks them; ``crst_n`` under
the ``reset`` scheme; and ``prst_n`` and ``arst_n`` as ``other``, which
stays open in ``signoff/pending``. The whole sign-off run of T9's layout on
that configuration, with ``signoff run signoff/psptx.toml``, compared
against the recorded figures and ended::

    PASS  crossings    6 of 6 items passed, 93 s
            note: listed with a reason, and not verified: other/crst_n, other/prst_n, static/scan_in*
    PASS  drc          3 of 3 items passed, 1316 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS psptx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

where the crossing items read ``other/crst_n`` 16 crossings (the lanes'
pins), ``reset/crst_n`` 2, ``other/prst_n`` 2,714 and ``static/scan_in*`` 16.

4 Weakness found
----------------

At the assertion of ``prst_n`` or ``arst_n`` the synchronized reset falls at
any time in its clock's cycle, so in that cycle the flops that take it as a
synchronous reset may go metastable and the clock gates that it enables in
``psptx_regs`` may pass a shortened pulse. The reset is held for at least
16 cycles of its clock, over which clean edges clear those flops again. The
aclk divider's asynchronous clear, taken when both resets are asserted, may
in the same way shorten the last high phase of aclk and ``aclk_out``. This
was found by reasoning; the simulations have no metastability and no test
shows it.

5 Pin spread in shift mode
--------------------------

The same session added to the clock-tree check the spread between each
lane's cclk and pclk pins in shift mode at the top (Phuket-PSPTX project
checks, section 4.2). On T9's layout it reads::

    clock_tree/psptx/psptx_shift/ss/pin_spread               64.5 ps at u_lane4           <= 75 ps             PASS
    clock_tree/psptx/psptx_shift/tt/pin_spread               52.9 ps at u_lane4           -                    INFO
    clock_tree/psptx/psptx_shift/ff/pin_spread               46.8 ps at u_lane4           <= 50 ps             PASS

with 6.3, 4.5 and 3.5 ps of shared path removed at the driver of the muxes'
sclk net. On two bad inputs it failed: with a late clock derate of 1.15
added to the shift-mode SDC it read 71.8 ps at FF against 50 ps, and on a
top layout from before the muxes' sclk inputs shared one net it stopped
with "the clock muxes' sclk inputs are on different nets".
