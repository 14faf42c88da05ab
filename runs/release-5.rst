release-5: the release run of 1.4
=================================

``signoff run signoff/vsf_eco2.toml --release`` on the development build, at commit 9eabd12, which adds the record of run signoff-8 to release commit 777e401 and changes no input of the build. The build's final DEF is that of the release (SHA-256 eecbb5f3…6756). It took 1,696 s on CPUs 0 to 7.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   ERROR routing      5 of 6 items passed, 460 s
           error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias. [open: tool: ...]
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF FAIL vsf_eco2 (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults

A release run allows no open item, so the router check's rules item, which stops on the derived technology (``DRT-0233``) and has its tool row in ``signoff/pending``, fails it. Every other check passed, and the 34 figures of the record written by run signoff-8 matched. Like releases 1.0 to 1.3, release 1.4 is not signed off.
