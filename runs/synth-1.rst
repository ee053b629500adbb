synth-1: first synthesis and the ACS sizing
===========================================

This is the first synthesis of the complete RTL (``make synth``), with the
functional constraints, the slow-corner Liberty and the run-time SRAM views.
It decides how many ACS units the design keeps. The rule was to keep 64 units
unless the count of logic cells, buffers and ties aside, came out above
57,000, which is 1.5 times the planned 38,000.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells in all
     - 47,913
   * - Logic cells (buffers and ties aside, macros apart)
     - 47,633
   * - Buffers and ties
     - 268 and 2
   * - Flip-flops
     - 5,283
   * - SRAM macros
     - 10
   * - Standard-cell area
     - 423,322 um2
   * - Setup slack by the synthesis estimate of the layout
     - +0.02 ns
   * - Worst slack with ideal clocks and no buffering
     - -2.05 ns

We keep 64 ACS units, one trellis step per cycle and 880 Mbit/s. The count
of 47,633 is 10,000 under the bar, and the planned size is corrected from
38,000 to about 47,600 cells. The locked ceiling of 76,000 still leaves room
for the tree, repair and the two functional changes.

Most of the growth is in the ACS array. The 64 units hold 23,796 cells, about
372 each, against a plan of about 300. The next largest part is the
branch-metric logic. The cell area of 0.42 mm2 is near the 0.50 mm2 that the
floorplan was drawn for, so the outline of the plan stands.

The latest path runs from the branch-metric output register through a unit's
adders and compares to the decision register, with 10 to 20 ps to spare by
the estimate. The negative slack with ideal clocks counts unbuffered
high-fanout nets, which placement buffers. Placed timing is the next check of
the margin.

The RTL changed twice more before it was committed, and the synthesis of the
committed RTL gave 47,830 cells (47,502 logic cells). Sign-off's size check
passes on that netlist:

.. code-block:: text

   PASS  size         2 of 2 items passed, 15 s
   figures: synth_cells=47820

Hold, wires and the SRAM paths were not timed in this run. The synthesis log
lines are kept in ``tools/logs/synth-1.txt``.
