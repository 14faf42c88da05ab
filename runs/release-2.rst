release-2: the release run of 1.1
=================================

Release 1.1 is commit 9147f73, ECO 1 on the 1.0 database. In the clean clone of runs eco1-3 and eco1-4, brought to that commit, ``make eco1`` rebuilt the ECO stages, whose scripts had been tidied since, and gave the same DEF byte for byte. Then ``signoff run signoff/vsf_eco1.toml --release`` ran in 2,008 s. A release allows no open item, so the router tool item, which the other runs list as open, fails here:

.. code-block:: text

   ERROR routing      5 of 6 items passed, 536 s
           error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
   PASS  drc          3 of 3 items passed, 1059 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF FAIL vsf_eco1 (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults

Every other check passed, the frozen check and the ECO's goals among them, and the record matched the figures of run eco1-4. Release 1.1 is therefore not signed off, for the same single tool item as release 1.0 (run release-1).
