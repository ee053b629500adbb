mutants-1: further mutant draws on both functional changes
==========================================================

The sign-off runs of release 1.0 drew no mutant in the erase pipeline of the
first change or in the sticky-bit logic of the second. We ran sign-off's
mutant check alone on each change with further seeds (``signoff run
signoff/burwell_vd.toml -D rev=eco1 -D flow=build/eco1 --only mutants --seed
N``, and ``-D rev=eco2`` with the patched constraints), each in a folder of
its own, until the changed logic had been drawn several times. Each draw
holds 30 mutants from the whole design and 20 from its control logic.

Draws
-----

.. list-table::
   :header-rows: 1

   * - Revision and seed
     - Mutant check
     - Drawn, caught, survived
     - In the changed logic (verdict)
   * - eco1, 1 / 2 / 3
     - pass
     - 52/44/6, 55/48/2, 50/47/3
     - none
   * - eco1, 11
     - fail
     - 52/44/6
     - ``input_erase`` inverted (caught by ``remerge``)
   * - eco1, 12
     - pass
     - 51/45/5
     - none
   * - eco1, 13
     - pass
     - 51/49/1
     - ``stage_erase[2]`` stuck at 0 (caught by ``erasures``)
   * - eco1, 14 / 15 / 16
     - pass
     - 52/48/2, 52/45/5, 52/46/4
     - none
   * - eco1, 17
     - fail
     - 51/43/7
     - none
   * - eco1, 18
     - pass
     - 52/44/6
     - ``input_erase`` inverted (caught)
   * - eco1, 19
     - pass
     - 53/46/4
     - ``sm_erase`` inverted (caught)
   * - eco1, 20 / 21
     - pass
     - 50/45/5, 52/46/4
     - none
   * - eco2, 1 / 5 / 12
     - pass
     - 52/44/6, 52/47/3, 51/45/5
     - none
   * - eco2, 2
     - pass
     - 56/48/2
     - ``flagged_count[1]`` stuck at 1 (proved equivalent by sign-off),
       ``flagged_count`` never reset (caught)
   * - eco2, 3
     - pass
     - 50/47/3
     - clear value bit 0 stuck at 0, ``status_capture`` stuck at 1 in the
       set term (both caught)
   * - eco2, 4 / 6 / 7
     - pass
     - 51/45/5, 51/45/5, 52/45/5
     - ``sticky_clear`` stuck at 0, clear term inverted, count constant
       inverted (all caught)
   * - eco2, 8
     - pass
     - 51/46/4
     - ``sticky_clear`` stuck at 1, count value stuck at 0 (both caught)
   * - eco2, 9 / 10
     - pass
     - 52/45/5, 52/49/1
     - ``STATUS`` read constant (caught by ``status_reset``), count
       compare constant (caught)
   * - eco2, 11
     - fail
     - 52/44/6
     - count value stuck at 0 (caught), ``input_erase`` inverted (caught)

The changed logic was drawn 16 times, 4 times in the erase pipeline and 12
times in the sticky-bit logic, and the bench caught every one of them but the
one that sign-off proved equivalent. Every sticky-bit mutant fell to the
``sticky`` run, except the ``STATUS`` read constant.

Survivors
---------

The draws left 110 survivors in the logic that both changes share with the
base (a mutant drawn in both revisions counts twice). Each is listed with its
verdict in ``mutants-1-survivors.txt``. 47 now fall to new checks, 59 are
equivalent for a stated reason, and 4 stay open. The new checks went into
existing runs of the erasure change's bench, so both changes carry them
(eco1 keeps 11 runs and eco2 12):

- every run: ``out_valid`` and ``out_data`` are 0 just after ``rst_n`` falls,
  ``out_data`` holds the last word between words, and ``ring_out_data`` is 0
  while ``ring_rst_n`` is low (the interface now says so);
- ``resets``: reset_b decodes in test mode with slot 0 on the first edge, a
  1 ns ``rst_n`` pulse between edges, RESULTS cleared in core reset, and the
  register defaults after a ring reset;
- ``status_reset``: a 10 ns core reset between two ring edges at both
  status toggle values;
- ``monitor``: GROWTH1 and GROWTH2 keep the bytes of the last GROWTH0 read
  and clear with a ring reset, and every window code from 0 to 8 ends after
  exactly 2^(k+4) steps;
- ``rotations``: passes with a far-side symbol in every fourth step and with
  near-parallel steps;
- ``extremes``: the new case ``near_ties``, 4,000 steps of I and Q from -3
  to 3, where the compares and tie rules of the branch metric unit decide
  many bits;
- ``bubbles``: remerge passes with a two-page gap every 11 to 18 steps.

Equivalent survivors are of a few kinds: compares that read only bit 6 of a
7-bit difference, diagonal coset metrics that are multiples of 128, products
that never reach bit 12, synchronizer outputs compared only with their own
delayed copies, consistent relabelling of page bits, and registers without a
reset that are loaded from reset registers before they are read, since a
core reset lasts at least two core edges.

Open: ``cfg_load`` ignored at a window end (shows only when a load lands on
a window's last step), two bits of the ACS ``>= 64`` constant in states 60
and 33 (shows only at pair differences of 57 to 60), and ``start_valid``
without a reset in test mode. They have no test.

After the tests
---------------

The same seeds run again (``<revision>-s<seed>-after``):

.. list-table::
   :header-rows: 1

   * - Draw
     - All mutants caught, of 30
     - Control mutants caught, of 20
   * - eco1 seed 1
     - 27 to 29
     - 17 to 19
   * - eco1 seed 3
     - 29 to 30
     - 18 to 20
   * - eco1 seed 11
     - 24 to 26, check fail to pass
     - unchanged
   * - eco1 seed 15
     - 26 to 27
     - 19 to 20
   * - eco1 seed 17
     - 23 to 26, check fail to pass
     - unchanged
   * - eco1 seed 21
     - 27 to 30
     - 19 to 20
   * - eco2 seed 4
     - unchanged
     - 17 to 20
   * - eco2 seed 5
     - 27 to 29
     - unchanged
   * - eco2 seed 11
     - 24 to 26, check fail to pass
     - unchanged

Each new check was seen to fail on the netlist of its own mutant. The bench
and coverage checks pass on both changes with the new tests, at 100% of
lines and branches. The survivors of seeds that were not run through
sign-off again were judged with the same mutated netlists in the simulator
outside sign-off, so their "killed" verdicts rest on that, not on a sign-off
run. The checks of shared logic stand in the erasure change's bench rather
than in the base's, whose own draw catches 30 of 30 and 20 of 20, so the
base's sign-off bench does not run them.
