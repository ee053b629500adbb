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
detailed route converged in four passes with no violation. On the way it
also moved 4.3 um of one net in the ring node that the change does not touch
(``_06774_``, the D input of ``threshold[13]``), which with the 28 makes the
29 rerouted nets that the frozen check counts. The enable runs from the ring
node south to the monitor group and west to the branch metric unit, north of
the ACS array's crowded band, and no changed net crosses the five
overflowing edges of ``route-8``. The picture shows the changed nets alone
over the layout (``scripts/change_picture.tcl`` on ``build/eco3/final.def``
with the stage's ``touched_nets.txt``):

.. image:: images/eco3_change.png

Wiring that the stage moved
---------------------------

A net that gains one pin loses all of its wires in the stage, so the long
nets were laid again from end to end for a few micrometres of new branch.
``scripts/net_wiring.py`` measures this from ``build/eco2/final.def`` and
``build/eco3/final.def`` for the nets of the stage's ``touched_nets.txt`` and
``_06774_``, with the kit's technology and cell LEFs for the pin shapes. For
each net it trims the new route back from the pins that the change added to
the wiring that joins the old pins, and calls what it trims the new branch.
The rest of the new route is laid over the old route of the same pins, track
by track. Wire on the same track in both is kept, and the remainder was
taken off and laid anew. The least branch is the rectilinear distance from
the new pin to the old route on any layer, which is what an incremental
route would have had to add at the least. Lengths are centre lines in um.

.. list-table:: Wire by layer, before (``eco2-2``) and after (``eco3-1``)
   :header-rows: 1

   * - Net
     - met1
     - met2
     - met3
     - met4
     - Vias
   * - ``net933``, ring reset of ``erase_enable``
     - 220.8 / 287.4
     - 329.9 / 307.8
     - 185.1 / 124.7
     - 8.2 / 0
     - 125 / 115
   * - ``net1806``, core reset of ``cfg_erase_enable``
     - 146.2 / 161.4
     - 77.2 / 93.6
     - 58.9 / 37.3
     - 6.1 / 0
     - 34 / 39
   * - ``net1968``, scan enable of ``erase_enable``
     - 201.1 / 195.1
     - 267.3 / 249.8
     - 115.0 / 129.0
     - 13.6 / 26.5
     - 147 / 146
   * - ``net1976``, scan enable of ``cfg_erase_enable``
     - 37.9 / 63.9
     - 48.5 / 82.6
     - 67.6 / 34.5
     - 0 / 0
     - 45 / 47
   * - ``net12367``, ``ring_in_data[4]`` after its input buffer
     - 296.3 / 426.6
     - 549.1 / 559.6
     - 208.8 / 179.6
     - 0 / 0
     - 29 / 29
   * - The 29 rerouted nets
     - 1,647.7 / 2,470.5
     - 1,595.3 / 2,058.4
     - 795.8 / 1,486.3
     - 85.7 / 264.5
     - 609 / 717

.. list-table:: Split of the new routing, wire in um (vias)
   :header-rows: 1

   * - Net
     - Before
     - After
     - New branch
     - Kept
     - Taken off
     - Laid anew
     - Least branch
   * - ``net933``
     - 744.0 (125)
     - 719.9 (115)
     - 1.7 (2)
     - 342.3 (53)
     - 401.7 (72)
     - 375.9 (60)
     - 1.8
   * - ``net1806``
     - 288.4 (34)
     - 292.3 (39)
     - 0.5 (1)
     - 92.1 (12)
     - 196.2 (22)
     - 199.6 (26)
     - 2.1
   * - ``net1968``
     - 597.0 (147)
     - 600.5 (146)
     - 5.3 (2)
     - 420.1 (112)
     - 176.9 (35)
     - 175.1 (32)
     - 3.3
   * - ``net1976``
     - 154.0 (45)
     - 181.0 (47)
     - 8.6 (2)
     - 25.2 (17)
     - 128.7 (28)
     - 147.1 (28)
     - 9.3
   * - ``net12367``
     - 1,054.1 (29)
     - 1,165.8 (29)
     - 115.3 (3)
     - 981.7 (17)
     - 72.4 (12)
     - 68.8 (9)
     - 114.8
   * - The five long nets
     - 2,837.5 (380)
     - 2,959.5 (376)
     - 131.4 (10)
     - 1,861.4 (211)
     - 975.9 (169)
     - 966.5 (155)
     - 131.3
   * - The eight new nets
     - none
     - 1,957.2 (121)
     - 1,957.2 (121)
     - none
     - none
     - none
     - none
   * - The other 16 nets, ``_06774_`` among them
     - 1,286.8 (229)
     - 1,363.0 (220)
     - 361.5 (35)
     - 472.1 (111)
     - 507.1 (63)
     - 529.5 (74)
     - n/a
   * - The 29 rerouted nets
     - 4,124.3 (609)
     - 6,279.7 (717)
     - 2,450.1 (166)
     - 2,333.5 (322)
     - 1,483.0 (232)
     - 1,496.0 (229)
     - n/a

The other 16 nets also lost 307.6 um (55 vias) of branches to the pins that
left them. On the five long nets the change needed 131 um of branch, and
115 um of it is the one new pin of ``ring_in_data[4]`` at the write mux. For
that the stage took 976 um and 169 vias off those nets and laid 967 um and
155 vias anew. The ring reset kept less than half of its route for a new pin
1.8 um away from it. Two clock nets moved too. The gated leaf of
``cfg_threshold[8]`` (``_01488__copy_1``) laid 60 um anew for a 7 um branch,
and ``ring_clk_leaf_8`` 73 um for 5 um. Over all 29 nets 1,496 um was laid
anew beside 2,450 um of wiring that the change needs. No other net of the
design changed. The moved wire adds no mask to the change, because the new
nets already use met1 to met4 and every via layer between them, and the
timing and sign-off runs of this record judged the layout with it.

Keeping the wires of a net
~~~~~~~~~~~~~~~~~~~~~~~~~~

The router can keep a net's wires and add only the new branch. We ran a
scratch copy of ``flow/eco3.tcl`` outside the project on the same start
database (``eco2-2``), the same netlist and 4 threads, which left the wires
of the five long nets in place and took off those of the other 23 changed
nets as before, between ``global_route -start_incremental``,
``global_route -end_incremental`` and ``detailed_route``. Run with no net
kept, the same copy writes a DEF equal byte for byte to
``build/eco3/final.def`` (sha256 5683d92...), so the two runs differ only in
the kept wires.

.. list-table:: Five long nets with their wires kept (scratch run), wire in um (vias)
   :header-rows: 1

   * - Net
     - After
     - New branch
     - Kept
     - Taken off
     - Laid anew
   * - ``net933``
     - 746.1 (126)
     - 2.0 (1)
     - 744.0 (125)
     - 0
     - 0
   * - ``net1806``
     - 290.7 (35)
     - 2.3 (1)
     - 288.4 (34)
     - 0
     - 0
   * - ``net1968``
     - 590.4 (150)
     - 3.9 (3)
     - 494.2 (126)
     - 102.8 (21)
     - 92.3 (21)
   * - ``net1976``
     - 165.6 (47)
     - 11.6 (2)
     - 154.0 (45)
     - 0
     - 0
   * - ``net12367``
     - 1,169.8 (32)
     - 115.7 (3)
     - 1,054.1 (29)
     - 0
     - 0

Four nets kept every wire and gained only the branch to their new pin. The
scan enable of ``erase_enable`` (``net1968``) kept 494 of its 597 um. The
router moved the other 103 um, as it may move any wire that it loads to make
way for the wires that it routes. The detailed route left 3 violations on
met1 after its first pass (1 spacing, 2 shorts) and none after the second,
against 4 in the first pass and four passes in the stage. The antenna check
found nothing, and the router's own wiring check found no open or dead end.
The DEF matches that of ``eco3-1`` line for line up to its nets, cells and
fill included, and ``_06774_`` took the same route. Over the 29 nets the
wire is 6,279.3 um against 6,279.7 um, with 728 vias against 717, since the
new nets and the taps routed a little differently. Sign-off's routing,
antenna and frozen checks pass on the scratch layout, the frozen check with
the narrowed table (``--only routing,antenna,frozen``, with ``-D flow`` and
``-D layout`` on the scratch DEF):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 221 s
           pass opens: 0 of 60199 signal nets open
           pass rules: 0 violations
           pass shorts: 0 shorts
   PASS  antenna      1 of 1 items passed, 103 s
   PASS  frozen       8 of 8 items passed, 130 s

Timing, DRC and LVS were not run on it. The released ``eco3`` layout and
``flow/eco3.tcl`` stay as they are. To keep the wires in the stage, a net
that only gains pins would keep its wire and a net that loses a pin would
still lose it, since its old wire reaches a pin that is now on another net.

Frozen table
------------

The table of ``signoff/burwell_vd.eco3.toml`` excepts only the cells that the
frozen check sees change. To find them we ran the check with no exception,
which fails ``placement`` (2 changes), ``logic`` (69) and ``clock_tree`` (4),
and then with the spares, the new registers and the stage 5 metrics excepted,
which leaves ``logic`` with ``window[0]``, ``cfg_threshold[8]`` and
``ring_out_data[4]``. The gates whose pins change (the six spare gates, the
four inverters behind ``stage_erase[4]`` and ``_33738_``, the gate of
``ring_out_data[4]``) are no registers. The check counts no change on them,
and an entry that matches no change fails, so they have none.

.. list-table::
   :header-rows: 1

   * - Entry
     - Counted by
     - Reason
   * - ``spare_ring_node_3``, ``spare_ring_node_4``
     - ``placement``, ``clock_tree`` (removed)
     - The spare flops take the names of the two new registers.
   * - ``u_ring_node.erase_enable*``, ``u_ring_node.cfg_erase_enable*``
     - ``clock_tree`` (added), ``logic``
     - The new registers, named with the suffix from synthesis.
   * - ``u_ring_node.window[0]``, ``u_ring_node.cfg_threshold[8]``
     - ``logic`` (an input differs)
     - Each takes its scan input from the new register put ahead of it in
       its chain.
   * - ``u_ring_node.ring_out_data[4]``
     - ``logic`` (an input differs)
     - Its gate reads the read mux in place of the old bit 4.
   * - ``u_branch_metric.stage5_metric*``
     - ``logic`` (logic differs from ``cfg_erase_enable``)
     - All 64 registers (16 metrics of 4 bits) take their data through the
       forcing gate.

The table before named whole groups (``spare_ring_node_*``,
``u_ring_node.window*``, ``u_ring_node.cfg_threshold*``,
``u_ring_node.ring_out_data*``), 74 cells of the start layout, of which 5
change. Sign-off's frozen check alone on this layout against ``eco2``'s
final DEF, with ``base_layers``, ``placement``, ``logic``, ``clock_tree``,
``pins``, ``pin_order`` and ``outline`` kept (``signoff run
signoff/burwell_vd.toml -D rev=eco3 -D flow=build/eco3 -D
constraints=build/eco3/src/constraints --only frozen``):

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 115 s
           pass logic: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: placement: frozen.except allows 2 changes
           note: logic: frozen.except allows 69 changes
           note: clock_tree: frozen.except allows 4 changes
   figures: cells_added=2 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=29

Every entry matches a change, or the ``listed`` item would fail. The same
run on a scratch copy of the table without ``u_ring_node.window[0]`` fails on
that register, so a list cut below what changes does not pass:

.. code-block:: text

   FAIL  frozen       7 of 8 items passed, 102 s
           fail logic: 1 changes: u_ring_node.window[0] (its cell or an input differs)
           note: logic: frozen.except allows 68 changes

The whole sign-off below ran with the table of group names. The release
run ``release-4`` ran the whole sign-off of this layout again with the
narrowed table (SIGNOFF PASS, frozen 8 of 8).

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
  matches nothing fails. The list was cut to the groups that change, and
  later to the cells that change (see the frozen table above).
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
