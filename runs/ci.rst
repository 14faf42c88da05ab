CI times
========

CI runs ``.ci/run``, which runs ``make test`` in a fresh clone with an empty ``HOME``. The table gives the wall time of each timed run, all of which passed, with the final DEFs whose hashes it checked and what else the machine ran. For the later runs it also gives when the proofs of the final netlists ended, counted from the start.

.. list-table::
   :header-rows: 1

   * - commit
     - time, s
     - conditions
     - proofs ended, s
   * - 9235c83, release 1.3
     - 1,421
     - otherwise idle machine, four final DEFs checked
     -
   * - 777e401, release 1.4
     - 1,504
     - beside the clean-clone run signoff-8, which held CPUs 8 to 14 for its own build, five final DEFs checked
     - release 1.0 at 517, ECO 2 at 1,302, ECO 1 (the last) at 1,503
   * - 95261c6, which adds the four-state run on the ECO netlist to ECO 2's branch
     - 1,298
     - beside the same clean-clone run, then in its own checks and sign-off
     - ECO 2 at 1,126, ECO 1 (the last) at 1,297
   * - e56c0b0, which runs that check through the simulation rules
     - 1,111
     - otherwise idle machine, five final DEFs checked
     - release 1.0 at 341, ECO 2 at 980, ECO 1 (the last) at 1,111
   * - 2960a6f, release 1.5
     - failed in its first minute
     - ECO 2's and 1.5's function checks both made ECO 2's copy at once, and one make found the other's key file gone (``mv: cannot stat 'build/flow/keys/eco2_src.new'``)
     -
   * - 95ad0b4, release 1.5 with both patched copies made before the first phase
     - 1,694
     - beside the clean-clone run signoff-9 on CPUs 0 to 7 and sign-off's power runs of run power-3 on CPUs 8 to 14; six final DEFs checked, and the comparison of run power-5 passed 10 of 10 with each bad copy rejected
     -
   * - 220c47e, the two-lane ``make signoff`` with the scheduler's own test
     - 1,293
     - otherwise idle machine, after run signoff-11; six final DEFs checked and ``make schedule-bad`` passed
     -
   * - 2870629, the macros' check derate read by sign-off and the views
     - 1,610
     - otherwise idle machine, after run signoff-12; six final DEFs checked (each that of its release), ``make schedule-bad`` and 1.5's comparison (10 of 10) passed, and every early check read the derate
     -
   * - 3bbeb27, which adds the proofs of three surviving mutants (``ci-mutant-proofs`` on CPUs 8 to 10) and the figures that run signoff-13 recorded
     - 1,980
     - otherwise idle machine, after run signoff-13; six final DEFs checked (each that of its release), ``make schedule-bad`` and 1.5's comparison (10 of 10) passed; the proofs held, their bad cases failed and their covers were reached, the window proof in 1,050 s beside ECO 2's function checks
     -
