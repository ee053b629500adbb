signoff-1: the whole sign-off run on the first GDS
==================================================

This is ``signoff run signoff/burwell_vd.toml`` on the layout of
``route-1`` (tree try 19), with ``build/flow/final.def`` and
``build/flow/final.gds``. A clean rebuild with the committed scripts in a
scratch folder gave the same final DEF, line for line, so the run stands
for the flow as committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, coverage, mutants, gatesim
     - pass
   * - equiv, rtl, crossings (8 of 8), exceptions, constrained, sdc
     - pass
   * - slack (45 of 45), corners, clocks (16 of 16)
     - pass
   * - placement, macros, grid, antenna, routing, parasitics, goals
     - pass
   * - power, ir
     - pass, 0.38% drop on each rail (6.8 mV)
   * - lvs
     - pass, 11 of 11 (the SRAMs as black boxes)
   * - electrical
     - fail, 13 of 19 items
   * - drc
     - pass, 3 of 3 (51 minutes)
   * - record
     - error, ``runs/signoff.csv`` has no row for ``burwell_vd-base``

The run took 58 minutes and ended ``SIGNOFF FAIL`` with 28 checks passed.
Its figures include a setup slack of +0.462 ns, a hold slack of +0.098 ns,
225.5 mW and 0.589 mm2 of cells:

.. code-block:: text

   figures: ... cell_area_um2=5.8946e+05 wire_length_um=3.7041e+06
   power_mw=225.53 period_ns=12.5 setup_slack_ns=0.46181 hold_slack_ns=0.098278

The record check fails because the run was made without ``--record``,
which writes the row that it looks for. The one design fault is the
capacitance of the read data pins of the parallel-transition macros, at
every corner and in both modes:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 456 s
         fail capacitance/func/ss_100C_1v60: 122 pins over; worst
         u_pt_delay.u_delay_0.u_macro/dout1[5] 89 fF (at most 27.56),
         u_pt_delay.u_delay_0.u_macro/dout1[6] 86.57 fF (at most 27.56)

The cause is in the floorplan (see ``route-1``): the read ports of
``u_pt_delay.u_delay_0`` to ``_3`` face the outer channel, which holds no
row within the 40 um halo, so each read data wire runs 100 um to 700 um to
its capture register. The slack and clock checks pass with these loads,
but the macros' own limit is not met, and no later stage can mend it.

Two of the specification's targets are judged by our own scripts and not
by this run. The clock insertion delay is over its limit (3.71 ns at the
slow corner on extracted wires, 841 pins over 3.5 ns, see ``cts-2``), and
our own clock check also reports each macro's clock pins off the capture
registers' leaf, by design of the macro branches. The read clock of every
macro comes at least 0.070 ns after its latest capture register, at both
corners.
