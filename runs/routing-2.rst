routing-2: the router tool item tried again
===========================================

Sign-off's router check run alone on the development builds of 1.0, ECO 1 and the grade (``signoff run signoff/CONFIG.toml --only routing``, on CPUs 12 to 14), with signoff 1.6d, after run spares-3 had seen the item stop on the base of 1.3:

.. code-block:: text

   vsf       OPEN  routing      5 of 6 items passed, 105 s
   vsf_eco1  OPEN  routing      5 of 6 items passed, 100 s
   vsf_1150  OPEN  routing      5 of 6 items passed, 103 s
             error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.

Each stopped in its rules item as before, on the V9 cut layer that the derived technology keeps, and the other five items passed. The tool rows of ``signoff/pending`` stand unchanged.
