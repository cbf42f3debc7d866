.. ============================================================================
.. 2026-12-27-hold-repair.rst
.. Hold repair by the plain early edges (lane runs H1 to H3)
.. ============================================================================

Hold repair by the plain early edges
====================================

1 Cause
-------

The lane of release 1.0 (run R6) carries 4,856 hold buffers, 361.8 um2 or
5.67% of its cell area. Record 2026-12-27-hold-scenes found that 1,029 of
them are needed in none of the flow's four repair scenes by the plain
tables, 1,003 of them with 10 ps or more to spare. Two causes were open:
the hold repair times early edges with the layout tool's sign-off aim,
whose coupling factor makes them earlier than the plain tables do (a), and
it repairs at the clock-tree and global-route stages on estimated wires,
before the routed wires and the final clock arrivals (b).

R6's stage databases show where its buffers were placed. The clock-tree
stage placed 3,800 of them, the global-route stage 559 and the routed
repair 497. Of the 1,029 that no scene needs, 909 came from the clock-tree
stage, 101 from global route and 19 from the routed repair.

2 Runs
------

Each cause was tested with one run from R6's placed database (stage
``7_detail_place``, with the outline and scan files that the later stages
read), and a third run joined both changes. Stages 8 to 11 were run by a
script with the commands, environment, 4 threads and fault pattern of the
make include's stage rules, not by make, because the hook file and the
level's settings are inputs of every stage and make would have started
again at the floorplan. The runs are listed in the following table.

===  ==========================================================  ==========
Run  Change from R6's flow                                       Tests
===  ==========================================================  ==========
H1   Every hold repair (clock tree, global route, routed         cause (a)
     repair) times early edges by the plain tables; setup
     repair keeps the full aim. The routed repair runs its
     setup rounds first, then a second repair for hold.
H2   No hold repair at the clock-tree and global-route stages;   cause (b)
     the routed repair as in R6
H3   Both changes                                                (a) and (b)
===  ==========================================================  ==========

The margins and budgets stayed as they are (setup 10 ps, hold 2 ps, hold
buffer cap of the hold repair at 40%, the SDC files unchanged). On each
final layout the hold-buffer check was run as ``make check-hold`` runs it
(functional mode at FF with the sign-off SDC), and in the four repair
scenes with the scene comparison, as ``make hold-scenes`` runs them. Both
used the check with the mode lookup of section 5, which on R6 gives the
same split as the separate sessions of record 2026-12-27-hold-scenes.

3 Results
---------

The check names the causes in the following table (count and area in
um2; causes with no buffer in any run are left out).

=================  ===============  ===============  ===============  ===============
Cause              R6               H1               H2               H3
=================  ===============  ===============  ===============  ===============
``scan_chain``     168, 10.72       18, 1.21         84, 6.42         13, 1.04
``shift_mode``     1,490, 122.27    629, 53.39       1,882, 160.99    1,002, 84.13
``surplus``        1,033, 69.69     101, 8.15        184, 13.62       178, 14.99
``input_budget``   1,212, 90.79     649, 39.63       536, 53.19       597, 50.93
``crossing``       953, 68.29       2, 0.15          88, 6.42         12, 1.02
Total              4,856, 361.8     1,399, 102.5     2,774, 240.6     1,802, 152.1
Share of cells     5.67%            1.68%            3.85%            2.47%
=================  ===============  ===============  ===============  ===============

The stage that placed each buffer, and the buffers that the scene
comparison finds needed in no scene, are given in the following table.

===================================  ==============  ==============  ==============  ==============
Figure                               R6              H1              H2              H3
===================================  ==============  ==============  ==============  ==============
Placed at the clock-tree stage       3,800           837             9 (a)           9 (a)
Placed at the global-route stage     559             556             0               0
Placed by the routed repair          497             6               2,765           1,793
Needed in no scene                   1,029           101             184             178
... with 10 ps or more to spare      1,003           99              169             176
... of them from each stage          909, 101, 19    8, 91, 2        8, 0, 176       8, 0, 170
===================================  ==============  ==============  ==============  ==============

