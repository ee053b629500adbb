released-defs-1: the released layouts rebuilt with the speed grade's flow
=========================================================================

The speed grade shares the layout scripts with the four released
revisions and adds steps to them, each read only when a settings file names
it. ``make released-defs`` checks the four final DEFs against
``runs/release-3.sha256``, the values of the release build, and ``make
signoff`` runs it before any sign-off run.

We cloned commit ``3b382bf`` into a fresh folder with an empty build, ran
``make final eco1 eco2 eco3`` (16 minutes, eight threads) and then ``make
released-defs``:

.. code-block:: text

   build/flow/final.def: OK
   build/eco1/final.def: OK
   build/eco2/final.def: OK
   build/eco3/final.def: OK

The same clone was then brought to commit ``e48bcdf``, whose synthesis
scripts share one setup file. ``make final eco1 eco2 eco3`` synthesized the
base, ``eco2`` and ``eco3`` again, gave the same netlists and so ran no
layout stage, and ``make released-defs`` passed again. Later commits change
documents only.

The check failed, as it should, in a scratch copy on a DEF with one byte
appended (``FAILED``) and on a missing DEF (``FAILED open or read``), and
``make released-defs`` then stopped with exit status 2.

Not run here: the sign-off of the four released revisions, whose layouts
are byte for byte those of ``release-4``.
