ECO patch
=========

The inputs in ``tests/cases/eco`` show that ``make eco_source`` stops on a
patch that does not apply exactly. Each changes ``ID`` in ``rtl/dpd_ring.sv``,
as ``eco/saturation.patch`` does. ``fuzz.patch`` has one context line that the
released source lacks, so that plain ``patch -p1`` applies it with the report
``Hunk #1 succeeded at 50 with fuzz 1.``, and ``reject.patch`` removes a line
that the released source lacks.

Run a case from the project's root, in a build folder of its own:

.. code-block:: sh

   make eco_source ECO_PATCH=tests/cases/eco/CASE.patch ECO_DIR=build/eco1_CASE

Inputs that must fail
---------------------

Each exits with 2 after ``Hunk #1 FAILED at 50.`` on its stop line.

================  ====================================================================
Input             Stop line
================  ====================================================================
``fuzz.patch``    ``eco_source: tests/cases/eco/fuzz.patch does not apply cleanly``
``reject.patch``  ``eco_source: tests/cases/eco/reject.patch does not apply cleanly``
================  ====================================================================
