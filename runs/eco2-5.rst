eco2-5: faults against the checks of ECO 2
==========================================

Each fault below was put into a scratch copy of the patched sources (RTL of ECO 2, bench and model of ECO 2), which was built in Verilator with the flags of ``make sim`` (the C++ at -O1) and run through all twelve entries of ``tests/cases/bench_runs.txt`` at 0.868 ns. None of these copies is kept.

.. list-table::
   :header-rows: 1

   * - fault in a scratch copy
     - runs that failed (errors)
     - first errors
   * - noise clipped in lane 0 only (a parameter of the lane, set for instance 0)
     - ``banks`` (877), ``window`` (69), ``reset`` (1,424), ``random`` 1 to 3 (23, 17, 21)
     - ``single flags: code 0a63d9fc1e3 mean 166 flags ff count 1 was sent, 0 kept points expected no voxel``
   * - bit 7 alone clips, bit 6 ignored
     - every run but the three sweeps: ``workload`` (3), ``banks`` (955), ``window`` (114), ``backpressure`` (3,263), ``config`` (11), ``reset`` (1,055), ``random`` 1 to 3 (24, 15, 23)
     - the frames of the workload and of ``banks`` do not match the model, because the generators' single flag bits include 0x80
   * - a noise point counted in ``COUNT_CLIPPED`` but still passed to the merge
     - ``banks`` (1,115), ``window`` (64), ``reset`` (1,840), ``random`` 1 to 3 (25, 16, 23)
     - ``noise, lanes: code 014f6977240 mean 235 flags d7 count 1 was sent, 0 kept points expected no voxel``
   * - ``REVISION`` 0
     - all twelve (1 each, 30 in ``config``)
     - ``ID reads 5646000e`` after the first reset, and every read of ``revision``
   * - the revision bit taken from a flip-flop that follows the idle bus: 1 after an idle cycle at address 0, 0 after one elsewhere
     - all twelve (1 each, 21 in ``config``)
     - ``ID reads 5646000e`` after the first reset, whose idle cycles at address 0 all fall while the APB registers are still in reset, then the reads after each reset, during a core reset, after a ``COUNT_POINTS`` read and while a frame runs
   * - the same flip-flop set by an idle cycle at address 0 and cleared only by the APB reset
     - all twelve (1 each, 8 in ``config``)
     - ``ID reads 5646000e``, then the reads after each reset with the bus idle elsewhere and the read set up in an APB reset
   * - ``prdata_q[8]`` set whenever the address decodes to ``ID``, with ``REVISION`` 0 in the read data (the unqualified term in the D input)
     - none
     - every run passed

The last fault is not seen. The read data register is loaded in the setup phase of every access, so the bit that an idle bus at address 0 sets is replaced before ``apb_pready`` rises, and the bench samples ``apb_prdata`` only with ``apb_pready``, which is all that the Interface specification defines. The fault is left to the equivalence proof of the netlist against the RTL, which was not run here.

A fault is counted as seen only where a run printed ``BENCH FAIL``. The runs that failed for lane 0 and for the merge did so on the cases of ECO 2 and on the 0xFF points of the single-flag case of ECO 1. The bench prints the first 40 errors of a run and counts the rest, so later cases in the same run are counted but not shown.
