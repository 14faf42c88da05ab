signoff-6: make signoff as one command, at release 1.2
======================================================

``make signoff THREADS=8 CPUS=0-7`` from a clean clone of commit 2fda5f9 (release 1.2), with ``build/`` a link to an empty folder: it rebuilt the frozen design, ECO 1 and speed grade 1150 from the committed files, ran each design's own checks and then its whole sign-off, and ended with exit 0 in 12,423 s (3 h 27 min), from 17:58 to 21:25 UTC. The machine was shared for part of that time: with CI (run at commit e28db70, 30 minutes) and with the release run of 1.2 (run release-3).

.. code-block:: text

   frozen-check: 6_final.def is that of release 1.0 PASS
   SIGNOFF OPEN vsf (not signed off): 27 passed; open: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff vsf: every own check passed, and sign-off did not fail
   eco1-check: 7_eco.def is that of release 1.1 PASS
   SIGNOFF OPEN vsf_eco1 (not signed off): 28 passed; open: routing; not applicable: lock, antenna, rebuilt, levels, faults
   signoff vsf_eco1: every own check passed, and sign-off did not fail
   SIGNOFF OPEN vsf_1150 (not signed off): 28 passed; open: routing; not applicable: lock, antenna, rebuilt, levels, faults
   signoff vsf_1150: every own check passed, and sign-off did not fail
   signoff: the three designs passed their own checks, and sign-off did not fail

Each verdict is SIGNOFF OPEN with the router tool item alone, and each record check matched ``runs/signoff.csv`` in 34 of 34 figures. The lock check has nothing to compare in a clone outside the project's workplace, so it is N/A here; it passed in the development tree (runs 1150-6 and release-3). The grade's final DEF came out byte for byte as that of run 1150-6 (SHA-256 1823b12b…f20d).

Every own check passed for each design: the layout targets (``clk`` insertion and skew 367.2 and 34.1 ps at SS for 1.0 and ECO 1, 321.9 and 18.2 ps for the grade), the scan shift through nine chains, the final netlist proved equal to its RTL (proved equal, exit 0, three times), the four-state runs, 108 of 108 start-state runs, and the hand-off views.
