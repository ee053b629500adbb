eco3-1: the erasure switch, in metal only on the routed sticky-bit revision
===========================================================================

The third functional change (``eco/eco3.patch``) puts ``ERASE_EN`` in
``WINDOW`` bit 4, reset 0. At 0 an erased step decodes as the base decodes
it, at 1 as ``eco2``. The ring holds the bit (``u_ring_node.erase_enable``)
and the core takes it with the configuration load
(``u_ring_node.cfg_erase_enable`` on the configuration's clock gate), as the
plan of the erasure switch and its review (design review, findings 28 to 36)
describe. The patch also adds the core register to the configuration
crossing of both constraint files.

``make eco3`` runs ``flow/eco3.tcl`` on the routed database of ``eco2-2``. It
finds its taps by structure (the hold gate and the read gate of
``window[0]``, the forward of ``ring_in_data[4]`` into ``ring_out_data[4]``,
the clock-gate copy of ``cfg_threshold[8]``, the four inverters behind
``stage_erase[4]``), rewires eight spares, renames the two flops to their
registers and routes the changed nets again. It adds, removes, moves and
resizes no cell, leaves fill, taps and ties where they were, and stops if
any of that changes.

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - Kind
     - Place (um)
   * - Ring register ``erase_enable`` (``ring_clk_leaf_8``, ring chain ahead of ``window[0]``)
     - ``spare_ring_node_4``
     - ``sdfrtp_1``
     - 1,831.0, 1,100.2
   * - Write mux (S = ``WINDOW`` write strobe, A1 = ``ring_in_data[4]``)
     - ``spare_ring_node_26``
     - ``mux2_2``
     - 1,870.6, 1,113.8
   * - Read mux (S = ``WINDOW`` decode, into ``ring_out_data[4]``)
     - ``spare_ring_node_27``
     - ``mux2_2``
     - 1,878.0, 1,113.8
   * - Core register ``cfg_erase_enable`` (copy 1 of ``u_config_gate``, chain ahead of ``cfg_threshold[8]``)
     - ``spare_ring_node_3``
     - ``sdfrtp_1``
     - 1,820.9, 1,103.0
   * - Repeater at the ring node (A0 in, S and A1 on the low tie)
     - ``spare_ring_node_28``
     - ``mux2_2``
     - 1,887.6, 1,116.6
   * - Repeater at the monitor
     - ``spare_monitor_17``
     - ``inv_2``
     - 1,381.6, 839.1
   * - Repeater at the branch metric unit
     - ``spare_branch_metric_123``
     - ``inv_2``
     - 983.7, 942.5
   * - Forcing gate (``stage_erase[4]`` and the enable, into the four inverters)
     - ``spare_branch_metric_57``
     - ``and2_2``
     - 968.8, 918.0

The ring node keeps 1 spare flop, 1 mux, 4 XOR and 2 AND gates, the monitor
4 flops, 3 inverters, 2 muxes, 2 XOR, 2 NOR and 1 NAND, and the branch metric
unit 3 flops, 31 AND, 3 inverters, 8 NAND and 8 NOR gates.

.. code-block:: text

   Taps: write strobe _10231_, data net12367, read select _06716_, read bit _13422_ at _33738_, load leaf _01488__copy_1
   ECO: 28 nets to route again
       Completing 100% with 0 violations.
   Antenna violations after the route: 0
   ECO count: 0 of 73886 start instances moved, resized or removed (limit 200), 0 added
   ECO cells: 8 spares used, 0 cells added, 0 moved or removed
   Router violations: 0

Routing
-------

The 28 nets are the new nets of the change, the taps, the tie nets that the
spares left, the two clock leaves that the flops joined and the two that they
left, and the reset and scan-enable nets that they joined. Each lost its
wires and was routed again, so the long nets among them (``ring_in_data[4]``
from the north pins, the resets and scan enables) took new routes too. The
detailed route converged in four passes with no violation. The enable runs
from the ring node south to the monitor group and west to the branch metric
unit, north of the ACS array's crowded band, and no changed net crosses the
five overflowing edges of ``route-8``. The picture shows the changed nets
alone over the layout (``scripts/change_picture.tcl`` on
``build/eco3/final.def`` with the stage's ``touched_nets.txt``):

.. image:: images/eco3_change.png

Sign-off's frozen check against ``eco2``'s final DEF, with ``base_layers``,
``placement``, ``logic`` and ``clock_tree`` kept:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   base_layers 0 changes, placement 0 changes, logic 0 changes, clock_tree 0 changes
   cells_added 2, cells_removed 2, cells_resized 0, cells_moved 0, nets_rerouted 29

The frozen check matches cells by name, so it counts the two renamed spare
flops as removed and added; by master and place (``flow/eco_count.tcl``,
which carries the start entry to the new name) nothing changed. A comparison
of the two final DEFs finds every cell and fill cell with the same master and
place. The layers up to li1 are unchanged. The contact layer from li1 to met1
(mcon) changes at 51 places (22 contacts removed, 29 added) where spare pins
were rewired, with met1 to met4 and their vias.

Timing before and after
-----------------------

Flow timer on the OpenRCX parasitics of each final layout, as sign-off
extracts them:

.. list-table::
   :header-rows: 1

   * - Path
     - ``eco2-2``
     - ``eco3-1``
   * - Worst setup, slow corner
     - +0.110 ns
     - +0.108 ns
   * - Worst hold, fast corner
     - +0.114 ns
     - +0.114 ns
   * - ``stage_erase[4]`` to stage 5, setup slow / hold fast
     - +6.010 / +0.572 ns
     - +5.831 / +0.509 ns
   * - ``cfg_erase_enable`` to stage 5, setup slow / hold fast
     - none
     - +3.49 / +1.16 ns
   * - ``erase_enable`` to ``cfg_erase_enable`` (12.5 ns bound)
     - none
     - +10.90 ns
   * - Scan hop into ``window[0]``, hold fast
     - +0.539 ns
     - +0.539 ns
   * - Scan hop into ``cfg_threshold[8]``, hold fast
     - +0.357 ns
     - +0.357 ns

The first repeater carries 140 fF against its 187 fF limit and the monitor's
inverter 130 fF at a slew of 0.94 ns (limit 1.5 ns). Sign-off reads setup
+0.109 ns and hold +0.114 ns, the same as ``eco2-2`` within 2 ps.

What failed on the way
----------------------

- The first run of the stage stopped at its tap search: ``stage_erase[4]``
  also drives a buffer to the scan input of ``stage_valid[4]``, which the
  search took for one of the four inverters. The search now takes inverters
  only.
- The first sign-off of the layout failed hold in the shift mode by 0.159 to
  0.187 ns at every corner, from ``erase_enable`` to ``cfg_erase_enable``.
  The path is the configuration crossing, which the functional constraints
  exempt from hold, but the shift constraints' list of the configuration
  registers lacked the new one. The patch adds it there; no layout change.
- The frozen table's first exception list named the monitor and branch-metric
  spares, which the logic check does not count as changes, and a name that
  matches nothing fails; the list was cut to what changes.
- Until the bench of the patch set the bit, sign-off's gate-level runs of
  ``registers`` and ``erasures`` failed as the RTL does, on a ``WINDOW`` read
  of 0x1a and on unforced erased steps.

Bench and mutants
-----------------

The ``erasures`` run sets ``ERASE_EN`` before it tests the forcing. Two new
runs test the switch: ``switch_write`` (reset value, bit 4 written to every
other register and to other nodes, every register read with the bit at 1,
the marks ignored at 0 against the base's decoding of the same input, and 16
writes in mid-traffic at eight phases of the ring edge, each with its
switching step exact) and ``switch_resets`` (a ring reset with the toggle at
1 and at 0, a core reset, a ring access and an erased step in the first cycle
after each, and writes landing from -51 to +61.5 ns around the startup
load). ``bubbles`` runs inside ``remerge`` and ``extremes`` inside
``rotations``, so the change keeps sign-off's twelve runs. In a zero-delay
simulation the switching step is the first step taken at or after L - 75 ns
at every phase, as the plan derives.

Hand-made mutants of the changed logic, run in scratch copies of the tree:
the forcing without the enable, bit 4 read as 0, the core copy loaded every
cycle, the enable one core cycle late, the ring copy reset to 1, and a
``THRESHOLD0`` write loading the bit are each caught (the late enable only by
``switch_write``'s exact step). A core copy that resets to 1 survives every
run: the startup load replaces it before the first step after the release
reaches stage 5, so its reset value cannot be seen at the ports. This is a
listed weakness, as for ``cfg_window``.

Sign-off's mutant check, default seed and seeds 1 to 12 (``--only mutants
--seed N``, each in a folder of its own), drew the changed logic five times,
always in the write path of the ring register (seeds 1, 4, 10, 11, 12), and
the ``erasures`` run caught each. No seed drew ``cfg_erase_enable``, the read
term or the forcing gate, which only the hand-made mutants cover. Every
check passed. The draws ran on the change's tree before the base bench took
the shared-logic checks (``mutants-2``); the seeds, counts and survivors are
in ``eco3-1-mutants.txt``. Their survivors lie outside the change. All but
five had verdicts in ``mutants-1-survivors.txt``; the five in the branch
metric unit are answered in ``mutants-2``.

Sign-off
--------

``signoff run signoff/burwell_vd.toml -D rev=eco3 -D flow=build/eco3 -D
constraints=build/eco3/src/constraints -j 6 --record`` on this layout gives
SIGNOFF PASS with 30 checks, the frozen table among them (record N/A, since
the run writes the change's rows of ``runs/signoff.csv``). A run without
``--record`` just before it had passed the same 30 checks and failed only the
record check, for want of those rows.

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  slack        45 of 45 items passed
   PASS  electrical   19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS burwell_vd-eco3: 30 passed; not applicable: rebuilt, levels, faults, record

Figures: setup +0.109 ns, hold +0.114 ns, clock-pin slew 138.25 ps, port
skew 0.255 ns, IR drop 0.39% (7.03 mV), power 212.8 mW, 0 DRC markers, LVS
clean, coverage 100% of lines and branches. Our own checks pass on the
layout: scan shift through all eight chains (739 and 115 flops in the two
that grew), the four-state run, insertion 3.270 ns with the capture margin
0.220 ns or more, and utilization 44.5%. These runs judged the change's tree
before case ``pair_ties`` joined the base bench; the release run judges it
again.
