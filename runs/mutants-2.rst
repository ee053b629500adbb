mutants-2: shared-logic checks in the base bench, and the four open survivors
=============================================================================

The checks that mutants-1 wrote for logic that both changes share with the
base stood in the erasure change's bench, so the base's own sign-off bench did
not run them. We moved them into the base bench and closed the four survivors
that mutants-1 left open.

What moved
----------

These checks now stand in ``tb/burwell_vd_tb.sv`` and run in the base's ten
runs, so ``design.json`` keeps its run list:

- every run: ``out_valid`` and ``out_data`` after ``rst_n`` falls, ``out_data``
  held between words, and ``ring_out_data`` at 0 during a ring reset;
- ``resets``: the test-mode sequence (reset_b from the first edge, a 1 ns
  pulse, RESULTS in reset, defaults after a ring reset);
- ``status_reset``: the 10 ns core reset between two ring edges;
- ``monitor``: the held GROWTH1 and GROWTH2 bytes and the window lengths of
  codes 0 to 8;
- ``rotations``: the far-side and near-parallel passes;
- ``extremes``: the ``near_ties`` case, which the base model now writes;
- ``bubbles``: the eight passes with two-page gaps.

The interface document gained the two facts that the every-run checks state.
Both patches were made again against the new base. The erasure change no
longer adds these checks, and it keeps its ``+cases=`` folder, its masked
comparison with the sent words, its marks on bubbles and its ``erasures``
run. The sticky-bit patch differs from the old one only in line numbers.
Both apply with ``--fuzz=0``, and the patched models write case files that
match the tree's byte for byte.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Outcome
     - Evidence
   * - eco1-s18 #19: ``cfg_load`` stuck at 0 in ``!cfg_load`` of
       ``window_end``
     - killed by ``registers``
     - A new sweep at the end of the configuration race drives 96 all-zero
       steps from a fresh window and writes WINDOW during them, at 16
       neighbouring core-cycle offsets with both clocks at the same phase.
       The design gives five results at every offset. The mutated RTL gives
       six at offset 5, where the load meets a window's last step.
   * - eco1-s18 #98: ``start_valid`` never reset
     - equivalent at the ports; the RTL assertion catches it
     - In test mode, ``resets`` now sends six pulses between edges, 72 to 77
       cycles apart, so that one lands in the cycle after the edge of slot
       74 (the ACS array holds slot 66), where ``start_valid`` is high. With
       the mutated RTL the stale start trips ``a_start_in_time`` of the
       traceback and the simulator exits with 1, although every word is
       right. The words cannot differ, because the stale start only loads
       ``state``, ``entry_count`` and ``descending``, and the first real
       start, with slot 66 in the ACS array, loads them again before any
       valid tag reaches the trace.
   * - eco2-s6 #29 and eco2-s9 #28: bit 3 of the 64 in the pair compare
       (``>= 72``), states 60 and 33
     - equivalent by the pair bound
     - The two candidates of a pair differ by at most 3 B = 45, and
       ``>= 72`` differs from ``>= 64`` only at a lower-minus-upper
       difference of 57 to 64.

Pair bound
~~~~~~~~~~

The compare of a pair sees candidates whose predecessors differ only in state
bits 1 and 2, and every state reaches both of them or neither in two steps
(the model checks all 64 states and four pairs). So the argument of the modulo
bound works two steps back: the path metrics of the two predecessors are at
most 2 B = 30 apart, and the branch metrics add at most B = 15. The six
compares between pair winners keep the bound of 60. The specification now
states the pair bound, and a new model check (``pair bound``) holds it:

.. code-block:: text

   PASS pair bound: pairs compare predecessors reached together in two steps;
        largest pair difference 45 (states 60 and 33: 45 and 45)

Its inputs are 1,000 saturated steps, a 1,000-step greedy search for the
largest spread, and the ``extremes`` and ``remerge`` cases. Over all 21 base
cases, the largest pair difference is 45 as well, reached by ``extremes``,
``remerge``, ``gaps`` and the rotation cases, in states 60 and 33 among
others. The check failed as it should when we ran it with the clip at 31
(``pair difference 89 over the bound of 45``). As a cross-check we set the
pair compare of all 64 units to ``>= 72`` in a scratch copy. All ten base
runs still passed, and no assertion fired.

Sign-off
--------

Each run has its own folder under ``build/``.

.. list-table::
   :header-rows: 1

   * - Revision and checks
     - Folder
     - Result
   * - base: bench, coverage, mutants
     - ``so-base``
     - pass: 14 of 14 bench items, lines 392 of 392 and branches 153 of
       153, mutants 30 of 30 and 20 of 20 (one set aside by rule)
   * - eco1: bench, coverage
     - ``so-eco1``
     - pass: 15 of 15 bench items, lines 400 of 400, branches 155 of 155
   * - eco2: bench, coverage
     - ``so-eco2``
     - pass: 16 of 16 bench items, lines 417 of 417, branches 166 of 166
   * - eco1: mutants, default seed
     - ``so-eco1-mutants``
     - pass: 30 of 30 and 20 of 20 (one set aside by rule)
   * - eco2: mutants, default seed
     - ``so-eco2-mutants``
     - pass: 30 of 30 and 20 of 20 (one set aside by rule)

Each verdict line reads ``SIGNOFF PARTIAL`` because ``--only`` leaves the
other checks out. ``make bench`` and the model, case and bench targets of
both changes pass in the same tree.

Not checked
-----------

The sign-off mutant check builds its mutants with assertions ignored, so a
draw of ``start_valid`` without a reset would still survive there, and only
the reasoning above covers it. The moved checks were seen to fail on their
mutants in mutants-1 and were not made to fail again in the base. The
mutants-1 survivors were not drawn again, so the cfg_load kill rests on the
mutated RTL in the simulator outside sign-off.
