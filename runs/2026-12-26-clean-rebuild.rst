.. ============================================================================
.. 2026-12-26-clean-rebuild.rst
.. Both levels rebuilt and signed off from clean clones
.. ============================================================================

Both levels rebuilt and signed off from a clean clone
=====================================================

1 Run
-----

A clean clone of commit 81f5da3, beside the project's checkout so that the
sign-off command finds the specification's locked limits, was given an empty
build folder and run with ``make signoff THREADS=8`` in an environment that
held only ``PATH``, an empty ``HOME``, ``TERM`` and ``FLOW_HOME``. The run
stopped at the lane's GDS: the technology-file generator was called through
``PYTHON_EXE``, which that environment did not set, and the script is not
executable. Commit a9806ba gives ``PYTHON_EXE`` a default of ``python3``;
the clone was brought to it and ``make signoff`` was run again in the same
environment. The layout stages that the first call had finished were found
unchanged and kept; the second call took 62 minutes, and the lane's flow in
the first about 25.

2 Results
---------

- The lane's final DEF has the SHA-256 177e3d75..., that of run R6, and the
  top's final DEF and SPEF are byte for byte those of run T9 (af7916a1...
  and ba34f477...). The GDS files differ in their bytes from the earlier
  ones, as every stream does.
- Both whole sign-off runs compared against the recorded figures::

      PASS  record       16 of 16 items passed, 0 s
      SIGNOFF PASS psptx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
      PASS  levels       1 of 1 items passed, 0 s
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS psptx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- Every item of the project's own checks passed, with the figures of R6 and
  T9: among them the flat pclk insertion of 595.2 ps at SS, the worst flat
  hold of +7.7 ps (FF, func), the pin spread of 64.5 ps at SS and 46.8 ps
  at FF, and all 2 lane and 18 top scan chains. ``make signoff`` ended with
  exit status 0.

3 Hand-off
----------

In the same clone and environment, brought to commit 2e6ff74, which changed
no input of the layout, ``make handoff THREADS=8`` found every stage
unchanged, wrote the top's timing views and copied the GDS, LEF, Liberty
of each corner, netlist, SPEF and SDC of both levels to ``build/handoff/``
in 27 seconds, and ended with exit status 0.

4 Rebuild of run T11
--------------------

After the top's spine was changed (run T11, record
2026-12-26-psptx-spine-cell), a clean clone of commit e6e6e61, beside the
project's checkout, was given an empty build folder and run with ``make
signoff`` (8 threads) in the shell's environment with an empty ``HOME``. It
ended with exit status 0 after 79 minutes.

- The lane's final DEF has the SHA-256 177e3d75..., that of run R6, and the
  top's final DEF and SPEF are byte for byte those of run T11 (8ad7674e...
  and d7083b93...).
- Both whole sign-off runs compared against the figures that T11's run had
  recorded::

      PASS  record       16 of 16 items passed, 0 s
      SIGNOFF PASS psptx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
      PASS  levels       1 of 1 items passed, 0 s
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS psptx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- Every item of the project's own checks passed, with T11's figures: among
  them the flat pclk insertion of 588.7 ps at SS, the worst flat hold of
  +11.1 ps (FF), the top's hold-buffer area of 6.95%, the pin spread of
  42.7 ps at FF, and all 2 lane and 18 top scan chains.

5 Rebuild of run T12
--------------------

After the hub's tree buffers were changed (run T12, record
2026-12-26-psptx-hub-leaves), a clean clone of commit 3d6209d was given an
empty build folder and run with ``make signoff`` (8 threads) in the same
way. While its layout ran, the clone was brought to commit abe7ae2, which
recorded T12's sign-off figures and changed no input of the layout. It
ended with exit status 0 after 97 minutes.

- The lane's final DEF has the SHA-256 177e3d75..., that of run R6, and the
  top's final DEF and SPEF are byte for byte those of run T12 (8c7d411b...
  and ff88c3b1...).
- Both whole sign-off runs compared against the recorded figures::

      PASS  record       16 of 16 items passed, 0 s
      SIGNOFF PASS psptx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
      PASS  levels       1 of 1 items passed, 0 s
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS psptx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- Every item of the project's own checks passed, with T12's figures: among
  them the flat pclk insertion of 573.4 ps at SS, the worst flat hold of
  +6.6 ps (FF, func), the top's hold-buffer area of 6.40%, the pin spread of
  37.2 ps at FF, and all 2 lane and 18 top scan chains.

6 Rebuild of run T13
--------------------

After the tag SRAM was moved (run T13, record 2026-12-27-psptx-rail-feed),
a clean clone of commit ea2c39a, which holds T13's flow and recorded
figures, was given an empty build folder and run with ``make signoff``
(8 threads) beside the project's checkout, in an environment that held only
``PATH``, an empty ``HOME``, ``TERM`` and ``FLOW_HOME``. It ran the lane's
stages too, whose floorplan script had changed in the top's branch alone,
and ended with exit status 0 after 98 minutes.

- The lane's final DEF has the SHA-256 177e3d75..., that of run R6, and the
  top's final DEF and SPEF are byte for byte those of run T13 (92060b79...
  and 58353948...).
- Both whole sign-off runs compared against the recorded figures::

      PASS  record       16 of 16 items passed, 0 s
      SIGNOFF PASS psptx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
      PASS  levels       1 of 1 items passed, 0 s
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS psptx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- Every item of the project's own checks passed, with T13's figures: among
  them the flat pclk insertion of 575.1 ps at SS, the worst flat hold of
  +11.1 ps (FF), the top's hold-buffer area of 6.67%, the pin spread of
  40.3 ps at FF, and all 2 lane and 18 top scan chains.

7 Rebuild of run T14
--------------------

After the reset change (run T14, record 2026-12-27-psptx-reset-edge), a
clean clone of commit c35f6aa, which holds T14's flow, was given an empty
build folder and run with ``make signoff`` (8 threads) beside the project's
checkout, in an environment that held only ``PATH``, an empty ``HOME``,
``TERM`` and ``FLOW_HOME``. It ran 89 minutes. The make step was held
between the top's GDS and the top's sign-off run until T14's recorded
figures had been committed (commit 042a87c) and pulled into the clone,
which changed ``runs/signoff.csv`` alone.

- The lane's final DEF has the SHA-256 177e3d75..., that of run R6, and the
  top's final DEF and SPEF are byte for byte those of run T14 (d126076e...
  and acde0438...).
- The lane's whole sign-off run passed, and the top's passed every check
  but two::

      SIGNOFF PASS psptx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
      OPEN  goals        1 of 2 items passed, 0 s
      FAIL  record       17 of 18 items passed, 0 s
              fail power_mw: 132.63, recorded as 54.239 (within 1.08)

  The die goal is open (signoff/pending). The recorded power had been
  taken from a run that lacked the lane's own sign-off report (record
  2026-12-27-psptx-reset-edge, section 5). With the figure recorded again
  (commit daa69b6) and pulled into the clone, the top's whole sign-off run
  in the clone ended::

      PASS  levels       1 of 1 items passed, 0 s
      OPEN  goals        1 of 2 items passed, 0 s
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF OPEN psptx (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

- Every item of the project's own checks passed, with T14's figures: among
  them the flat pclk insertion of 575.3 ps and aclk insertion of 577.0 ps
  at SS, the worst flat hold of +9.9 ps (FF), the top's hold-buffer area of
  5.98%, the pin spread of 59.4 ps at SS and 42.9 ps at FF, and all 2 lane
  and 18 top scan chains.
