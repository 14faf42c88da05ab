release-4: the release run of release 1.3
=========================================

``signoff run signoff/vsf_1150_spares.toml --release`` on the development build of release commit 9235c83, whose final DEF is that of run spares-3 (``make spares-check`` passed before the run): 2,211 s, with a peak of 15.5 GB. A fresh CI clone of the same commit ran beside it.

.. code-block:: text

   ERROR routing      5 of 6 items passed, 566 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF FAIL vsf_1150_spares (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults

A release run allows no open item, so the router check's rules item, which stops on the derived technology (``DRT-0233``) and has its tool row in ``signoff/pending``, fails it. Every other check passed, and the 34 figures of the record written by run spares-3 matched. Like releases 1.0 to 1.2, release 1.3 is not signed off.
