1150-6: the whole sign-off of speed grade 1150
==============================================

The whole sign-off of the grade's layout of run 1150-5, on the development build of commit c9db937, whose stages the build did not redo at that commit: ``signoff run signoff/vsf_1150.toml --record``, 2,101 s on ten cores. The grade's own checks ran beside it on the same build.

.. code-block:: text

   PASS  lock, placement, size, grid, structure, macros, design
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    7 of 7 items passed
   PASS  frozen       4 of 4 items passed
   PASS  parasitics, electrical, corners
   PASS  slack        39 of 39 items passed
   ERROR routing      5 of 6 items passed, 544 s
           error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
   PASS  lvs, power, gatesim, ir, rtl, drc
   PASS  mutants      2 of 2 items passed
   PASS  exceptions, constrained, clocks, sdc, goals
   N/A   record       32 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vsf_1150 (not signed off): 28 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults, record

The router check's rules item stops on the derived technology, as it does for 1.0 and ECO 1 (runs routing-1, signoff-5, eco1-4). It was tried again with signoff 1.6d on the grade's layout and stopped the same way, so the item now has its tool row under ``vsf_1150`` in ``signoff/pending``. The router's own count of 0 markers on the grade's final database and sign-off's DRC deck (0 markers outside the stock rules) stand in for it. Every other check passed, so with that row the verdict of the same build is SIGNOFF OPEN with the router tool item alone. ``runs/1150-6`` holds the excerpts written by ``make excerpts``, and ``runs/signoff.csv`` now has the record of ``vsf_1150``.

The frozen check kept ports, pins, pin order and outline against the 1.0 DEF, on a layout with every cell placed anew (85,705 cells moved, 111,206 nets routed anew). Sign-off's rtl check proves the grade's netlist equal to its RTL on 17,809 of 18,231 registers and leaves 422 compare points, the high parts of the lanes' products, to 64 random runs of 20,000 cycles with no difference. The equivalence tool proves the final netlist equal to the RTL in full (below). The four mutant survivors are those of 1.0 and ECO 1.

Own checks on the same build (``make g1150-targets``, ``g1150-scan-shift``, ``g1150-sim-x``, ``g1150-sim-starts``, ``g1150-handoff-check``, ``g1150-equiv-final``), every one passed:

* Clock insertion delay and skew on the extracted parasitics: ``clk`` 321.9 ps and 18.2 ps at SS, 198.1 ps and 18.7 ps at FF, against 380 ps and 60 ps; ``pclk`` 105.6 ps and 6.2 ps at SS. The macros' clock pins lie 245.7 to 321.9 ps after the edge at SS.
* SLVT 5.1% of logic cells (5,088 of 99,089), M6 straps on 29.8% of tracks and M7 on 28.1%, no shape on M8, M9, V7 or V8, the floorplan and pin sides as planned, nine scan chains traced on the final DEF.
* Scan shift through all nine chains of the final netlist at ``scan_en`` 1: 256 bits compared on each chain, no mismatch.
* The four-state run and 36 of 36 start-state runs pass at 0.868 ns.
* Hand-off views: the first run of the check failed on its read-back of the Liberty views, by 82 to 85 ps on the setup arcs of every corner, because the check's top still clocked ``clk`` at 0.952 ns. The grade's copy of that top now takes 0.868 ns (``grade1150/handoff.patch``), and the check then passed on the views of the same database: every corner's Liberty view read back within 1.9 ps of the block's own timing on every arc (``s_pts_tvalid`` +1.20 ps, ``m_vox_tvalid`` -1.45 ps, ``m_spl_tvalid`` -1.90 ps at SS), the written constraints of both modes give the project's slack within 0.001 ps, and the LEF, SPEF, GDS and netlist checks pass.
* The equivalence tool proves the final netlist equal to the grade's RTL (``make g1150-equiv-final``, proved equal, exit 0).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (runs eco1-3, eco1-4)
     - grade 1150 (run 1150-6)
   * - period of ``clk``
     - 0.952 ns
     - 0.868 ns
   * - setup at SS, TT, FF (``func``)
     - +24.6, +150.9, +195.0 ps
     - +26.9, +90.2, +125.0 ps
   * - setup in ``shift`` at SS
     - met
     - +609.1 ps
   * - hold at SS, FF
     - +27.4, +7.9 ps
     - +26.4, +9.9 ps
   * - worst setup path at SS
     - the lane's range check
     - ``m_spl_tready`` into the spill output gate
   * - output ``m_spl_tvalid`` at SS (sign-off)
     - met
     - +59.5 ps
   * - port register skew of ``clk`` at SS
     - 18.2 ps
     - 8.5 ps (at most 43.4)
   * - insertion delay and skew of ``clk`` at SS
     - 367.2 ps, 34.1 ps
     - 321.9 ps, 18.2 ps
   * - drop VDD, VSS
     - 2.38%, 2.74%
     - 2.50%, 2.83%
   * - power at TT on the workload
     - 114.8 mW
     - 122.9 mW
   * - SLVT share
     - 2.4%
     - 5.1%
   * - synthesized cells (sign-off size)
     - 84,924
     - 85,222
   * - cells placed (sign-off)
     - 98,220
     - 99,089
   * - DRC markers outside the stock rules
     - 0
     - 0
   * - router markers
     - 0
     - 0
   * - throughput on the workload
     - 3.441 points a cycle
     - 3.441 points a cycle
