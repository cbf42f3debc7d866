.. ============================================================================
.. 2026-12-27-psptx-ir-feed.rst
.. The top's static IR drop with the M9 straps fed at points
.. ============================================================================

IR drop of the top with a fed-at-points grid
============================================

1 Question
----------

The top's sign-off run computes the static IR drop with each of the 20 M9
straps of each supply held at the supply along its whole length (run T14:
0.78% on ``VDD``, 0.72% on ``VSS``, against 1.5%). A chip feeds the straps
from bumps or pads at points. This record estimates the drop of T14's
layout for three feeds, with the sign-off command's own IR check.

2 Runs
------

Each run is ``signoff run --only levels,power,ir`` on a scratch copy of the
top's configuration (not committed) that adds ``power.sources`` for both
nets on M9 at the centre line of each strap named, with the folders under
``build/``. The lane's own whole sign-off run was made first on the same
lane GDS, so that the power check counts each lane with its 9.799 mW and
the lanes draw their current in the drop. The power and the layout are
those of T14 (132.6 mW at TT).

===================================================  ==========  ==========
Feed                                                 VDD         VSS
===================================================  ==========  ==========
Every strap along its whole length (sign-off, T14)   0.78%       0.72%
Every strap, pads 16 um long at y = 19.5, 69.5 and   1.01%       0.92%
119.5 um (5 points, 4 um apart, on each pad)
Every strap, one point at each of those three y      1.63%       3.00%
Every other strap, one point at mid-height           5.64%       23.44%
===================================================  ==========  ==========

The worst point of the second feed lies at the SRAM of egress buffer 4
(119.0, 69.4 um) on both nets; the third feed's ``VSS`` worst point lies at
the SRAM of egress buffer 3, and the fourth feed's at the west edge
(1.5, 69.1 um), 46 um west of the nearest fed strap.

3 Reading
---------

M9 is thin, so the drop grows fast with the distance from a feed point
along a strap. The block keeps its 1.5% with pads of about 16 um on every
strap at rows 50 um apart, and misses it with single points at that pitch
or with straps left unfed. The integration notes state the feed that the
figure assumes and these estimates (PSPTX Integration Notes, pins, layers,
blockages and supplies). The scratch runs are no sign-off: the pads were
placed at assumed rows, not at a chip's bump plan.
