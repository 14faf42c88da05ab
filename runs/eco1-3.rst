eco1-3: the first whole sign-off of ECO 1, from a clean clone
=============================================================

Commit 84a7f8b was cloned into an empty folder with an empty build folder, and ``make signoff-eco1 SIGNOFF_FLAGS=--record`` was run there. It synthesized the frozen RTL, built the 1.0 layout, copied and patched the sources, synthesized the patched copy, found the changed registers, wrote and proved the patch (in one round this time), ran the ECO stage, wrote the 1.1 views, ran every own check of the ECO and then ``signoff run signoff/vsf_eco1.toml``. It took 4,649 s, with a frozen sign-off and CI sharing the machine for part of it. The ECO's DEF is byte for byte that of run eco1-1.

Every own check passed: the targets on the ECO layout, the scan shift through all nine chains of the ECO netlist, the proof of that netlist against the patched RTL (equivalent), the four-state run, the 36 start-state runs and the hand-off check of the 1.1 views. The sign-off passed 28 checks and failed one:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 450 s
   PASS  slack        39 of 39 items passed, 501 s
   ERROR routing      5 of 6 items passed, 575 s
           error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
   PASS  drc          3 of 3 items passed, 1081 s
   PASS  ir           2 of 2 items passed, 1408 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       32 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vsf_eco1 (not signed off): 28 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults, record

Cause and fix
-------------

The router check stops on the derived technology exactly as it does for 1.0, but ``signoff/pending`` listed that tool item only under ``vsf``, the frozen configuration's name, and a row of one configuration does not cover another. The same ``tool:`` row was added for ``vsf_eco1`` (commit 8840e38), and the sign-off was run again on the same build (run eco1-4). Nothing in the design changed.
