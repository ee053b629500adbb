sparse-input-1: decoding depth with gaps in the input
=====================================================

The traceback of page p-1 starts from the end of page p, so a step is decoded
over 64 to 127 slots after it, bubbles included. This run measures what that
fixed depth in slots costs when the input is sparse. It is a run of the
reference model alone, in the hardware's arithmetic (7-bit modulo path
metrics, clip 15, the RTL's traceback per page), and no simulation of the
RTL was run for it.

Run
---

.. code-block:: text

   python3 -m model.study sparse --out build/model/sparse.txt --workers 4

Each input is 8,192 random words at 12 dB Es/N0 and amplitude 12, one valid
step every P cycles and bubbles between them, decoded from reset. The four
seeds are 6120 to 6123 (``SPARSE_SEED``), and every P uses the same words
and noise for a given seed, so the rows differ only in the gaps. The run
took 18 s with four workers.

Results
-------

.. code-block:: text

     P depth (valid steps)      bits  errors       BER  words          errors per seed
     1           64 to 127    360448     258  7.16e-04     81     60   117    49    32
     2          32 to 63.5    360448     258  7.16e-04     81     60   117    49    32
     4          16 to 31.8    360448     278  7.71e-04     87     79   104    49    46
     8           8 to 15.9    360448     716  1.99e-03    224    180   197   184   155
    16           4 to 7.94    360448    1833  5.09e-03    588    439   530   490   374
    64           1 to 1.98    360448    4699  1.30e-02   1446   1123  1363  1091  1122

Down to one valid step in two cycles the decoded bits are the same, error
for error, and one in four adds 20 bit errors. At one in eight the rate is
2.8 times that of dense input, and at one in 64, where a step has only one
or two valid steps after it in its traceback, 18 times. The specification's
"Survivor memory and traceback" gives the rows for dense input, one in 8 and
one in 64 cycles.

Not covered
-----------

Only periodic gaps at one signal-to-noise ratio were run. Bursts of valid
steps between long gaps fall between these rows, depending on where the
page ends fall. The figures rest on 32,768 steps per row, so the rate at one
valid step in four is not told apart from dense input.
