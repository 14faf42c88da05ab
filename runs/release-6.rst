release-6: release run of 1.5
=============================

``signoff run signoff/vsf_1150_power.toml --release`` on the development build, started at commit 56e7440, which adds the record of run signoff-9 to release commit 2960a6f and changes no input of the build. The build's final DEF is that of the release (SHA-256 b9eeb5b0…1c65). It took about 2,100 s on CPUs 0 to 7.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   ERROR routing      5 of 6 items passed
           error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
   PASS  slack 39 of 39, clocks 16 of 16, power 4 of 4, ir 2 of 2, gatesim 24 of 24, mutants 2 of 2,
         coverage 3 of 3, drc 3 of 3, lvs 7 of 7, equiv 6 of 6, rtl 7 of 7, frozen 4 of 4, goals 4 of 4
   PASS  record       34 of 34 items passed
   SIGNOFF FAIL vsf_1150_power (not signed off): 29 passed; failed: routing

A release run allows no open item, so the router tool item, which run signoff-9 showed as open, fails it, as in runs release-1 to release-5. Every other check passed, the lock matched, and the record of run signoff-9 matched 34 of 34 figures.
