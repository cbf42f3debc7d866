.. ===========================================================================
.. index.rst
.. Contents of the PSPTX documents
.. ===========================================================================

===============
PSPTX Documents
===============

The PSPTX block is described by the documents in the following table.

=================================  ==========================================================
Document                           Contents
=================================  ==========================================================
PSPTX Specification                Design, clocks, resets, units, sizes and margins,
                                   floorplan, power grid, test and sign-off targets
PSPTX Interface Specification      Ports, protocols, frame format, registers, and the
                                   ordering of requests that meet
PSPTX Integration Notes            Datasheet for the chip: hand-off views, pins, layers,
                                   supplies, measured clock insertion, resets, port budgets,
                                   scan, power and the open items that integration must
                                   allow for
PSPTX Design Review                Findings against the plan, their fixes and the tests that
                                   cover them
=================================  ==========================================================
