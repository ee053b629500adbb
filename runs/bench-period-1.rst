bench-period-1: the benches at core periods from 10 to 12.5 ns
===============================================================

Every run of the four revisions' benches now passes on the RTL with the core
clock at 12.5, 11.111 and 10.0 ns against the 40 ns ring clock, in the
simulator without delays (``make bench-periods``). Sign-off and the bench
targets still run at 12.5 ns only. Before this change two sweeps refused any
other period, because they relied on both clocks repeating exactly every
200 ns, and four more runs failed on figures that hold only at 12.5 ns.

Note that ``+period_ns=11.111`` gives a core period of 11.112 ns. The
simulator rounds each half period to the picosecond, so the bench now
measures the period and the edges of ``clk`` from the first two rising edges
and times every crossing from them.

What failed at the start
------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - 11.111 ns
     - 10.0 ns
   * - ``registers`` (all revisions)
     - ``the load sweep needs the 12.5 ns core period``
     - the same
   * - ``monitor`` (all revisions)
     - 1 error, ``growth race: 000000 read in 3 round(s) ... mixes two results``
     - 8 errors of the same kind
   * - ``sticky`` (eco2, eco3)
     - ``the meeting sweep needs the 12.5 ns core period``
     - the same
   * - ``switch_write`` (eco3)
     - 34 errors, ``erased slot 476 of erasure_switch: the load times predict
       ERASE_EN 0, the case was made for 1`` and wrong words
     - 62 errors of the same kinds
   * - ``switch_resets`` (eco3)
     - 14 errors, ``core reset released at 14107.684 ns, wanted 14106.415 ns``
       and wrong words of ``switch_start_old``
     - ``ring edge wanted at 2650.000 ns, too soon after 2634.000 ns``

Causes and fixes
----------------

Configuration load sweep (``registers``, base bench). A load meets the step
that went in 12 core cycles before the load edge (metrics 7, ACS 1, tree 3,
growth 1), and the load edge is the second core edge after the one that
takes the toggle, which flips one ring cycle after the data byte. Each pass
now measures the ring edge that takes the data byte and the edge of its first
step, idles the core so that the load meets the step it aims at, and prints
the step it met. The passes aim at all 16 steps of the second window, and then
at the cycle before the first step, the first step, the last step and the
cycle after the last step. A load outside the steps leaves six results and
one on a step five, so the four outer passes hold the prediction to what the
ring reads. The run fails when a pass meets another step than it aimed at,
when a pass gives a count other than five or six as predicted, or when a
position of the window was not met.

Meeting sweep (``sticky``, ``eco/eco2.patch``). The result of a window is
taken by the ring two ring edges after the edge that first samples the status
toggle, which flips 14 core cycles after the last step went in. Each of the
eight offsets starts its window one core cycle later than the one before,
which moves the toggle across the ring cycle, and sends its frame (or asserts
the core reset) so that the access edge runs from two ring cycles before the
predicted crossing to five after it. The crossing is therefore offset 2 at
every period, as it was at 12.5 ns. The old or new outcome of every access
comes from the edges measured in that window. Pass 0 must read RESULTS as
predicted, and passes 1 to 3 must agree with pass 0 at each offset.

Growth race (``monitor``). Windows of 128 steps alternate saturated and
all-zero input, and its checks rely on a result every 40 ring cycles, which
128 steps give only at 12.5 ns. At 10 ns results came every 32 ring cycles,
under the four rounds of nine cycles that a result must stand for. Each window
now ends with bubbles up to 40 ring cycles (none at 12.5 ns, 32 at 10 ns and
16 at 11.112 ns, where the window lasts 1600.128 ns and one interval may take
41 ring cycles).

Erasure switch runs (``switch_write``, ``switch_resets``, ``eco/eco3.patch``).
The bench's own ``core_edge_after`` assumed edges on whole multiples of
``period_ns``, which drifts by 1 ps a cycle at 11.112 ns, so it now uses the
base bench's measured edges. The eight write phases were given in ns within a
12.5 ns cycle, and are now fractions of a core cycle (0.016 to 0.984, the same
times at 12.5 ns). The startup race writes 1 ns before each core edge from
four before the load to five after, and 1 ns after the load (-51 to +61.5 ns
at 12.5 ns). In ``switch_ring`` the write that turns the forcing back on
after the first ring reset was timed 50 ns before a burst 60 slots after the
release. At 10 ns those 600 ns are shorter than the reset, the reads of the
first ring cycle and the alignment of a new transfer, so the write now rides
in the same transfer as those reads, 539 ns after the release, and its load
is planned from there.

