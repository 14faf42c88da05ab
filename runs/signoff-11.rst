signoff-11: the whole make signoff from a fresh clone, in two lanes
====================================================================

Commit 21826c9, which brings the two-lane ``make signoff``, was cloned into an empty folder with an empty build folder and an empty ``HOME``, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran there as one command, alone on the machine, from 16:46:34 to 20:18:06 UTC. It made the five patched copies, then ran the scheduler's two lanes side by side: lane A on CPUs 0 to 7, lane B on CPUs 8 to 14, eight threads in each. It rebuilt all six releases from the committed files, checked each final DEF against its release's hash, ran every own check of each release and then its whole sign-off with the record, and ended with exit 0 after 12,692 s (3 h 32 min).

The later commits that carry this record change only the scheduler's printing (the lines of one step together, the table's line ends) and add its own test; no input of any build changed.

Schedule
--------

The scheduler's table, with each step's wall time and peak memory, the largest sum of the resident sets of every process under the step's make, sampled every two seconds. Shared pages count once for each process that maps them, so the figure errs high and the two lanes' peaks do not add. The machine's own measure is the least memory available over the whole run: 2.3 GiB of 47 GiB. Two parts at once therefore came within 2.3 GiB of the machine's memory at their worst moment; a timing probe of about 1.5 GiB (run path-1) ran beside the lanes for five minutes near 17:00, during the own checks of 1.0 and 1.3.

.. code-block:: text

   step             lane  CPUs   start     wall    peak      exit
   copies           -     -      16:46:34  (under 1 s, before the lanes)
   g1150-synth      B     8-14   16:46:34     16 s   0.8 GiB  0
   final (1.0)      A     0-7    16:46:34    110 s   2.6 GiB  0
   signoff-frozen   A     0-7    16:48:25  3,273 s  30.2 GiB  0
   signoff-spares   B     8-14   16:48:25  4,094 s  28.4 GiB  0
   signoff-eco1     A     0-7    17:42:57  3,878 s  30.2 GiB  0
   signoff-eco2     B     8-14   17:56:39  4,470 s  30.0 GiB  0
   signoff-1150     A     0-7    18:47:35  3,284 s  28.8 GiB  0
   signoff-power    B     8-14   19:11:09  4,017 s  28.3 GiB  0
   least memory available over the run: 2.3 GiB

Lane A ended at 19:42:19 (10,545 s) and lane B at 20:18:06 (12,692 s). The parts that build a release's layout anew took 55 minutes (1.0, with 2 minutes of layout before it, and 1.2) and 67 to 68 minutes (1.3 and 1.5, on the seven CPUs of lane B); the ECO parts took 65 minutes (1.1) and 75 minutes (1.4). Each sign-off took 27 to 37 minutes of its part (from 1,634 s for 1.2 to 2,190 s for 1.3).

Each release's part
-------------------

.. list-table::
   :header-rows: 1

   * - release
     - final DEF against its hash
     - own checks
     - sign-off verdict
     - record
   * - 1.0
     - ``frozen-check``: that of release 1.0, PASS
     - 7 of 7 passed
     - SIGNOFF OPEN, 26 passed, router tool item open
     - 32 figures written, equal to ``runs/signoff.csv``
   * - 1.1
     - ``eco1-check``: that of release 1.1, PASS
     - 7 of 7 passed
     - SIGNOFF OPEN, 27 passed, router tool item open
     - 32 figures written, equal
   * - 1.2
     - ``g1150-check``: that of release 1.2, PASS
     - 7 of 7 passed
     - SIGNOFF OPEN, 27 passed, router tool item open
     - 32 figures written, equal
   * - 1.3
     - ``spares-check``: that of release 1.3, PASS
     - 7 of 7 passed
     - SIGNOFF OPEN, 27 passed, router tool item open
     - 32 figures written, equal
   * - 1.4
     - ``eco2-check``: that of release 1.4, PASS
     - 9 of 9 passed
     - SIGNOFF OPEN, 27 passed, router tool item open
     - 32 figures written, equal
   * - 1.5
     - ``power-check``: that of release 1.5, PASS
     - 9 of 9 passed, the comparison with 1.4 10 of 10
     - SIGNOFF OPEN, 27 passed, router tool item open
     - 32 figures written, equal

The own checks of each release are those of its part: the DEF check, the layout targets (with the spare check from 1.3 on), the scan shift through nine chains, the final netlist proved equal to its RTL by the equivalence tool, the four-state run, the 36 start-state runs and the hand-off check of its views. Release 1.4 adds its mask list and the four-state run on its ECO netlist, and release 1.5 adds that run on its final netlist and the comparison of its spill units and banks with 1.4's. The 216 start-state runs all passed.

