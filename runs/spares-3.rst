spares-3: the whole sign-off of the base with spares
====================================================

The whole sign-off of release 1.3's base on the development build of run spares-2, whose stages are those of commit 16da3e7: ``signoff run signoff/vsf_1150_spares.toml --record``, 2,175 s, with a peak of 15.9 GB. The base's own checks ran beside it on the same build, on CPUs 8 to 14.

.. code-block:: text

   PASS  lock, placement, size, grid, structure, design, bench, coverage, macros, crossings
   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  parasitics, electrical, mutants
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   ERROR routing      5 of 6 items passed, 525 s
           error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
   PASS  lvs, power, gatesim, drc, ir, rtl, exceptions, constrained, clocks, sdc, goals
   N/A   record       32 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vsf_1150_spares (not signed off): 28 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults, record

The router check's rules item stopped on the derived technology as it does for 1.0, ECO 1 and the grade. Only after this run did ``signoff/pending`` get the row ``vsf_1150_spares:routing:rules``, so with that row the verdict of the same build is SIGNOFF OPEN with the router tool item alone. The router's own count of 0 markers on the base's final database and sign-off's DRC deck (0 markers outside the stock rules) stand in for it. ``runs/spares-3`` holds the excerpts written by ``make excerpts``, and ``runs/signoff.csv`` now has the record of ``vsf_1150_spares``.

What the checks make of the spares, from their reports:

* structure: 0 unlisted constant outputs, undriven nets or fighting drivers; the spare gates' open outputs and tied inputs raise no finding.
* grid: 0 supply pins on no net of their kind, so every spare gate and tie cell kept its supplies through the dont_touch mark.
* lvs: 0 shorts, 0 opens of 103,046 nets, 0 ports without their label.
* equiv: the next states of 18,353 of 18,353 registers, and the clocks and resets of the synthesized netlist's 18,223, proved equal to the synthesized netlist; 471 outputs and 2,628 macro inputs proved.
* rtl: 471 outputs, 2,628 macro inputs, and the next states of 17,902 of 18,325 registers proved equal to the RTL; 423 of 57,814 compare points, the high parts of the lanes' products as in the grade, rest on 64 random runs of 20,000 cycles with no difference.
* power and ir: the spares' tied inputs leave them static on the workload; 123.4 mW at TT against 122.9 mW for the grade, 2.52 mW of it leakage.
* frozen: ports, pins, pin order and outline of release 1.0 unchanged, with every cell placed anew (84,740 cells moved, 111,549 nets routed anew).
* clocks: the clock slew limit is met at 52.2 ps of 60 at TT; the slowest clock pin is ``spare_93_sdfh0/CLK``, a spare flip-flop on its partner's leaf.

Own checks on the same build (``make spares-scan-shift``, ``spares-equiv-final``, ``spares-sim-x``, ``spares-sim-starts``, ``spares-handoff-check``, and ``spares-targets`` in run spares-2), every one passed:

* Scan shift through all nine chains of the final netlist at ``scan_en`` 1: 256 bits compared on each chain, no mismatch.
* The equivalence tool proves the final netlist equal to the RTL (``make spares-equiv-final``, proved equal, exit 0): 18,382 registers in the netlist against 18,280 in the reference, the 102 spare flip-flops proved with registers free.
* The four-state run and 36 of 36 start-state runs pass at 0.868 ns.
* Hand-off views: every view checked, the list of spares included (1,632 of 1,632 spares listed with kind, place, cluster, tie net and chain); each corner's Liberty view reads back within 2.34 ps of the block (``m_vox_tvalid`` -2.34 ps at SS).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (run 1150-6)
     - 1.3 (runs spares-2, spares-3)
   * - setup at SS, TT, FF (``func``)
     - +26.9, +90.2, +125.0 ps
     - +21.2, +90.9, +125.9 ps
   * - worst setup path at SS
     - ``m_spl_tready`` into the spill output gate
     - the lanes' range check; then ``m_spl_tready`` into the spill read gates at +23.1 ps
   * - ``m_spl_tready`` into the spill output gate's enable (flow's port paths)
     - +19.7 ps
     - +40.4 ps
   * - setup in ``shift`` at SS
     - +609.1 ps
     - +638.1 ps
   * - hold at SS, FF
     - +26.4, +9.9 ps
     - +30.4, +9.9 ps
   * - output ``m_spl_tvalid`` at SS
     - +59.5 ps
     - +62.9 ps
   * - port register skew of ``clk`` at SS
     - 8.5 ps
     - 22.0 ps (at most 43.4)
   * - insertion delay and skew of ``clk`` at SS, spare flip-flops counted
     - 321.9 ps, 18.2 ps
     - 342.5 ps, 34.6 ps
   * - insertion delay and skew of ``clk`` at FF
     - 198.1 ps, 18.7 ps
     - 215.9 ps, 27.5 ps
   * - clock slew at TT
     - met
     - 52.2 ps (at most 60)
   * - drop VDD, VSS
     - 2.50%, 2.83%
     - 2.33%, 2.86%
   * - power at TT on the workload
     - 122.9 mW
     - 123.4 mW
   * - SLVT share, northeast
     - 5.1%, 2.1%
     - 6.5%, 2.1%
   * - synthesized cells (sign-off size)
     - 85,222
     - 85,222; the same netlist
   * - spare cells
     - none
     - 1,632 in 102 clusters, 175.5 um² (0.54% of the core)
   * - standard cells in the layout, spares included (flow's report)
     - 97,605
     - 98,896
   * - utilization at the floorplan
     - 58.33%
     - 58.33%, the spares beside it
   * - router markers
     - 0
     - 0

.. image:: spares-3/layout.png
   :width: 480

The base's routed layout, drawn by ``flow/picture.tcl`` from the final DEF with the power grid and M5 to M7 hidden.