(a) Placed by the setup repair of that stage, which mends the few hold
misses that its own moves make.

Cause (a) is the larger one. With plain early edges the clock-tree stage
found 909 ends short of the hold margin where R6 had found 2,023, and
placed 828 buffers where R6 had placed 3,774. Cause (b) alone removed
fewer buffers and left the design worse. In H2 the routed repair undid its
first round, which had broken setup, and ended its third round with hold
slack at -8.3 ps in the flow's own view. At that stage the
smallest sizes are barred, the hold cells among them, so H2 and H3 put
BUFx2 and BUFx4 cells where the earlier stages had used HB cells. H3 ended
with 1,802 buffers and 178 needed in no scene, more than H1. The fix is
therefore H1's.

4 Fix and confirmation
----------------------

The hold repairs of the clock-tree and global-route stages are now
bracketed by two hooks, which the layout tool's hook file fills with its
sign-off aim at a coupling factor of 1 and then the full aim again. The
routed repair runs its setup rounds under the full aim without hold, then
a second repair for hold and setup under the plain early edges (commits
a68d903 and ee38651). H1 ran this code, with the hook file's two aim
commands written in the routed repair in place of the calls to the hooks.

The sign-off command's slack check was run on H1 with ``signoff run
signoff/psptx_lane.toml --only slack -j 4`` into a folder of this branch's
own. It ended::

    PASS  slack        36 of 36 items passed, 287 s
    figures: period_ns=1 setup_slack_ns=0.017835 hold_slack_ns=0.002932
    SIGNOFF PARTIAL psptx_lane (not signed off): 1 passed; not run: ...

Its worst slacks by mode and corner are given in the following table,
beside R6's worst of all modes and corners (record 2026-12-27-release-1.0).

==========================  ===========  ===========  ===========  ==================
Item                        SS           TT           FF           R6, worst
==========================  ===========  ===========  ===========  ==================
setup, func                 +17.8 ps     +33.1 ps     +41.9 ps     +18.9 ps
hold, func                  +15.0 ps     +8.3 ps      +2.9 ps      +11.0 ps
setup and recovery, shift   +927.2 ps    +946.3 ps    +956.9 ps
hold, shift                 +15.0 ps     +8.3 ps      +2.9 ps
==========================  ===========  ===========  ===========  ==================

In shift mode the lowest of these is the reset's recovery check. The
lowest register setup item there is +4,691 ps at SS.

The worst setup item at each corner is a feedthrough (``east_ret_data`` to
``west_ret_data``). The worst hold path is the same in both modes, into the
scan input of ``u_tx.u_egress_fifo.wr_gray[4]``. The sign-off command's
electrical check, run the same way, passed 13 of 13 items.

The sign-off SDC of shift mode takes both clock pins as one clock, so it
does not hold the paths between the lane's two trees to the spread that
the top may put between the pins. A scratch timing session (not kept in
the repository) read H1's final layout with the check's inputs, one repair
scene at a time, with the scene's SDC read again after the parasitics as
the flow reads it, and gave the following worst hold slacks by the plain
tables.

=========================================  ==========  ==========
Paths                                      FF          SS
=========================================  ==========  ==========
Every path, functional and shift mode      +3.0 ps     +15.0 ps
Shift mode, pclk tree to cclk tree         +13.8 ps    +63.9 ps
Shift mode, cclk tree to pclk tree         +10.4 ps    +75.7 ps
R6, every path                             +11.1 ps    +29.5 ps
=========================================  ==========  ==========

5 Hold-buffer check by mode
---------------------------

The check now reads the other modes that the flow repairs
(``CHECK_OTHER_SDC``, pairs of name and SDC file), each in a timing scene
of its own at the session's corner. A buffer whose path meets hold without
its hold cells in the session's mode is looked up there and named after
the mode that needs it (``shift_mode``), and is ``surplus`` only if no
mode needs it. ``make check-hold`` gives the lane the flow's shift SDC and
the top its shift SDC, and ``make hold-scenes`` gives each session the
other mode. The scene comparison counts a mode's class as needed only in
that mode's sessions (commits fdcd989 and 97308e3).

