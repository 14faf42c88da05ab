eco1-4: the whole sign-off of ECO 1
===================================

After run eco1-3, the router tool item got its row under ``vsf_eco1`` in ``signoff/pending`` (commit 8840e38). The clean clone of run eco1-3 was brought to that commit, which changes no input of the build, and ``signoff run signoff/vsf_eco1.toml --record`` was run there on the same build in 2,139 s. The own checks of the ECO had passed in run eco1-3 on that build.

.. code-block:: text

   PASS  lock, placement, size, structure, grid, bench, coverage, macros, design
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       8 of 8 items passed
   PASS  parasitics, electrical, corners
   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  routing      5 of 6 items passed, 494 s
           error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias. [open: tool: ...]
   PASS  lvs, power, gatesim, drc, rtl, ir
   PASS  exceptions, constrained, clocks, sdc, goals
   N/A   record       32 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN vsf_eco1 (not signed off): 28 passed; open: routing; not applicable: antenna, rebuilt, levels, faults, record

Every figure equals that of run eco1-3 but the simulation time. ``runs/eco1-4`` holds the excerpts written by ``make excerpts``, and ``runs/signoff.csv`` now has the record of ``vsf_eco1`` beside that of ``vsf``.

The frozen check kept every item: ports, pins, pin order, outline, clock tree, placement, and the M7 and V6 layers, with ``cells_added`` 20, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 61 against the goals of 100, 0 and 1,000.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (run signoff-5)
     - ECO 1 (runs eco1-3, eco1-4)
   * - setup WNS, ``func`` at SS
     - +24.6 ps
     - +24.6 ps
   * - setup WNS, ``func`` at FF
     - +194.8 ps
     - +195.0 ps
   * - hold WNS at SS
     - +27.1 ps
     - +27.4 ps
   * - hold WNS at FF
     - +7.7 ps
     - +7.9 ps
   * - paths through the patch (flow report)
     -
     - setup +121.0 ps at SS, +498.7 ps at FF; hold +116.8 ps at SS, +54.2 ps at FF
   * - IR drop, VDD and VSS
     - 2.38% and 2.74%
     - 2.38% and 2.74%
   * - DRC markers outside the stock rules
     - 0
     - 0
   * - router markers
     - 0
     - 0
   * - cells placed (sign-off)
     - 98,200
     - 98,220
   * - power at TT
     - 114.78 mW
     - 114.78 mW
   * - clock insertion and skew at SS, own check
     - 367.2 ps, 34.1 ps
     - 367.2 ps, 34.1 ps
   * - SLVT share, own check
     - 2.4%
     - 2.4%
   * - straps on M6 and M7, own check
     - 28.6%, 28.1%
     - 28.6%, 28.1%

The patch's paths are far from critical, so the worst paths and the drop of 1.0 stand. Hold at FF and SS moved by a fraction of a picosecond on paths near the rerouted nets.
