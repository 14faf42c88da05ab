eco2-7: sign-off of ECO 2 on the development build, in two parts
=================================================================

Sign-off judged the layout of run eco2-2 on the development build of commit 51a14cb, in two runs with ``--only``, so that the layout's checks could start before the bench of ECO 2 was in: ``eco2-layout-2`` took the layout, timing and drop checks, and ``eco2-function-1`` the bench, the gate-level runs, the power, the frozen check and the goals. The coverage and mutant checks ran in run eco2-3 on the same copy. Neither run is a sign-off, and neither wrote the record.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   ERROR routing      5 of 6 items passed
           error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        39 of 39 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       13 of 13 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed

The router check's rules item stopped at ``DRT-0233`` as it does on the other four configurations, and the row of ``vsf_eco2`` was added to ``signoff/pending`` after this run. The goals check of each part reported the figures that the other part measures as missing; every ECO goal it could judge passed: 0 cells added, removed, resized and moved, 27 nets rerouted (at most 200), and 3.441 points a cycle.

Figures against release 1.3 (run spares-3):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
   * - setup at SS, TT, FF in ``func``
     - +21.2, +90.9, +125.9 ps
     - +20.2, +89.3, +125.6 ps
   * - worst setup path at SS
     - lane 2's range check
     - lane 2's range check (``high_part[1][0]`` to ``in_range[1]``)
   * - setup in ``shift`` at SS
     - +638.1 ps
     - +638.1 ps
   * - hold at FF, SS, TT
     - +9.9, +30.4, +16.3 ps
     - +9.9, +30.4, +16.3 ps
   * - ``m_spl_tvalid`` output setup at SS
     - +62.9 ps
     - +62.0 ps
   * - port register skew on ``clk`` at SS
     - 22.0 ps
     - 22.0 ps
   * - slowest clock edge at TT
     - 52.2 ps (``spare_93_sdfh0``)
     - 52.2 ps (``spare_93_sdfh0``)
   * - static drop, VDD and VSS
     - 2.33%, 2.86%
     - 2.33% (16.3 mV), 2.86% (20.0 mV)
   * - power on the workload at TT
     - 123.415 mW
     - 123.419 mW, switching 14.005 mW against 14.001
   * - wire length
     - 688,801 um
     - 689,196 um
   * - DRC markers outside the stock rules
     - 0
     - 0
   * - router markers
     - 0 (the flow's detailed route)
     - 0 (``check_drc`` on the whole final database, run eco2-2)
   * - ``clk`` insertion and skew at SS (own check)
     - 342.5 ps, 34.6 ps
     - 342.5 ps, 34.6 ps (run eco2-2)
   * - lane 0 to 3 ``out_valid`` setup at SS (flow's timer)
     - +111.0, +149.5, +149.6, +128.8 ps
     - +107.6, +149.5, +149.6, +128.5 ps (run eco2-2)
   * - ``prdata_q[8]`` setup and hold (flow's timer)
     - +702.8 ps at SS, +61.6 ps at FF
     - +669.7 ps at SS, +76.1 ps at FF (run eco2-2)
   * - spares used
     - none of 1,632
     - 6: five ``AO21x1`` and a ``NOR2x1``
   * - cells added, removed, resized, moved; nets rerouted
     - not an ECO
     - 0, 0, 0, 0; 27
   * - masks changed against 1.3
     - not a metal-only release
     - M2, V1, V2, M3, V3, M4 (run eco2-2)
   * - logic cells counted by sign-off, cells of files.synth
     - 84,142 of 85,222
     - 84,343 of 84,956, the resynthesized patched RTL
   * - rtl check, registers left to random runs
     - 423
     - 423 of 18,325, with 0 differences in 64 runs
   * - equiv against files.synth
     - 18,353 of 18,353 next states
     - 18,353 of 18,353 next states

Setup at SS lost 1.0 ps on lane 2's range check, beside the lane's new branches on M3, which the patch does not touch; the path itself has the cells and wires of 1.3. Everything else moves by less than a picosecond or not at all, as the patch adds six gates on early inputs and 27 nets.
