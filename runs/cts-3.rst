cts-3: a clock tree cut by load, with gates that drive their registers
=========================================================================

The tree of ``cts-2`` and ``route-2`` put up to eight cells between the
``clk`` pin and a register and reached 3.89 ns at the slow corner against the
specification's 3.5 ns. We first measured where the time went, with a stage
table of the latest register and the latest macro pin
(``scripts/clock_stages.tcl``, slow corner, rising edge, extracted with the
maximum RC rules on the routed layout of ``route-2``):

.. code-block:: text

   clk register: latest u_acs_array.g_state[62].u_unit.pointer[1]/CLK at 3.894 ns
   driver                                        cell         fanout load_fF wire_um delay_ns slew_ns
   clk                                           port              6       -     530    0.431   0.559
   clk_htree_root_west_near                      clkbuf_16         2   170.3     863    0.642   0.283
   clk_htree_tap_west_near_south_delay17304      clkbuf_2          1     8.3       1    0.310   0.089
   clk_htree_tap_west_near_south                 clkbuf_16         4   193.4     711    0.449   0.307
   clk_htree_tap_west_near_south_level_1_0       clkbuf_16         4   222.5    1207    0.579   0.350
   clk_htree_tap_west_near_south_level_0_1       clkbuf_16         5    96.6     376    0.451   0.174
   u_acs_array.g_group[5].u_clock_gate.u_cell    sdlclkp_4         4    74.9     184    0.604   0.361
   u_acs_array_g_group5_u_clock_gate_u_cell_leaf_4  clkbuf_16     15    64.5     132    0.426   0.129

Three things stood out. A tap-balance delay cell (0.31 ns) sat on the
latest path, because the balance aimed at each tap's mean and ignored its
latest pin. Every gated register saw a gate and then a leaf buffer (1.03 ns
together), although the leaf used less than half of its slew budget. And
the levels above the gates had a fixed fanout of 4 or 5, which took two level
buffers where one would carry the load. The wire is a small share of every
stage: a millimetre of met3 adds some 17 ps of RC delay, and the rest of a
stage is the driver charging its load, so a wider rule on the trunk would
only add capacitance.

The new tree (``flow/cts.tcl``) is a different structure, not a new setting:

- Each clock gate is copied as often as its registers need, and every copy
  drives its registers directly, within an estimated 40 fF (768 copies). A
  first version allowed 60 fF (546 copies); its copies came to 52 fF once
  routed and gave 175 ps of clock-pin slew at the typical corner on 265
  registers of the ACS array in a sign-off run of ``route-7`` (stopped once
  its clocks check had failed), against the limit of 150 ps.
- Each level is cut into groups by estimated load instead of count: ungated
  leaves up to 100 fF, level buffers and taps up to 220 fF, arms up to
  300 fF. Every register is five cells below the pin (root, arm, tap, level
  buffer, gate copy or leaf).
- Two roots at the foot of the pin's wire take the port's load, and 32 arms
  beside them drive the long wires out to the taps and to the macro
  branches, which hang a level higher and so pay for the macros' delay
  cells. The taps stand at the centres of their level buffers, which puts
  them where the registers are instead of on a fixed H.
- A tap or a leaf of port registers gets a delay cell only if it does not
  overshoot its lag by more than 0.15 ns and keeps its latest pin 0.25 ns
  below the latest pin of the tree. The capture registers of a macro never
  get one, since they must stay ahead of the macro's clock pins.

The ``clk`` pin stays in the middle of the north edge. Every gap between the
north macros is equally deep, so no other gap shortens the trunk, and the
middle one keeps the longest arm, to either end of the band, shortest.

On the base layout of ``route-8`` the latest pins are 2.93 ns (register) and
2.87 ns (macro) at the clock-tree stage on placement estimates, and after
routing, extracted:

.. code-block:: text

   clk register: latest u_branch_metric.stage1_m2a[185]/CLK at 3.215 ns
   driver                                        cell         fanout load_fF wire_um delay_ns slew_ns
   clk                                           port              3       -     520    0.356   0.459
   clk_root_0                                    clkbuf_16        16   148.0     115    0.563   0.247
   clk_arm_9                                     clkbuf_16         1   326.2    1531    0.697   0.515
   clk_tap_2                                     clkbuf_16         6   157.4     556    0.599   0.260
   clk_level_8                                   clkbuf_16        15   155.2     459    0.488   0.256
   u_branch_metric.g_stage[1].u_clock_gate.u_cell_copy_40  sdlclkp_4  6  39.1     157    0.512   0.210
   clk macro: latest u_traceback.u_survivor_2.u_macro/clk0 at 3.013 ns
   ring_clk register: latest u_ring_node.u_core_reset_sync.stage[0]/CLK at 1.603 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2 (cts-2 tree)
     - route-8 (this tree)
   * - Cells from the pin to the latest register
     - 8
     - 5
   * - Latest clock pin, clock-tree stage
     - 3.59 ns (``cts-2``, try 19)
     - 2.93 ns
   * - Latest clock pin, routed and extracted (own check)
     - 3.894 ns, 2,399 pins over 3.5 ns
     - 3.215 ns, none over
   * - Capture registers ahead of their macro (own check)
     - 10 of 10, margin 0.25 ns or more
     - 10 of 10, margin 0.21 ns or more
   * - Clock cells (gates included)
     - 1,682
     - 1,153
   * - Clock cell area
     - 36,655 um2
     - 26,558 um2

The first layout with this tree (``route-3``) read 3.17 ns, but two leaves of
port registers had got delay cells in front of macro capture registers,
which left 14 ps of margin against SV2's ``clk1``; those leaves are now left
alone. The routed arms come out longer than their estimates, so extraction
adds about 0.3 ns to the latest pin, and 0.28 ns of margin remains against
3.5 ns. The clock-pin slew
at the typical corner is judged by the sign-off run of this layout
(``signoff-3``).
