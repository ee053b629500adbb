Runs
====

Each run that decided something has a record beside this file. Figures are
the flow's own, at the slow corner, and every SRAM figure rests on the
typical-only SRAM views, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - `synth-1 <synth-1.rst>`_
     - synthesis
     - +0.02 (estimate)
     - 0 (estimate)
     - not timed
     - n/a
     - n/a
     - 47,913 cells, 0.423 mm2 of cells
   * - `ci-1 <ci-1.rst>`_
     - placement (CI flow)
     - -2.32 (global route estimate)
     - -260
     - not timed
     - 47,362 tracks
     - n/a
     - 72,916 cells, 0.523 mm2 placed
   * - `ci-2 <ci-1.rst#second-run>`_
     - placement (CI flow)
     - -0.11 (global route estimate)
     - -0.42
     - not timed
     - 194 tracks
     - n/a
     - 47,830 cells synthesized