On R6 in the functional mode at FF, with the flow's functional SDC, the
check named 1,490 buffers ``shift_mode`` and 1,029 ``surplus``, the same
buffers as the separate sessions of record 2026-12-27-hold-scenes. ``make
check-hold`` on the released layouts gave::

    hold_buffers/psptx_lane/shift_mode                       1490 cells 122.27 um2        -                    INFO
    hold_buffers/psptx_lane/surplus                          1033 cells 69.69 um2         -                    INFO
    hold_buffers/psptx/shift_mode                            14 cells 1.30 um2            -                    INFO
    hold_buffers/psptx/surplus                               2484 cells 175.51 um2        -                    INFO

At the top the separate sessions had found 16 buffers needed in shift mode
at FF. The two others (``hold12755`` and ``hold12756``) have no timed hold
path in shift mode, where the check names them ``input_budget`` by its rule
for a cone that starts at a port, so the lookup does not count them.
``make hold-scenes`` on the released layouts gave the figures of record
2026-12-27-hold-scenes again, with these two counted as needed in the
shift sessions::

    hold_scenes/psptx_lane/shift_mode_in_first  1490 of 4856 buffers (psptx_lane_flow at ff)
    hold_scenes/psptx_lane/needed_in  1029 buffers: no other session
    hold_scenes/psptx/shift_mode_in_first  14 of 5784 buffers (psptx_func at ff)
    hold_scenes/psptx/needed_in  2482 buffers: no other session
    hold_scenes/psptx/needed_in  2 buffers: psptx_shift at ff, psptx_shift at ss

The changed check was run on R6's lane with bad inputs, and failed on each
with exit status 1, as the following table gives. With the real inputs it
passed with exit status 0.

==================================================  =====================================================
Input                                               Failed item
==================================================  =====================================================
``CHECK_HOLD_PATTERN='^hld[0-9]+$'``                ``causes``: 0 of 0 named
``CHECK_OTHER_SDC`` naming a missing SDC file       ``input/CHECK_OTHER_SDC``: missing or empty
``CHECK_OTHER_SDC`` without a mode name             ``input/CHECK_OTHER_SDC``: not NAME:FILE
``CHECK_OTHER_SDC`` not set                         ``input/CHECK_OTHER_SDC``: not set
==================================================  =====================================================

6 Not done and weaknesses
-------------------------

The top's flow was not run with the fix, so T14 and its 2,482 buffers that
no scene needs stand as they were. The top's flow uses the same hooks and
will repair hold the same way once it is run again.

H1 was made by a script from R6's placed database, not by make from a
clean tree. Since the hook file is an input of every stage, make will lay
the lane out again from the floorplan, whose stages the change does not
touch. Only the slack and electrical checks of the sign-off command were
run on H1, and no equivalence check, DRC, LVS or IR check.

The lane's hold now rests on the plain tables, the SDC's 10 ps hold
uncertainty, the 5% derates and the flow's 2 ps margin. Crosstalk on early
edges is not analysed at sign-off, and the worst hold slack there fell
from +11.0 ps to +2.9 ps.

The stage reports still time under the full aim. H1's finish reports read
setup -13.1 ps and hold -20.0 ps, where sign-off reads +17.8 ps and
+2.9 ps. The hold repair under the plain early edges also judges setup by
the plain late edges, so it spends setup slack that the full aim does not
grant: at the entry to the routed repair the full aim read setup -108.1 ps,
and the setup rounds brought it to -13.1 ps.

In H1, 101 buffers are still needed in no scene, 99 of them with 10 ps or
more to spare, and 91 come from the global-route stage. They are all on
paths between registers, and none passes a port buffer. A scratch session
on H1's own global-route database, with the estimates of the global
routes, found all 91 with 10 ps or more to spare in each of the four
scenes, so the repair's timing at that stage still differs from the plain
tables in some respect that was not traced. No pass that removes such
buffers was written.

The check's lookup times the other mode at the session's corner only. The
list of causes in the project checks (section 4.1) does not name the mode
classes yet, and the README's hold-buffer figures are still those of
release 1.0.
