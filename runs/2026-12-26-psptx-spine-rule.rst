.. ============================================================================
.. 2026-12-26-psptx-spine-rule.rst
.. Trial of a spine rule that the router draws (run T10) and of a lane tree
.. of SLVT buffers (run R7), both stopped
.. ============================================================================

Trial of a spine rule that the router draws
===========================================

1 Cause
-------

The top's spine nets carry a rule of double width and spacing
(``spine_rule``, clock-tree stage), but in the DEF of run T9 every one of
their 844 wire and via segments is drawn at the default width. The detailed
route says why (Tools, section 6): on M2 to M7 the router keeps wide rules
at the least width on this kit, without their spacing. The tree builder's
own rule, of the default width at double spacing, is kept on most of its
wires.

2 Run T10
---------

T10 rebuilt the top from its clock tree with ``make PD=build/pd10
top-finish`` (8 threads), on T9's placed database and lane, with the spine
rule changed to double spacing at the default width. It was stopped in its
global route, after its clock-tree stage had reported the following lines,
given here beside T9's at the same stage::

    T10: spines: pclk registers func_ss 552.8 ps, func_ff 355.5 ps against func_ss 528.3 ps, func_ff 352.6 ps, 6 delay elements so far
    T10: spines: pclk delayed by 6 elements of BUFx16f_ASAP7_75t_SL, each unit func_ss 68.4 ps, func_ff 51.2 ps
    T10: spines: func_ss: mean pclk arrival 549.6 ps in the hub, 530.9 ps in the lanes; aclk 580.0 ps
    T9:  spines: pclk delayed by 4 elements of BUFx16f_ASAP7_75t_SL, each unit func_ss 66.9 ps, func_ff 49.9 ps
    T9:  spines: pclk trimmed by 1 buffers of BUFx2_ASAP7_75t_R to func_ss 507.1 ps, func_ff 314.0 ps against func_ss 508.5 ps, func_ff 329.4 ps
    T9:  spines: func_ss: mean pclk arrival 510.7 ps in the hub, 505.1 ps in the lanes; aclk 514.3 ps

The stage's estimate of the lanes' arrival follows the rule's width: with
the default width the lanes' pclk target rose from 508.5 ps to 528.3 ps at
SS, and the hub, delayed to meet it, overshot by 24.5 ps with its coarse
delay elements. In T9 the hub's registers rose by about 45 ps from this
stage to the routed layout, where they read 524.1 to 586.8 ps at SS in
flat timing against the lanes' 583.0 to 595.2 ps; T10's hub starts 38.9 ps
later than T9's, so the run was stopped rather than routed. The flow keeps
the rule of double width and spacing, and T9 stays the top's layout.

3 What follows
--------------

T9's pclk insertion at SS (595.2 ps against 600 ps) rests on the hub ending
ahead of the lanes, which the stage's estimate of the spine at double width
gives. A rule that the router keeps, and a balance of the hub on the
routed spine, need a faster spine or an earlier target for the hub's trees
than the lanes' mean, neither of which was tried.

4 Run R7, a lane tree of SLVT buffers
-------------------------------------

The lane's own tree takes 221.7 ps at SS in R6 against the 200 ps share
that the specification plans, in four levels of LVT buffers of about 50 ps
each. R7 rebuilt the lane with ``make PD=build/pd11 lane-gds lane-abstract``
(8 threads) with the tree's buffers and root buffer of the same sizes in
SLVT. Its clock-tree stage reported a cclk latency of 166.3 to 218.5 ps at
SS (52.2 ps of skew), against 179.5 to 223.4 ps (43.9 ps) at the same stage
of R6. The 4.9 ps that it gained did not justify a new lane and a new top,
and the run was stopped in its global route; the flow keeps the LVT tree.
