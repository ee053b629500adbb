eco3-2: the ring reset in the core domain, in metal only on the routed sticky-bit revision
==========================================================================================

Cause
-----

In ``eco3-1`` the core learned of a ring reset only from the configuration
toggle falling, through ``u_config_sync``. The node clears the toggle at
once with the reset, so a toggle that flipped from 0 to 1 less than one core
period before ``ring_rst_n`` fell was back at 0 before any ``clk`` edge had
sampled the 1. The core then saw no change at all: it loaded neither the
write that flipped the toggle nor the defaults, and kept forcing erased steps
with the old ``ERASE_EN`` (and kept its window code and threshold) for the
whole reset, until the load that follows the release. With the toggle at 0
it kept its values through every reset. The base, ``eco1`` and ``eco2`` work
the same way, with the window code and threshold as the only values
concerned; they are frozen and their documents now state that outcome.

Fix
---

The ring node takes its own synchronized reset into the core domain
through a two-flop ``bvd_sync`` (``u_ring_node.u_ring_reset_core_sync``,
reset to 0 by the core's reset) and one more flop
(``u_ring_node.ring_running_seen``). The first core cycle in which the
synchronizer shows the reset opens the configuration load, and since the
ring holds the defaults while it is in reset, the core loads them on its
third ``clk`` edge after ``ring_rst_n`` falls at every ring reset, whatever
the toggle did before it. The load after the release stays. This also
makes the rule simpler for software, since the outcome no longer depends on
the parity of the writes since the last reset. Both constraint files put
the synchronizer's first stage in the configuration crossing's bound (one
core period, no hold check), and sign-off lists it as a synchronizer.

``flow/eco3.tcl`` builds it in metal only on ``eco2-2``, after the erasure
switch of ``eco3-1``, which it leaves as it was. The ring node's spare group
has one flop left, so the three flops are spares of the monitor group. They
keep their clock leaf (``clk_leaf_95_clk``), take the core's reset from the
nearest core register with a reset, and join the scan chain ahead of
``u_align_monitor.stage_2[1][11]``. The load's driver (``_31833_``) moves to
a new net, and the ring node's last spare mux gives the old net
(``_10973_``, the D input of ``cfg_load`` and the enable of
``u_config_gate``) the OR of the load and the reset's first cycle, so no
load of that net changes.

.. list-table:: Spares added to those of ``eco3-1``
   :header-rows: 1

   * - Function
     - Spare
     - Kind
     - Place (um)
   * - ``u_ring_reset_core_sync.stage[0]`` (D from ``net933``, the ring reset at ``window[0]``)
     - ``spare_monitor_0``
     - ``sdfrtp_1``
     - 1,379.3, 836.4
   * - ``u_ring_reset_core_sync.stage[1]``
     - ``spare_monitor_1``
     - ``sdfrtp_1``
     - 1,378.4, 833.7
   * - ``ring_running_seen``
     - ``spare_monitor_2``
     - ``sdfrtp_1``
     - 1,393.1, 833.7
   * - Inverter of ``ring_running_seen``
     - ``spare_monitor_19``
     - ``inv_2``
     - 1,392.2, 841.8
   * - The reset's first cycle, NOR of ``stage[1]`` and the inverter
     - ``spare_monitor_8``
     - ``nor2_2``
     - 1,436.8, 833.7
   * - Repeater (A0 in, S and A1 on the low tie)
     - ``spare_monitor_14``
     - ``mux2_2``
     - 1,484.2, 839.1
   * - Load OR (S and A1 from the old load, A0 from the repeater)
     - ``spare_ring_node_29``
     - ``mux2_2``
     - 1,897.3, 1,113.8

.. code-block:: text

   Load: net _10973_ from _31833_, 1 gate copies; ring reset net933; leaf clk_leaf_95_clk, chain ahead of
     u_align_monitor.stage_2[1][11]$_DFF_P_, core reset net1865 from u_acs_array.g_state[28].u_unit.metric[2]$_DFF_PN0_
   ECO: 42 nets to route again
       Completing 100% with 0 violations.
   Antenna violations after the route: 0
   ECO count: 0 of 73886 start instances moved, resized or removed (limit 200), 0 added
   ECO cells: 15 spares used, 0 cells added, 0 moved or removed

The detailed route left 4 violations on met1 after its first pass and none
after its third. The picture shows the 42 nets alone over the layout
(``scripts/change_picture.tcl`` on ``build/eco3/final.def`` with the stage's
``touched_nets.txt``): the erasure switch's nets from the ring node down to
the monitor group and west to the branch metric unit, as in ``eco3-1``, and
the new ones from the ring reset at the ring node to the monitor group and
back to the load.

.. image:: images/eco3_change.png

Timing of the change
--------------------

Flow timer on the stage's own extraction:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
   * - ``u_ring_reset_sync.stage[1]`` to ``stage[0]`` of the new synchronizer, 12.5 ns bound, slow
     - +8.64 ns
   * - ``stage[1]`` through the NOR gate, repeater and load mux to the gate copy ``u_cell_copy_2``, setup slow
     - +7.25 ns (arrival 6.54 ns)
   * - Core reset recovery at ``stage[0]``, slow
     - +1.99 ns
   * - ``stage[0]`` to ``stage[1]``, hold fast
     - +0.19 ns
   * - Design, worst setup slow / hold fast
     - +0.11 / +0.11 ns, as ``eco3-1``

The repeater drives the 0.9 mm to the ring node. No pin breaks a slew,
capacitance or fanout limit at the slow corner.

Frozen table
------------

The first sign-off of the frozen check on this layout (``--only
frozen,crossings``) failed ``placement`` on the three monitor spares,
``clock_tree`` on them and the three renamed flops, and ``logic`` on 32
cells: the three new registers, ``u_align_monitor.stage_2[1][11]`` (its scan
input), ``cfg_load`` and all 28 ``cfg_window`` and ``cfg_threshold``
registers, whose clock gate's enable now also opens at the reset. Those are
the entries added to ``signoff/burwell_vd.eco3.toml``, with the reason. The
``listed`` item passes, so every entry matches a change. The crossings check
passed with the new synchronizer entry (10 of 10).

Bench
-----

The ``switch_resets`` run of ``eco3``'s bench gains ``ring_flip``: after
``WINDOW`` = 0x11 and, 44 core cycles later, ``WINDOW`` = 0x01, six ring
resets of 240 core cycles each fall 0.05 to 0.96 core cycles after the
toggle's flip, with erased random steps in every cycle, and every word is
checked against the reference model with the load on the third edge after
the fall. ``switch_ring``'s second reset, with the toggle at 0, now expects
the load at the reset's start. The speed grade's own bench gains the run
``ring_flip`` at 11.111 ns.

On the old ring node (``eco3-1``'s RTL with the new bench): ``switch_resets``
fails with 1,080 errors, 243 to 268 words differing around each of the four
resets whose flip no core edge saw (the other two flips were seen, so the old
toggle path loaded), and 8 words of ``switch_ring``:

.. code-block:: text

   ERROR 84718.8 ns: word 1 of ring_flip: out_data 691, expected 695
   ring_flip: reset 0, 257 words differ from slot 36 to 359
   switch_resets: 3682 words checked, 1080 errors / BENCH FAIL

The speed grade's ``ring_flip`` failed with 1,348 errors on the old node.
With the change all twelve runs of ``eco3`` pass at 12.5 and 11.111 ns, and
all six of the speed grade's own, in the simulator and in Verilator.

Hand-made mutants of the new logic in a copy of ``build/eco3/src``, run with
``switch_resets``: no load at the reset (the old behaviour), the load at the
reset's release instead of its start, and a synchronizer of three stages
(the load one edge late) each fail. A load in every cycle while the core sees
the reset (``~ring_running_core``) first passed every run. It loads the same
defaults on the same first edge, and the load after the release restarts
the window in both, so it differs at the ports only through a window that
runs through the reset and ends just before that load: with the edge load
the window (1,024 steps, the defaults' window code) ends and its result
reaches the ring, with the level load it restarts every cycle until two core
edges after the release. ``switch_resets`` now ends with ``reset_window``:
1,024 saturated steps from eight core cycles after the fall, the release
placed so that the last step goes in 13 core cycles before the load after
the release, and a ring read of ``RESULTS``, ``GROWTH0`` to ``GROWTH2`` and
``STATUS``, which must show the result. It passes on the design at 12.5 and
11.111 ns and kills the mutant at both:

.. code-block:: text

   reset_window: RESULTS 01, growth 2389, STATUS 03                         (design, 12.5 ns)
   ERROR 129678.5 ns: reset_window: RESULTS 00 after a window that ran through a ring reset, expected 01   (mutant)

The other three mutants still fail. At a core period of 10 ns and below the
status toggle of that window flips by R + 80 ns, where the ring's receiver
still ignores it, so the level load is equivalent at the ports there and the
run checks that no result arrives. The margins of the placement are 5 ns at
12.5 ns and 2.2 ns at 11.111 ns, in simulations without delays.

Sign-off
--------

``signoff run signoff/burwell_vd.toml -D rev=eco3 -D flow=build/eco3 -D
constraints=build/eco3/src/constraints -j 8 --record`` on this layout:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 104 s
   PASS  bench        16 of 16 items passed, 106 s
   PASS  slack        45 of 45 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 155 s
   PASS  frozen       8 of 8 items passed
   PASS  mutants      2 of 2 items passed, 485 s
   PASS  gatesim      24 of 24 items passed, 522 s
   PASS  lvs          11 of 11 items passed, 641 s
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS burwell_vd-eco3: 30 passed; not applicable: rebuilt, levels, faults, record

Figures: setup +0.109 ns, hold +0.114 ns (fast), port skew 0.255 ns,
clock-pin slew 138.25 ps, IR drop 0.39% (7.03 mV), power 212.8 mW, 0 DRC
markers, LVS clean, coverage 100% of lines and branches, mutants 30 of 30
and 20 of 20. The frozen check counts 5 cells removed and 5 added (the five
renamed spare flops) and 43 nets rerouted. Synthesis of the patched RTL,
which only names the new registers and serves the equivalence checks, gives
48,992 cells against 49,592 before. The run wrote ``eco3``'s rows of
``runs/signoff.csv``.

That run had the bench of commit bcddf9c. With ``reset_window`` added
(commit 69a01cb), the checks that read the bench ran again on the same
layout (``--only lock,design,bench,coverage,mutants,gatesim --record``):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 70 s
   PASS  mutants      2 of 2 items passed, 337 s
   PASS  gatesim      24 of 24 items passed, 362 s

Our own checks (``make eco3-checks``) pass: scan shift through all eight
chains (chain 4 holds 741 flops, three more), the four-state run, latest
``clk`` pin 3.270 ns with every macro's capture registers 0.220 ns or more
ahead of it, and utilization 44.5%.

What failed on the way
----------------------

- The first run of the stage took the synchronizer's flops from the ring
  node's group and stopped: only one spare flop is left there.
- The monitor's registers on the spares' clock leaf have no reset, so the
  search for the chain register found none; the core's reset now comes from
  the nearest core register that has one.
- With the NOR gate driving the 0.9 mm to the ring node, the stage's
  electrical report showed 2.0 ns of slew (limit 1.5) and 0.12 pF on a gate
  rated for 0.086 pF. A spare mux of the monitor group now repeats it.

Open
----

- The level-load mutant is killed only at core periods above 10 ns, and by
  a placement with 5 ns (12.5 ns) and 2.2 ns (11.111 ns) of margin; below
  that it is equivalent at the ports. The test reads the receiver's four
  ignored ring edges after R as documented ("four ring cycles"), with the
  first result taken on the fifth.
- The bench's own timing checks in ``ring_flip`` (where the flip and the
  load fall) were not seen to fail on a bad input; the word check was.
- Only ``ERASE_EN`` of the loaded defaults is visible at the ports during
  the reset. The window code and threshold loaded then are replaced by the
  load after the release before any read can see them.
