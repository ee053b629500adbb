ci-1: the CI flow through placement
===================================

This run is ``make ci`` in a clean copy of the working tree, with CI set, an
empty home folder and a plain ``build/`` folder, as CI runs it. It took about
six minutes on four threads. The placed design has -2.32 ns of setup slack
at the slow corner and a global-route overflow of 47,362 tracks, both for the
placement records to take up. The flow went from the RTL through synthesis,
floorplan, scan insertion, placement and scan stitching to the placed
database. Five of the seven steps passed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Sign-off lock, design and bench
     - pass (throughput 880 Mbit/s, latency 206 cycles)
   * - Model checks
     - pass, 14 of 14
   * - Flow to the placed database
     - pass
   * - Placement checks (``flow/check.tcl``)
     - fail, 20 unclocked register pins
   * - Equivalence of the placed netlist with scan to the RTL
     - pass
   * - Early sign-off of the constraints and taps
     - pass (lock, exceptions, constrained, sdc, placement)
   * - Floorplan check
     - fail, utilization 47.6% against 44%

The placement check fails on the spare flops. Their clock pins are left
open, so the timer finds 20 register clock pins that no clock reaches, and
sign-off's own full run will see the same. The spares need their clock pins
on a clock leaf (``clk`` for the core groups, ``ring_clk`` for the ring node)
before the check can pass. We keep the check as it is.

The equivalence proof compares the placed netlist, with scan flops and chains,
against the RTL with ``scan_en`` and ``test_mode`` held low and ``scan_out``
left out on both sides. It passed in about 80 seconds. The 15,183 tap cells
have no outputs and are dropped from the comparison. To see the proof fail,
we changed one two-input NAND of ACS unit 12 into a NOR in a copy of the
netlist. The proof then ended not equivalent and named the changed cone.

The repository had no ``design.json`` yet, so the copy got one written for
this run from the specification's clocks, resets and file list. The lock,
design and bench steps must be repeated on the committed one. The early run
needs none, and on the repository's own configuration it gave the same
verdict on the next placement:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  constrained  19 of 19 items passed, 60 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  exceptions   3 of 3 items passed, 60 s
   PASS  sdc          21 of 21 items passed, 60 s
   PASS  placement    2 of 2 items passed, 70 s
   SIGNOFF PARTIAL burwell_vd-base (not signed off): 5 passed

The crossings and structure checks, run on the placed database with
``-D layout=place``, passed too (8 of 8 crossings). Every crossing matched its
entry: the two toggles into ``u_config_sync`` and ``u_status_sync``, the held
configuration and window result as qualified data, and ``rst_n`` and
``ring_rst_n`` only into reset synchronizers, the ring's copy of ``rst_n``
included.

Each project check was also seen to fail on a bad input. The placement check
failed on an unlegalized placement without a power grid (check_placement and
no supply nets), the SRAM view copy stopped on a Liberty file without the three
slew limits, the feed-point generator stopped on a DEF without met5 straps,
and the cell count stopped on a netlist without cells. Log lines are in
``tools/logs/ci-1.txt`` and ``tools/logs/equiv-fault.txt``.

Second run
----------

``make ci`` in the repository, once ``design.json`` was committed and the
spare flops had their clock pins tied to clock leaves, took 5 minutes 32
seconds. Six of the seven steps passed. The placement check passed (10
macros, both supply nets whole, no unclocked pin), sign-off's lock, design
and bench steps passed with all ten bench runs, and the placed design had
-0.11 ns of setup slack and an overflow of 194 tracks. The floorplan check
failed, because chain 7 ends on ``u_ring_node.u_status_sync.stage[0]``, the
first stage of a synchronizer.
