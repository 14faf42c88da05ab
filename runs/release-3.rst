release-3: the release run of 1.2
=================================

Release 1.2 is commit 2fda5f9, speed grade 1150 with its whole sign-off recorded (run 1150-6). ``signoff run signoff/vsf_1150.toml --release`` ran on the build of run 1150-6, whose final DEF a fresh CI clone of commit e28db70 rebuilt byte for byte (SHA-256 1823b12b…f20d, now held by ``make g1150-check``). A release allows no open item, so the router tool item, which run 1150-6 lists as open, fails here:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed
   PASS  slack        39 of 39 items passed
   ERROR routing      5 of 6 items passed, 772 s
           error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias. [open: tool: ...]
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF FAIL vsf_1150 (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults

Every other check passed, and the record matched the figures of run 1150-6 in 34 of 34. Release 1.2 is therefore not signed off, for the same single tool item as releases 1.0 and 1.1 (runs release-1, release-2). The run took 2,501 s, on seven cores while a clean clone's ``make signoff`` ran beside it (run signoff-6).

A first attempt, started while that clean clone's first sign-off was running, was stopped by the kernel after 2,006 s, when the two sign-offs together had used 46 of the machine's 47 GB; it had passed every check that it had finished and had no verdict. It was run again in the gap between the clean clone's second and third sign-offs, and overlapped the third only in its last two minutes.