Where the behaviour itself follows the period, the documents now say so. The
specification gives the margin of the shortest window in core cycles (every
result reaches the ring at any core period above 8 ns). The third change's
interface and specification give the switching times in core periods beside
the figures for 12.5 ns (old setting up to E + 40 ns - 4P, new from
E + 40 ns - 2P, switching step at L - 6P without delays).

Results
-------

``make -j2 bench-periods`` (``THREADS=1`` for each run, the default of the
target): 135 runs, all pass, in 123 s. Seconds below are the wall time of a
revision's runs at one period, one after the other.

.. list-table::
   :header-rows: 1

   * - Revision
     - Runs
     - 12.5 ns
     - 11.111 ns
     - 10.0 ns
   * - base
     - 10
     - pass, 14.7 s
     - pass, 16.7 s
     - pass, 22.1 s
   * - eco1
     - 11
     - pass, 14.4 s
     - pass, 16.8 s
     - pass, 21.9 s
   * - eco2
     - 12
     - pass, 21.2 s
     - pass, 22.4 s
     - pass, 20.3 s
   * - eco3
     - 12
     - pass, 23.0 s
     - pass, 22.3 s
     - pass, 21.0 s

The load sweep met steps 16 to 31 (positions 0 to 15, position 15 the
window's last step), and steps 0 and 95, at every period. The two passes
outside the steps gave six results and all others five.

.. list-table::
   :header-rows: 1

   * - Period
     - Toggle after the last core edge, over the 20 passes
     - Positions met
   * - 12.5 ns
     - 2.3, 4.8, 7.3, 9.8 or 12.3 ns
     - 0 to 15, each once, and 0 and 15 again at steps 0 and 95
   * - 11.111 ns
     - 0.844 to 10.364 ns, a different phase in every pass
     - the same
   * - 10.0 ns
     - 7.3 ns in every pass (both clocks repeat every 40 ns)
     - the same

.. code-block:: text

   load sweep: toggle 10.364 ns after a core edge, 10 idle cycles, load meets step 31 (position 15), 5 results
   load sweep: toggle 7.828 ns after a core edge, 42 idle cycles, load meets a cycle before the first step, 6 results

The meeting sweep found the crossing at offset 2 of 8 in every pass at every
period, with the toggle at these times before the ring edge that samples it:

.. list-table::
   :header-rows: 1

   * - Period
     - RESULTS read
     - Clear
     - STATUS read
     - Core reset
   * - 12.5 ns
     - 2.300 to 37.300 ns
     - 2.300 to 32.300 ns
     - 2.300 to 37.300 ns
     - 7.300 to 34.800 ns
   * - 11.111 ns
     - 1.436 to 38.060 ns
     - 7.508 to 33.540 ns
     - 0.044 to 39.612 ns
     - 4.220 to 36.876 ns
   * - 10.0 ns
     - 7.300 to 37.300 ns
     - 7.300 to 37.300 ns
     - 7.300 to 37.300 ns
     - 7.300 to 37.300 ns

``make bench`` and the bench targets of the three changes (45 runs at 12.5 ns)
pass, and ``make eco1-src eco2-src eco3-src`` applies the three patches with
``--fuzz=0`` and writes the base's case files byte for byte. The RTL and
constraint hunks of the patches are unchanged. ``signoff run
signoff/burwell_vd.toml --only design,bench`` passes for each revision, each
in a folder of its own (``so-bench-base``, ``so-bench-eco1`` to ``-eco3``:
14, 15, 16 and 16 bench items, 6.2 to 8.3 s of simulation). The bench as
sign-off builds it also passes ``registers``, ``monitor``, ``sticky``,
``switch_write`` and ``switch_resets`` at 11.111 and 10.0 ns, and all 135
runs pass at the three periods on the synthesized netlists of release-3,
without delays.

Mutants
-------

Hand-made in scratch copies of the RTL, against the runs named.

.. list-table::
   :header-rows: 1

   * - Mutant
     - 12.5 ns
     - 11.111 ns
     - 10.0 ns
   * - ``cfg_load`` stuck at 0 in ``!cfg_load`` of ``window_end``
       (eco1-s18 #19), base and eco1, ``registers``
     - killed: six results at steps 31 and 95
     - killed, the same
     - killed, the same
   * - the same, with the sweep before this change
     - killed at offset 5
     - run fails on the period check (and six results at offset 10)
     - run fails on the period check (and six results at offset 0)
   * - a clear wins over a set in the same ring cycle (``sticky_set &&
       !sticky_clear``), eco2, ``sticky``
     - killed by the sweep alone: ``result 15: STATUS 03, expected sticky
       bit 1``
     - killed, the same
     - killed, the same

The cfg_load mutant passes the other nine base runs.

The meeting sweep was written for the outcomes of a result that meets a
clear, a read or a core reset, and none of the sticky-bit mutants of
``mutants-1`` shows only there. We wrote eight of them from their
descriptions and ran ``sticky`` whole, with the sweep alone and without the
sweep, at all three periods. ``status_capture`` stuck at 1 in the set term,
``sticky_clear`` stuck at 0 and at 1, the clear term inverted, the count
compare constant, the count value stuck at 0 and the count constant inverted
(``!= 2``) are each killed by the sweep alone and also by the rest of
``sticky``. ``flagged_count`` without its reset is killed by the rest of
``sticky`` only. The clear-wins mutant is the one that only the sweep kills:
with the sweep left out, it passes all twelve runs of eco2 at the three
periods. The gate of the set term by ``ring_core_rst_n`` (design review,
finding 27) survives the sweep as well, as that finding expects at RTL. We
did not write the ``STATUS`` read constant (caught by ``status_reset``), the
equivalent ``flagged_count[1]`` stuck at 1, or the clear value bit 0 stuck at
0, whose description fits no single term of the RTL.

Checks seen to fail
-------------------

Each new check was made to fail in a scratch copy:

- load sweep with a latency of 13 instead of 12: ``load at step -1: 5 results
  for 96 steps, expected 6`` and ``load at step 95: 6 results ... expected
  5``, at 12.5 and 10 ns;
- load sweep planning one cycle off: ``aimed at step 16, met step 17``, every
  pass;
- load sweep without position 7: ``no load met position 7 of a window``;
- meeting sweep with a toggle latency of 15 instead of 14: ``RESULTS 07 at
  offset 2, where the result crosses 0.000 ns after the data byte``, and
  errors in the clear, STATUS and reset passes, at all three periods; with 13
  the same at offset 3;
- meeting sweep placing its accesses one ring cycle late: ``the meeting sweep
  missed the ring edge at which the result crosses``;
- ``make bench-periods BENCH_PERIODS=9.0``: the target stops with ``registers``
  failed in all four revisions (the watchdog, see below).

An earlier draft of the meeting sweep started every window at the same core
edge, and a toggle latency of 15 passed at 12.5 and 10 ns, because the toggle
never came within a core cycle of a ring edge. Moving each offset's window by
one core cycle made the latency visible at every period.

Not checked
-----------

- Sign-off's gate-level, coverage and mutant checks were not run again, and
  the netlist runs above are our own, without delays. With delays the
  synchronizers could take the toggle one edge later than the sweeps predict,
  and the sweeps would then fail rather than pass.
- The watchdog of ``config_race`` counts 60,000 core cycles for a test that
  mostly waits on the ring. At 10 ns the run reaches 58,500 cycles before the
  load sweep restarts it, and at 9 ns it trips in every revision. The
  watchdog is unchanged, so the runs hold from 10 to 12.5 ns only.
- At 10 ns every ring edge falls 7.3 ns after a core edge, so the load sweep
  sees one phase there and the meeting sweep four.
- The bound of 8 ns for the shortest window in the specification is derived,
  not simulated.
- The model checks of the changes were not run again; no model file changed.
