eco2-4: the bench of ECO 2 on release 1.3
=========================================

The bench of ECO 2 must fail on the RTL and on the final netlist of release 1.3, which keep noise points and read ``REVISION`` 0. A scratch copy of the base's sources with the bench and model patches of ECO 2 and without ``eco/eco2/rtl.patch`` was built in Verilator with the flags of ``make sim`` (the C++ at -O1), and each run of ``tests/cases/bench_runs.txt`` was started there at 0.868 ns. The gate-level runs used a scratch sign-off configuration with the limits of the grade, the final netlist and DEF of 1.3 (``build/spares/flow/6_final.v`` and ``.def``) and a design file that points at the scratch bench.

RTL of 1.3
----------

Every run failed. Each failed at least on the ``ID`` read after its first reset, and the runs that carry noise points failed on their voxels and counters as well:

.. code-block:: text

   61000 ERROR ID reads 5646000e
   run banks,no_return,noise
   21283000 ERROR single flags: code 0a63d9fc1e3 mean 166 flags ff count 1 was sent, 0 kept points expected no voxel
   run window,no_return_window,noise_window
   77743000 ERROR noise, no return behind held entries: code 03192a09ff7 mean 255 flags ff count 4 was sent, 0 kept points expected no voxel
   run reset,no_return_load,noise_load
   22068000 ERROR kept after a core reset: code 0d0ef538c3d mean 9 flags ff count 1 was sent, 0 kept points expected no voxel
   run config,revision
   14711000 ERROR ID read first after an APB reset gave 5646000e, expected 5646010e

.. list-table::
   :header-rows: 1

   * - run
     - errors
     - besides the first ``ID`` read
   * - ``workload``
     - 1
     - none
   * - ``banks,no_return,noise``
     - 1,132
     - the 0xFF points of the single-flag case of ECO 1 sent as voxels, then every noise case
   * - ``window,no_return_window,noise_window``
     - 70
     - the noise frames behind held entries; the cases of ECO 1 passed
   * - ``backpressure``
     - 1
     - none
   * - ``config,revision``
     - 30
     - the ``ID`` read of ``config`` and the 28 reads of ``revision``
   * - ``reset,no_return_load,noise_load``
     - 1,850
     - the noise points after a core reset and under load
   * - ``sweep_core``, ``sweep_apb``, ``sweep_both``
     - 1 each
     - none
   * - ``random``, seeds 1, 2 and 3
     - 25, 17, 24
     - frames that do not match the model, and ``COUNT_CLIPPED``

The bench prints the first 40 errors of a run and counts the rest. The runs without noise points fail on ``REVISION`` alone, which is the intended result for them.

Netlist of 1.3
--------------

``signoff run build/eco2/tb-base/gates_base.toml --only gatesim --out build/signoff/eco2-gates-base``, with ``files.synth`` and ``files.def`` set to 1.3's final netlist and DEF, so sign-off ran the same netlist twice:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 1370 s
   fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: 61000 ERROR ID reads 5646000e
   fail synth/test=banks,no_return,noise: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: 61000 ERROR ID reads 5646000e
   ...

Every run failed from all four start states on both copies of the netlist. The error counts match the RTL's: 1,132 in ``banks``, 70 in ``window``, 30 in ``config``, 1,850 or 1,852 in ``reset`` (two of the four starts each), 24 or 25, 17 or 18, and 24 in the ``random`` seeds, and 1 in each other run. The configuration was a scratch file under ``build/`` and is not kept.
