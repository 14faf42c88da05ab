signoff-9: whole sign-off of release 1.5 from a clean clone
===========================================================

Release commit 2960a6f was cloned into an empty folder with an empty build folder and an empty ``HOME``, and ``make final power signoff-power CPUS=0-7 THREADS=8 SIGNOFF_FLAGS=--record`` ran there as one command. It built release 1.0's layout (for the pins), release 1.5's synthesis, layout and views, ran every own check of 1.5 (run power-5) and then ``signoff run signoff/vsf_1150_power.toml --record``. It took 5,113 s and exited 0, beside CI (``runs/ci.rst``) and 1.0's part of ``make signoff`` (run signoff-10). The final DEF is that of the release (SHA-256 b9eeb5b0…1c65), and ``runs/signoff-9/`` keeps the excerpts and the layout pictures.

.. code-block:: text

   OPEN  routing      5 of 6 items passed
           error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
   PASS  slack 39 of 39, clocks 16 of 16, electrical 13 of 13, power 4 of 4, ir 2 of 2, drc 3 of 3,
         lvs 7 of 7, equiv 6 of 6, rtl 7 of 7, gatesim 24 of 24, bench 16 of 16, mutants 2 of 2,
         coverage 3 of 3, frozen 4 of 4, goals 4 of 4, and the rest
   N/A   record       32 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN vsf_1150_power (not signed off): 27 passed; open: routing
   signoff vsf_1150_power: every own check passed, and sign-off did not fail

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run signoff-8)
     - release 1.5
   * - setup at SS, TT, FF in ``func``
     - +20.2, +89.3, +125.6 ps
     - +17.5, +84.1, +117.7 ps
   * - hold at FF, SS
     - +9.9, +30.4 ps
     - +8.4, +27.0 ps
   * - ``m_spl_tready`` to the spill read gate at SS
     - +23.1 ps (run spares-2)
     - +23.6 ps
   * - clock slew at TT
     - 52.2 ps
     - 47.7 ps
   * - port register skew of ``clk`` at SS
     - 22.0 ps
     - 15.8 ps
   * - power on the workload
     - 123.4 mW
     - 102.4 mW
   * - static drop, VDD and VSS
     - 2.33%, 2.86%
     - 1.79%, 2.50%
   * - throughput on the workload
     - 3.441 points a cycle
     - 3.441 points a cycle (goal at least 3.441)
   * - lines, branches, mutants
     - 926/926, 335/335, 28 of 30 and 18 of 20
     - 939/939, 335/335, 28 of 30 and 20 of 20
   * - cells counted by sign-off
     - 84,343
     - 79,498 (80,715 synthesized)

Setup at SS is set by an input path into the configuration's counter increment (``s_pts_tkeep[17]``), and hold at FF by the scan path between two slots of a bank's eviction queue. The router check stopped in its rules item as on every other configuration, and the row of ``vsf_1150_power`` in ``signoff/pending`` stands for it. The whole ``make signoff`` was not run: its parts for 1.1 to 1.4 did not run from this commit.
