erasure-spacing-1: clean steps needed around an erased step
===========================================================

An erased step has all 16 branch metrics at zero, so its coded bits w1 to w3
come only from the path through the steps around it. The specification's
example of an erased step that keeps w1 to w3 gave no number of clean steps
around it. This run of the reference model measures how often w1 to w3 are
lost as erased steps come closer together. No simulation of the RTL was run
for it.

Run
---

.. code-block:: text

   python3 -m model.study spacing --out build/model/spacing.txt --workers 4

Each input starts with 128 clean steps and then holds 64 trains of eight
erased steps, with a given number of clean steps between the erased steps
of a train and 64 clean steps between trains. Every erased step carries the
symbols of another word (four random 8PSK points), and the study sets its
branch metrics to zero and keeps its parallel-transition choices, as the
decoder does with ``ERASE_EN`` set. Decoding is in the hardware's
arithmetic. Each spacing ran on four seeds (6310 to 6313, ``SPACING_SEED``),
noise-free and at 14 dB Es/N0, 2,048 erased steps in all per row. The run
took 26 s with four workers.

Results
-------

.. code-block:: text

        Es/N0 clean erased w1-w3 lost runs with a loss          lost per seed clean steps w1-w3 wrong bit errors
   noise-free     1   2048       1682           4 of 4     423  426  413  420       18688           0          0
   noise-free     2   2048       1519           4 of 4     352  374  404  389       20480           0          0
   noise-free     3   2048          0           0 of 4       0    0    0    0       22272           0          0
   noise-free     4   2048          0           0 of 4       0    0    0    0       24064           0          0
   noise-free     6   2048          0           0 of 4       0    0    0    0       27648           0          0
   noise-free     8   2048          0           0 of 4       0    0    0    0       31232           0          0
   noise-free    12   2048          0           0 of 4       0    0    0    0       38400           0          0
   noise-free    16   2048          0           0 of 4       0    0    0    0       45568           0          0
   noise-free    64   2048          0           0 of 4       0    0    0    0      131584           0          0
        14 dB     1   2048       1711           4 of 4     428  430  428  425       18688          56        150
        14 dB     2   2048       1547           4 of 4     365  382  414  386       20480         114        399
        14 dB     3   2048        287           4 of 4      97   65   61   64       22272         105        389
        14 dB     4   2048         39           4 of 4      13    8    2   16       24064          30        112
        14 dB     6   2048          3           2 of 4       1    0    0    2       27648           5         20
        14 dB     8   2048          6           3 of 4       2    0    2    2       31232           8         36
        14 dB    12   2048          1           1 of 4       1    0    0    0       38400           5         25
        14 dB    16   2048          0           0 of 4       0    0    0    0       45568           0          0
        14 dB    64   2048          0           0 of 4       0    0    0    0      131584           0          0

The bit errors of the clean steps leave out w4, w8 and w11 of the step after
an erased one, which are taken against the erased step's point.

With one or two clean steps between erased steps, about four in five lose
w1 to w3 even without noise. The paths that differ only in the erased steps
then cost the same on every clean step, and the lowest-index rule of the ACS
units settles the tie, often against the sent word. Without noise
three clean steps suffice. At 14 dB the losses fall from 287 with three clean
steps to 1 to 6 with 6 to 12, and none with 16 or more, where the clean steps
also decode without error. The specification's "Erasures" gives the example
with 16 or more clean steps on each side and a table of these losses.

Trains matter, not pairs. In a first trial, pairs of erased steps one or two
clean steps apart with 40 clean steps around them lost nothing without
noise, while trains of 16 or more with two clean steps between them lost
most, and trains of 16 and 64 with three or four clean steps lost nothing. A train that starts at reset is worse again, because every state then
starts at metric zero and a wrong start state can follow the train at no
cost. The inputs above therefore start with 128 clean steps. These trials
were scratch runs and are not kept.

Not covered
-----------

Only trains of eight with a fixed spacing were kept, and only noise-free and
14 dB. Mixed spacings, longer trains at 14 dB and erased steps next to gaps
in the input were not run.
