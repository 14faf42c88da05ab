signoff-8: ECO 2's part of make signoff from a clean clone of release 1.4
==========================================================================

Release commit 777e401 was cloned into an empty folder with an empty build folder and an empty ``HOME``, and ``make final spares signoff-eco2 CPUS=8-14 THREADS=8 SIGNOFF_FLAGS=--record`` ran there as one command. It built release 1.0's layout (for the pins), the base of 1.3, ECO 2's metal stage and the 1.4 views, ran every own check of ECO 2 and then ``signoff run signoff/vsf_eco2.toml --record``. It took 5,203 s (1 h 27 min) and exited 0, with 16.6 GB of peak memory, while CI ran twice beside it. The whole ``make signoff``, with five configurations, was not run: it took 3 h 27 min for three at release 1.2.

The clone's DEFs of 1.3 and 1.4 are byte for byte those of the releases (``make spares-check`` is not in this command, but the DEF's SHA-256 was read: 61f3539f…2389 and eecbb5f3…6756). Every own check passed:

.. code-block:: text

   own check: eco2-check
   own check: eco2-targets
   own check: eco2-masks
   own check: eco2-scan-shift
   own check: eco2-equiv
   own check: eco2-sim-x
   own check: eco2-sim-starts
   own check: eco2-handoff-check
   signoff vsf_eco2: every own check passed, and sign-off did not fail

The four-state run on the ECO netlist (run eco2-8) came after this commit and is not among them.

The sign-off's verdict:

.. code-block:: text

   ERROR routing      5 of 6 items passed, 431 s
           error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias. [open: tool: ...]
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN vsf_eco2 (not signed off): 27 passed; open: routing; not applicable: lock, antenna, rebuilt, levels, faults, record

The clone lies where no lock folder is beside it, so the lock check had nothing to compare; runs eco2-3 and eco2-7, in the project's own folder, passed it. The record is N/A in a run that writes it; its 32 figures are in ``runs/signoff.csv``. The figures are those of run eco2-7: setup +20.2 ps at SS, hold +9.9 ps at FF, drop 2.86% on VSS, 123.4 mW on the workload, 3.441 points a cycle, 27 nets rerouted and no cell added, removed, resized or moved. ``runs/signoff-8/`` holds excerpts of the reports.

The DRC deck ran on 74 of the die's 368 windows, as sign-off samples a large die. None of the sampled windows held one of the five places where ECO 2 changed the wiring (the used spares and their nets), in this run or in run eco2-7, so sign-off's deck did not see the new wiring. The router's ``check_drc`` on the whole final database, with the technology LEF's rules, found 0 violations there (run eco2-2). The platform's KLayout deck was tried on windows clipped around the changes from both GDS files, but its raw markers on a clip, thousands of minimum-area markers on the via enclosures of 1.3 alone, did not match what sign-off's deck reads on the whole layout, so that attempt is not a check and is not kept.
