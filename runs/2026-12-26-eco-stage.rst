.. ============================================================================
.. 2026-12-26-eco-stage.rst
.. The timing ECO stage and its trials on the lane of run R6
.. ============================================================================

The timing ECO stage and its trials on the lane of run R6
=========================================================

1 Stage
-------

``flow/eco.tcl`` is a stage that runs on demand after the finish stage
(``make lane-eco``, ``make top-eco``). It reads the final database with its
extracted SPEF in every repair scene, counts the endpoints under the
settings' margins (setup 10 ps, hold 2 ps at both levels; a trial may set
others through ``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN``), and, where
there are any, takes the fillers out, frees the hold cells and runs the same
repair on extracted wires as the detailed-route stage, which routes and
extracts again after each round and takes back rounds that lose. It then
puts the fillers back and writes ``12_eco.odb`` and, under ``eco/``, the
DEF, netlist, SPEF, the misses before and after, and each added, removed or
resized cell. The level's own final database and its sign-off files are left
as they are; a result of the stage would be signed off from ``eco/``.

2 Trials on R6's lane
---------------------

The flow's own timing of R6's final lane, with its layout constraints,
misses setup by 5.1 ps at SS on the feedthrough from ``east_ret_data[142]``
to ``west_ret_data[174]``, two port buffers whose port budgets leave them
no room, and the sign-off run, with the sign-off constraints, passes with
+18.9 ps. With the settings' margins, ``make PD=build/pd THREADS=8
lane-eco`` found 87 endpoints under them and left 86::

    scene          setup_ps    under      hold_ps    under
    func_ss            -5.1       86         16.7        0
    func_ff            30.0        0          1.4        1
    (after)
    func_ss            -5.1       85         16.7        0
    func_ff            30.0        0          1.4        1

The round that it kept added 259 cells (257 ``HB1xp67``) and resized 29,
and the router left no markers. A trial with a hold target of 8 ps and no
setup target, run directly on a copy of the same database, found 1,330
endpoints under 8 ps at FF (682 functional, 648 shift) and left 1,237,
after adding 718 cells (716 of them hold cells) and resizing 26; the worst hold stayed at
1.4 ps, and the router again left no markers.

3 Reading
---------

The stage runs, routes cleanly and reports what it changed, but on this
lane it mends little: the one setup miss of the flow's own timing is a
feedthrough between port budgets, which no repair inside the lane can
meet, and the worst hold endpoint did not move. Neither result was kept.
A result of the stage is to be judged by its ``before.txt``, ``after.txt``
and ``changes.txt`` and signed off before it replaces a level's layout.