With ``--record``, each sign-off wrote its 32 figures to the clone's ``runs/signoff.csv``; the file came out byte for byte as committed, so every recorded figure equals that of the earlier runs. The lock check is not applicable in a clone outside the project's workplace (N/A for every configuration); it passed in the development tree (run release-6).

.. code-block:: text

   frozen-check: 6_final.def is that of release 1.0 PASS
   SIGNOFF OPEN vsf (not signed off): 26 passed; open: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   eco1-check: 7_eco.def is that of release 1.1 PASS
   SIGNOFF OPEN vsf_eco1 (not signed off): 27 passed; open: routing; not applicable: lock, antenna, rebuilt, levels, faults, record
   g1150-check: 6_final.def is that of release 1.2 PASS
   SIGNOFF OPEN vsf_1150 (not signed off): 27 passed; open: routing; not applicable: lock, antenna, rebuilt, levels, faults, record
   spares-check: 6_final.def is that of release 1.3 PASS
   SIGNOFF OPEN vsf_1150_spares (not signed off): 27 passed; open: routing; not applicable: lock, antenna, rebuilt, levels, faults, record
   eco2-check: 7_eco.def is that of release 1.4 PASS
   SIGNOFF OPEN vsf_eco2 (not signed off): 27 passed; open: routing; not applicable: lock, antenna, rebuilt, levels, faults, record
   power-check: 6_final.def is that of release 1.5 PASS
   power comparison: 10 passed, 0 failed
   SIGNOFF OPEN vsf_1150_power (not signed off): 27 passed; open: routing; not applicable: lock, antenna, rebuilt, levels, faults, record
   each part: "every own check passed, and sign-off did not fail"

Figures
-------

Every figure that the README and the Releases document give for a release from an earlier run came out the same here, to the digit they give:

.. list-table::
   :header-rows: 1

   * - release
     - setup ``func`` SS, TT, FF
     - hold FF, SS
     - power at TT
     - drop VDD, VSS
     - own checks' clock figures (``clk`` at SS)
   * - 1.0
     - +24.6, +151.1, +194.8 ps
     - +7.7, +27.1 ps
     - 114.78 mW
     - 2.38%, 2.74%
     - 367.2 ps, skew 34.1 ps
   * - 1.1
     - +24.6, +150.9, +195.0 ps
     - +7.9, +27.4 ps
     - 114.78 mW
     - 2.38%, 2.74%
     - 367.2 ps, skew 34.1 ps
   * - 1.2
     - +26.9, +90.2, +125.0 ps
     - +9.9, +26.4 ps
     - 122.89 mW
     - 2.50%, 2.83%
     - 321.9 ps, skew 18.2 ps
   * - 1.3
     - +21.2, +90.9, +125.9 ps
     - +9.9, +30.4 ps
     - 123.42 mW
     - 2.33%, 2.86%
     - 342.5 ps, skew 34.6 ps
   * - 1.4
     - +20.2, +89.3, +125.6 ps
     - +9.9, +30.4 ps
     - 123.42 mW
     - 2.33%, 2.86%
     - 342.5 ps, skew 34.6 ps
   * - 1.5
     - +17.5, +84.1, +117.7 ps
     - +8.4, +27.0 ps
     - 102.36 mW
     - 1.79%, 2.50%
     - 344.2 ps, skew 32.5 ps

Coverage was 926 of 926 lines and 335 of 335 branches for 1.0 to 1.4, and 939 of 939 and 335 of 335 for 1.5; mutants 28 of 30 and 18 of 20 for 1.0 to 1.4, and 28 of 30 and 20 of 20 for 1.5; gate-level runs 24 of 24 and DRC with 258 rules passed for each. The README's figures of 1.1 and 1.5 were each compared with this run and all agree, so the README now names this run for them.

The router tool item
--------------------

In all six sign-offs the router check's rules item stopped as before while reading the derived technology (``[ERROR DRT-0233] V9 does not have any vias.``), and its other five items passed: nothing is inside-out, no net is open or shorted, and no wire or supply lies above M7. It is the only open item of every release.

Excerpts
--------

``runs/signoff-11/`` holds for each configuration the summary of the main checks and the worst setup and hold paths of both modes at SS and FF, written by ``make excerpts`` (``flow/report_excerpts.py``). The README's picture ``doc/layout_1.5.png`` was drawn from the clone's 1.5 DEF (SHA-256 b9eeb5b0…1c65) with the recipe of ``make doc/layout_1.5.png``, which later commits add, and came out byte for byte as committed.
