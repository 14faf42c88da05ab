signoff-7: the base's part of make signoff from a clean clone of release 1.3
=============================================================================

``make final signoff-spares THREADS=8 CPUS=0-14`` in a clean clone of release commit 9235c83, outside the workplace: 4,543 s (1 h 16 min), exit 0, with a peak of 15.9 GB. ``make final`` builds release 1.0, whose DEF gives the base its pins; ``make signoff-spares`` then builds the base, runs its own checks and its whole sign-off.

.. code-block:: text

   spares-check: 6_final.def is that of release 1.3 PASS
   handoff-check: every check passed
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF OPEN vsf_1150_spares (not signed off): 28 passed; open: routing; not applicable: lock, antenna, rebuilt, levels, faults
   signoff vsf_1150_spares: every own check passed, and sign-off did not fail

The base's final DEF came out byte for byte (SHA-256 61f3539f…2389), and every own check passed: the targets with the spare check, the scan shift through nine chains, the equivalence tool's proof of the final netlist (proved equal), the four-state run, the 36 start-state runs and the hand-off views with the list of spares. Sign-off gave the same figures as run spares-3 (setup +21.16 ps, hold +9.91 ps, 123.4 mW, 2.86% drop on VSS) and SIGNOFF OPEN with the router tool item alone. The lock check is not applicable in a clone outside the workplace.

The whole ``make signoff``, with 1.0, ECO 1 and the grade as well, was not run as one command for release 1.3: it took 12,423 s for three configurations at release 1.2 (run signoff-6), and the session did not leave time for four. The base's part above is what was run.
