eco2-3: the bench of ECO 2 on the patched copy
==============================================

The bench and model patches of ECO 2 (``eco/eco2/bench.patch``, ``eco/eco2/model.patch``) add the noise cases to ``banks``, ``window`` and ``reset``, the ``ID`` cases to ``config``, noise points to ``random``, and expect ``REVISION`` 1 in the ``ID`` read that starts every run. ``make eco2-src`` applied them after the patches of ECO 1, the grade and the base of 1.3, and before ``eco/eco2/rtl.patch``. Sign-off's function checks were then run on that copy with the configuration of release 1.4, pinned to CPUs 8 to 14.

Bench
-----

``signoff run signoff/vsf_eco2.toml --only lock,design,bench --out build/signoff/eco2-bench-1``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 30 s
   PASS  bench        16 of 16 items passed, 125 s
   figures: bench_points_per_cycle=3.441 bench_spill_fraction=0.98 bench_points_per_voxel=2.12 bench_cycles=10531 ...

All twelve runs printed ``BENCH PASS`` at 0.868 ns, in 8.3 s of simulation together. The ``config`` run judged 26 ``ID`` reads against 0x5646010E. Each ``random`` seed had points of both kinds: 557 with no return and 549 noise of 18,113 points (seed 1), 490 and 558 of 16,510 (seed 2), and 836 and 792 of 26,791 (seed 3).

Coverage and mutants
--------------------

``signoff run signoff/vsf_eco2.toml --only mutants,coverage --out build/signoff/eco2-bench-2``:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 107 s
   PASS  mutants      2 of 2 items passed, 397 s
   note: survivor 0 (all): vsf_window.sv:80: u_window.key_valid[1] stuck at 0 ...
   note: survivor 28 (all): vsf_window.sv:193: bit 59 of '{64{pick}} & entry[m]' stuck at 0 ...
   note: survivor 108 (control): vsf_spill.sv:60: 'popped == 3'd1' stuck at 1 ...
   note: survivor 110 (control): vsf_evict_collect.sv:109: u_evict_collect.tick[1] stuck at 0 ...

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1 (run eco1-2)
     - ECO 2
   * - workload, points a cycle
     - 3.441
     - 3.441
   * - workload, spill share
     - 0.980
     - 0.980
   * - lines covered
     - 926 of 926
     - 926 of 926
   * - branches covered
     - 335 of 335
     - 335 of 335
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - survivors
     - 0, 28, 108, 110
     - 0, 28, 108, 110

The survivors are the four of 1.0, with the reasons given in the Verification document. No mutant of this draw falls on the noise term of the lane or on ``REVISION``, so those were tried as faults in scratch copies instead (run eco2-5). The workload's cycle count is 10,531 at 0.868 ns, where run eco1-2 gave 10,490 at 0.952 ns.
