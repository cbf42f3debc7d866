.. ============================================================================
.. table.rst
.. Layout runs of both levels at a glance
.. ============================================================================

Layout runs
===========

1 Runs
------

Each layout run that decided something is listed in the following table,
with the record that describes it. Slacks of placed runs are the flow's own
at SS with ideal clocks. Slacks of routed runs are sign-off's, at the worst
mode and corner. TNS is the sum of the misses of the worst setup check.
Area is the cell area without taps and fillers.

====  ===========  ==================  ===============  =========  =========  =========  ========  ====  ===========
Run   Level        Record              Stage reached    WNS (ps)   TNS (ps)   Hold (ps)  Overflow  DRC   Area (um2)
====  ===========  ==================  ===============  =========  =========  =========  ========  ====  ===========
P1    psptx_lane   psptx_lane-place    placement        -1.7       -1.7       not rep.   not run   n/r   5,847
P2    psptx        psptx-place         placement        +52.3      0          not rep.   not run   n/r   n/r
R1    psptx_lane   psptx_lane-route    final DEF, GDS   -81.9      -228       -54.8      0         0     n/r
R2    psptx_lane   psptx_lane-route    final DEF, GDS   -76.8      -151       -9.5       0         0     n/r
R3    psptx_lane   psptx_lane-route    sign-off PASS    +0.3       0          +9.8       0         0     7,081
T1    psptx        psptx-route         detailed route   -669       -176,416   +1.1       2 gcells  48    101,619
R4    psptx_lane   psptx_lane-route    sign-off PASS    +19.2      0          +9.4       0         0     6,617
                   (12-26)
T2    psptx        psptx-route         final DEF, GDS   -648.9     -152,542   +0.7       2 gcells  0     n/r
                   (12-26)
T3    psptx        psptx-route         final DEF, GDS   -2.9       -2.9       -17.2      n/r       0     n/r
                   (12-26)
T4    psptx        psptx-route         sign-off FAIL    +139.5     0          -91.0      n/r       0     7,624
                   (12-26)
T5    psptx        psptx-route         sign-off PASS    +94.9      0          +10.1      0         0     7,678
                   (12-26)
R5    psptx_lane   psptx_lane-reorder  sign-off PASS    +22.4      0          +8.1       0         0     6,158
                   (12-26)
T6    psptx        psptx-balance       sign-off PASS    +99.8      0          +11.9      2 gcells  0     7,270
                   (12-26)
T7    psptx        psptx-balance       final DEF, GDS   -4.6       -13.2      +5.5       n/r       0     n/r
                   (12-26)
R6    psptx_lane   psptx_lane-spread   sign-off PASS    +18.9      0          +11.0      0         0     6,377
                   (12-26)
T8    psptx        psptx-strip         sign-off FAIL    +104.3     0          +9.5       2 gcells  0     7,069
                   (12-26)
T9    psptx        psptx-strip         sign-off PASS    +109.4     0          +12.5      2 gcells  0     7,186
                   (12-26)
T10   psptx        psptx-spine-rule    clock tree,      not run    not run    not run    not run   -     -
                   (12-26)             stopped
R7    psptx_lane   psptx-spine-rule    clock tree,      not run    not run    not run    not run   -     -
                   (12-26)             stopped
T11   psptx        psptx-spine-cell    sign-off PASS    +90.1      0          +12.3      2 gcells  0     7,074
                   (12-26)
T12   psptx        psptx-hub-leaves    sign-off PASS    +113.5     0          +10.0      2 gcells  0     7,143
                   (12-26)
T13   psptx        psptx-rail-feed     sign-off PASS    +116.9     0          +12.3      2 gcells  0     7,148
                   (12-27)
A52   psptx        psptx-outline-      clock tree,      -194.5     -26,937    -166.9     not run   -     -
                   trials (12-27)      stopped
B     psptx        psptx-outline-      clock tree       not run    not run    not run    yes       -     -
                   trials (12-27)      failed
C     psptx        psptx-outline-      global route     +12.0      0          +5.0       not rep.  -     -
                   trials (12-27)
D     psptx        psptx-outline-      power grid       not run    not run    not run    not run   -     -
                   trials (12-27)      failed
B2    psptx        psptx-outline-      global route     -84.8      -9,793     +5.3       1,261     -     -
                   trials (12-27)
