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

Survivors of the third change's draws
-------------------------------------

The mutant draws of sign-off on the third change (``-D rev=eco3``, seeds 3,
4, 9 and 11) left five survivors in the branch metric unit. Line numbers are
those of the third change's copy of ``bvd_branch_metric.sv``. We wrote each
mutant into a scratch copy of the RTL by hand and ran the bench on it with the
simulator command of ``make bench``. Before the new case, all ten base runs
passed with every one of the five.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Outcome
     - Evidence
   * - eco3-s3: line 97, ``m2b_low[49]`` inverted in ``m2b_low[P] <
       m2b_high[P]`` (pair 3, bit 7)
     - killed by ``extremes``, and in the third change by ``rotations``,
       which runs the extremes cases first
     - This compare sets only e of the combinations that read pair 3 from
       the side where e = 0 is cosets (2, 1) of Z2 and Z3. With bit 7
       flipped it decides differently only when the two sums are at most
       128 apart, and the winning combination of the decoded subset must be
       one of those. No case had that on the decoded path. A bit-level copy
       of the compares in the model changed 0 decoded words in all 21 cases.
       The new case ``pair_ties`` gives 43 such steps a tie at 7574 (bit 7
       set). The mutated RTL picks (0, 3) there, and the run reports 43
       wrong words in the base and in the third change.
   * - eco3-s9: line 98, ``m2b_high[103]`` stuck at 1 in ``m2b_high[P] <
       m2b_low[P]`` (pair 7, bit 5)
     - equivalent
     - Both sides of pair 7 are sums of two diagonal coset metrics, whose
       low seven bits the symbol metric unit wires to 0. Two multiples of
       128 keep their order when 32 is added to one of them.
   * - eco3-s4: line 156, ``stage1_m2b[76]`` stuck at 0 in the sum of
       subset 2, a = 2 (pair 5, bit 6)
     - equivalent
     - Pair 5 also sums two diagonal metrics on each side, so bit 6 of its
       stored minimum is always 0.
   * - eco3-s11: line 156, ``g_subset2[0].g_a[1].sum[20]`` stuck at 0
       (b = 1, bit 5)
     - equivalent
     - Subset 0 with a = 1 and b = 1 adds ``m2a[7]`` (cosets 1 and 3) and
       pair 7, four diagonal metrics, so sum bits 6:0 are 0.
   * - eco3-s4: line 39, ``bm_slot[7]`` inverted at the register output
     - equivalent
     - The ACS array is the only reader. Its page test reads bits 5:0, and
       it passes the slot on as ``acs_slot``, whose bit 7 every reader then
       sees inverted. The survivor macros and the tag file are written and
       read at the same inverted address, and the tags all reset to 0. The
       monitor's ``start_page`` bit 1 reaches only the start assertion,
       whose two sides flip together, and ``descending`` reads bit 0. The
       first cycle after reset, when ``acs_slot`` still holds its own reset
       value, writes a cleared tag over a cleared tag and ends no page.

Sign-off's proof of equivalence cuts instances out, so we take it that it
saw the wired-off diagonal bits as free inputs and could not close the
three diagonal mutants. The tag file is flip-flops rather than a RAM, so the rule for an
inverted RAM address bit does not set the slot mutant aside. For the three
diagonal mutants, a scratch script ran every combination of four diagonal
metrics (4096 - 128 k, k = 0 to 32) and found no change of order and no set
bit.

The new case lives in ``model/cases.py`` with its own generator seed, so the
other case files come out unchanged. The generator stops unless exactly the
tied steps sent with e = 1 decode differently from the sent words, which
shows that the decoded path keeps the sent subset. This check stopped the
first two drafts of the case, one with the moved symbols at full
magnitude, where the path left the sent one for two steps at every tie, and
one that also tied steps reading pair 3 from the other side. The extremes
run (and the third change's rotations run) runs the case after
``near_ties``, so the run lists stay as they were. The three patches were
made again on the new base. The first and third differ from the old ones
only in line numbers, in context lines that now show ``pair_ties``, and in
the list of case folders, which keeps ``pair_ties`` where they add theirs.
The second differs in line numbers only.

.. list-table::
   :header-rows: 1

   * - Revision and checks
     - Folder
     - Result
   * - base: bench, coverage, mutants
     - ``so-base``
     - pass: 14 of 14 bench items, lines 392 of 392 and branches 153 of
       153, mutants 30 of 30 and 20 of 20 (one set aside by rule)

``make bench model`` and the source, model and bench targets of all three
changes pass in the same tree.

Not checked: the third change's draws were not run again through sign-off,
so the kill of the pair 3 mutant rests on the mutated RTL in the simulator,
not on a sign-off run. The other changes' benches were not run on that
mutant. The equivalence of the slot mutant rests on the reasoning above and
on the ten base runs passing with it.
