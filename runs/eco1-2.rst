eco1-2: the bench of ECO 1 on the frozen and on the patched RTL
===============================================================

The bench patch of ECO 1 (``eco/bench.patch``, commit ca7fc4f) adds the zero-flag cases to the ``banks`` and ``reset`` runs and zero-flag points to ``random``, and makes ``workload`` fail on any zero flag byte. It was run first against the frozen RTL, to see it fail, and then judged on the patched copy with sign-off's function checks.

Frozen RTL
----------

A copy of the patched sources with ``rtl/`` put back to release 1.0 was built in Verilator and each run started by ``make sim-NAME`` there. Every run that carries zero-flag points failed, and the workload, which has none, passed with the figures of 1.0:

.. code-block:: text

   run workload      PASS     294 ms  FIGURE points_per_cycle 3.441 FIGURE spill_fraction 0.980 ...
   run banks         FAIL     544 ms
   22492000 ERROR frame 24: 15 voxels on m_vox and 9 on m_spl do not match the model (12 voxels expected, 1 alternatives)
   22495000 ERROR lanes: code 005c9510d4a mean 255 flags 00 count 1 was sent, 0 kept points expected no voxel
   22556000 ERROR lanes: COUNT_CLIPPED grew by 0, expected 12
   run reset         FAIL    1107 ms
   22928000 ERROR no return after a core reset: code 009527eafa2 mean 0 flags 00 count 1 was sent, 0 kept points expected no voxel
   run random_1      FAIL     602 ms
   1940000 ERROR frame 0: 52 voxels on m_vox and 767 on m_spl do not match the model (782 voxels expected, 1 alternatives)

``banks`` and ``reset`` stopped at the bench's limit of 40 errors, and the three ``random`` seeds ended with 21, 17 and 20 errors.

Patched copy
------------

``signoff run signoff/vsf_eco1.toml --only lock,design,bench,mutants,coverage -j 4`` on commit ca7fc4f:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  bench        16 of 16 items passed, 207 s
   PASS  coverage     3 of 3 items passed, 207 s
   PASS  mutants      2 of 2 items passed, 791 s

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (run signoff-4)
     - ECO 1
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

The survivors are those of 1.0, in RTL that the ECO does not touch, and none of them is in the lane. They stay listed in the Verification document with the reasons given there. Five faults in scratch copies of the patched lane (zero flags clipped only in lane 0, a zero-flag point dropped but not counted, counted but still merged, the flags taken one stage early, flag bit 7 ignored) each made the zero-flag cases and all three ``random`` seeds fail. Those fault runs used the bench as it stood before its cases moved into ``banks`` and ``reset``, when they were runs of their own with the same bodies.
