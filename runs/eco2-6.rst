eco2-6: four-state, start-state and model runs of ECO 2
=======================================================

The patched copy of ECO 2 (``build/eco2/src``, made by ``make eco2-src`` with the RTL, model and bench patches of ECO 2) was run through the copy's own simulation targets, one at a time and pinned to CPUs 8 to 14.

.. code-block:: text

   $ make eco2-model
   model tests/cases/model/collision.txt PASS   2 frames, 11 checks
   model tests/cases/model/folds.txt PASS   1 frames, 10 checks
   model tests/cases/model/limit.txt PASS   1 frames, 5 checks
   model tests/cases/model/merge.txt PASS   1 frames, 6 checks
   model tests/cases/model/split.txt PASS   1 frames, 11 checks
   model tests/cases/model/whole.txt PASS   1 frames, 6 checks
   $ make eco2-sim-x
   four-state run PASS
   $ make eco2-sim-starts
   run workload start 2 +verilator+seed+11 PASS
   run workload start 2 +verilator+seed+12 PASS
   run workload start 1 PASS
   run banks start 2 +verilator+seed+11 PASS
   ...
   run random_3 start 1 PASS

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``eco2-model``
     - six files passed
     - under 1 s
   * - ``eco2-sim-x``
     - passed, 15 frames checked, no assertion failure
     - 2 s
   * - ``eco2-sim-starts``
     - 36 of 36 passed, twelve runs from two random starts and from all ones
     - 1,908 s, most of it the build beside other jobs

The four-state run is ``+test=reset`` alone, as for 1.0 and ECO 1, so the noise cases of ``noise_load`` and the ``ID`` cases of ``revision`` were not run in four states. The start-state runs take every entry of ``tests/cases/bench_runs.txt``, and so every case of ECO 2. The model files are those of 1.0, since ECO 1 added none and ECO 2 adds none. They show that the noise term leaves the model's other rules as they were, while the rule itself is judged by the bench.

``make eco2-sim``, which builds the same bench without the start-state options, was not run, because sign-off's bench check ran the same twelve runs on the same copy (run eco2-3).