C2    psptx        psptx-outline-      global route     -10.4      -13        -110.6     2,043     -     -
                   trials (12-27)      failed
R8    psptx_lane   psptx-outline       sign-off PASS    +21.0      0          +9.2       0         0     6,267
                   (12-27)
T15   psptx        psptx-outline       detailed route,  +18.9      0          +3.3       0         60    n/r
                   (12-27)             60 violations
T16   psptx        psptx-outline       sign-off, some   +133.6     0          +9.9       0         0     6,941
                   (12-27)             checks
T14   psptx        psptx-reset-edge    sign-off OPEN    +88.6      0          +9.8       n/r       0     7,181
                   (12-27)
R12   psptx_lane   psptx-band          sign-off PASS    +13.2      0          +6.3       n/r       0     6,102
                   (12-27)
T20b  psptx        psptx-band          sign-off FAIL    +105.6     0          +4.6       n/r       0     n/r
                   (12-27)
T24   psptx        psptx-mends         sign-off PASS    +106.1     0          +2.3       not rep.  0     6,711
                   (12-28)
T25   psptx        psptx-mends         final DEF,       +11.0      0          -51.8      not rep.  1     n/r
                   (12-28)             1 violation
====  ===========  ==================  ===============  =========  =========  =========  ========  ====  ===========

R12 and T24 are the layouts of the current tree, built at 8 and 7 threads.
T20b's sign-off failed ``ir``, ``levels`` and ``record`` (record
2026-12-27-psptx-band). T25 gives the flow's own figures after the finish
stage and the router's violation count.

A clean rebuild of commit a9806ba with ``make signoff`` gave R6's and T9's
final DEF again, byte for byte, and SIGNOFF PASS at both levels, and one of
commit e6e6e61 did the same for R6 and T11, one of commit 3d6209d for
R6 and T12, one of commit ea2c39a for R6 and T13, and one of commit
c35f6aa for R6 and T14 (record 2026-12-26-clean-rebuild).

R1 timed the port budgets against a reference register, R2 as numbers, and
R3 added the shift scenes and the port buffers. The DRC count of R1, R2 and
T1 is the router's own, and that of R3 comes from the sign-off deck. T1's
figures are the flow's own at global route (the area is the placement
tool's design area, with the lanes), since its sign-off was not run. P1's
area is the placement tool's design area too. Records marked (12-26) are
those of 2026-12-26, (12-27) of 2026-12-27 and (12-28) of 2026-12-28. T2, T3 and T7 give the flow's own figures after
extraction, and T7's DRC count is the router's (T7, a trial that was not
kept, is described in section 4 of its record). R4, R5, R6, T4, T5, T6, T8,
T9, T11, T12, T13, T14, R8, R12, T20b and T24 give sign-off's figures, whose DRC count comes from the sign-off
deck. The trials of record 2026-12-27-psptx-outline-trials give the flow's
own figures at the last stage that they reached, after the tree for A52 and
C2 and after global routing for C and B2. T15 gives the flow's figures at
global routing and the router's violation count. T16 gives the slack of the
sign-off checks that were run on it, the router's DRC count and sign-off's
cell area. Not recorded (n/r) means that the run's report was overwritten by a
later one. T14's run is OPEN on the die goal alone. T10 and R7 were stopped before routing, so they have no DRC
count or area (-). T8's one sign-off run failed only its exceptions check,
on a constraint file that was edited while the run read it (section 1 of
its record).

2 Sign-off excerpts
-------------------

R3's layout was signed off three times, while only the configuration
changed. The first full run ended as follows::

    PASS  slack        36 of 36 items passed, 124 s
    PASS  drc          3 of 3 items passed, 304 s
    PASS  routing      6 of 6 items passed, 220 s
    FAIL  structure    5 of 6 items passed, 32 s
    FAIL  crossings    1 of 2 items passed, 84 s
    SIGNOFF FAIL psptx_lane (not signed off): 24 passed; failed: structure, crossings, record

The second, with ``--record``, failed crossings alone, because the
synchronizers' own resets had not been listed under ``gated_by``. The third
ended as follows::

    PASS  crossings    6 of 6 items passed, 93 s
    PASS  slack        36 of 36 items passed, 131 s
    PASS  drc          3 of 3 items passed, 329 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS psptx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
