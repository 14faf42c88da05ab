signoff-10: release 1.0's part of make signoff from the commit of release 1.5
=============================================================================

Release commit 2960a6f was cloned into a second empty folder with an empty build folder and an empty ``HOME``, and ``make final signoff-frozen CPUS=8-14 THREADS=8`` ran there beside run signoff-9, as the first step of running ``make signoff`` two configurations at a time. It rebuilt release 1.0 and ran its own checks, all of which passed:

.. code-block:: text

   frozen-check: 6_final.def is that of release 1.0 PASS
   targets: every check passed
   scan shift, equivalence (proved equal, exit 0), four-state run, start-state runs 36 of 36 PASS
   handoff-check: every check passed

Sign-off then started, and after its equivalence check the process was killed (``Killed``), 1,892 s after the start, when the release run of 1.5 (run release-6) began beside it and the clean-clone sign-off of run signoff-9, so that three sign-offs held the machine's memory at once. A second start of the sign-off alone in the same clone, beside the release run, was stopped by hand when the two left 9 GB free, so that the release run could finish. No verdict of 1.0 came from this commit, and the parts of 1.1 to 1.4 did not run. The whole ``make signoff`` therefore stays unrun for release 1.5's commit, and its last whole run is that of release 1.2 (run signoff-6).
