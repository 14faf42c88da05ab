Releases
========

Dufftown-VSF has six releases. Release 1.0 is the frozen design at 1.05 GHz. Release 1.1 changes its function by an ECO on the routed database of 1.0, and release 1.2, speed grade 1150, lays that function out anew for a core clock of 0.868 ns. Release 1.3 places the grade anew with spare cells, release 1.4 changes the function again in metal alone on 1.3, and release 1.5 lays 1.4's function out anew with less power as the next base. The frozen RTL, bench and flow stay as release 1.0 left them, and the lock holds ``rtl/`` and ``tb/``. Each later release is built from patches in its own copy under ``build/``, so that no release changes the files or the database of another.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - sign-off configuration
     - final database
     - DEF check and SHA-256
   * - 1.0
     - ae3df9e
     - ``signoff/vsf.toml``
     - ``build/flow/6_final``
     - ``make frozen-check``, 2a6d95f8…5945
   * - 1.1
     - 9147f73
     - ``signoff/vsf_eco1.toml``
     - ``build/eco1/flow/7_eco``
     - ``make eco1-check``, 57fc9f7e…32d3
   * - 1.2
     - 2fda5f9
     - ``signoff/vsf_1150.toml``
     - ``build/g1150/flow/6_final``
     - ``make g1150-check``, 1823b12b…f20d
   * - 1.3
     - 9235c83
     - ``signoff/vsf_1150_spares.toml``
     - ``build/spares/flow/6_final``
     - ``make spares-check``, 61f3539f…2389
   * - 1.4
     - 777e401
     - ``signoff/vsf_eco2.toml``
     - ``build/eco2/flow/7_eco``
     - ``make eco2-check``, eecbb5f3…6756
   * - 1.5
     - 2960a6f
     - ``signoff/vsf_1150_power.toml``
     - ``build/power/flow/6_final``
     - ``make power-check``, b9eeb5b0…1c65

No release is signed off. Each whole sign-off ends in SIGNOFF OPEN with the router check's rules item as the only open item, a tool item (README, Open items and known weaknesses). A release run, ``signoff run CONFIGURATION --release``, allows no open item and therefore ends in SIGNOFF FAIL on that item alone. Each release leaves the earlier ones unchanged, and after release 1.4 ``make frozen-check``, ``make eco1-check``, ``make g1150-check`` and ``make spares-check`` still find the final DEFs of 1.0 to 1.3 byte for byte.

Release 1.0
-----------

Release 1.0 is commit ae3df9e, the frozen design, with the RTL of the freeze (89a1260) and the bench of run mutants-1. ``make`` builds its layout in ``build/flow``, and ``make handoff`` writes its views from ``build/flow/6_final`` to ``build/handoff``. Its figures come from the whole sign-off of a clean clone of the release commit (run signoff-4):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run signoff-4)
   * - setup slack, worst mode and corner
     - +24.6 ps (``func``, SS)
   * - hold slack, worst mode and corner
     - +7.7 ps (FF)
   * - clock insertion delay and skew at SS
     - ``clk`` 367.2 ps and 34.1 ps, ``pclk`` 118.0 ps and 6.6 ps
   * - clock insertion delay and skew at FF
     - ``clk`` 223.1 ps and 23.9 ps, ``pclk`` 74.2 ps and 9.6 ps
   * - SLVT share
     - 2.4% (2,337 of 98,200 logic cells)
   * - die area and utilization
     - 34,415 um² (227.610 x 151.200 um), 58.15%
   * - power straps on M6 and M7
     - 28.6%, 28.1%
   * - static IR drop
     - 2.38% on VDD (16.7 mV), 2.74% on VSS (19.2 mV)
   * - power on the workload at TT
     - 114.8 mW, 74.3 mW of it the macros
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
   * - coverage, lines and branches
     - 926 of 926, 335 of 335

The verdict of run signoff-4 is SIGNOFF OPEN with 27 checks passed and the router tool item open. The release run (run release-1) ends in SIGNOFF FAIL on that item alone, with 28 checks passed and the record matched. After ECO 1 was added, ``make`` still rebuilt the 1.0 database byte for byte, and the frozen design's whole sign-off kept its verdict with 28 checks passed (run signoff-5).

Release 1.1: ECO 1
------------------

Release 1.1 is commit 9147f73, ECO 1 on the routed database of release 1.0. It clips a point whose eight return flags are all zero (Interface specification, Voxelization) with 20 cells added to the 1.0 layout, and changes nothing at the ports. Its RTL, model and bench changes are patches in ``eco/``.

``make eco1`` copies the sources to ``build/eco1/src``, applies ``eco/*.patch`` and synthesizes the copy with the frozen settings. The synthesized copy is compared register by register with the 1.0 netlist, and the smallest patch for the changed registers is written (``flow/eco_cones.py``) and proved equal to the resynthesized netlist. Only the changed nets are then placed and routed on the 1.0 database (``flow/eco1_patch.tcl``, ``flow/eco1_final.tcl``). ``make eco1-handoff`` writes the 1.1 views from ``build/eco1/flow/7_eco``.

Its sign-off configuration, ``signoff/vsf_eco1.toml``, takes the limits of 1.0 and adds a ``[frozen]`` table and the ECO's goals. The figures of 1.1 are given in the README (Results), from runs eco1-3 and eco1-4, with the flow report of run eco1-1 on the same database. Every target is met and judged except the router check's rules item. Run eco1-3 built the ECO with ``make signoff-eco1`` from a clean clone and passed 28 checks and every own check, but ended in SIGNOFF FAIL because the configuration had no tool row yet. With the row added, the whole sign-off of the same build ended in SIGNOFF OPEN with 28 checks passed (run eco1-4). The release run ends in SIGNOFF FAIL on the router tool item alone, with 29 checks passed and the record matched in 34 of 34 figures (run release-2).

Since the release, the ECO's sign-off configuration takes the kit's cell GDS files as platform views, where it named the ECO's own GDS, and its bench has one case more. Its database is unchanged (``make eco1-check``).

Release 1.2: speed grade 1150
-----------------------------

Release 1.2 is commit 2fda5f9, speed grade 1150. It is the function of release 1.1 built anew for a core clock of 0.868 ns (1.152 GHz) as a drop-in for 1.1, with the outline, ports, pins and pin order of release 1.0 and the same feed points. No RTL change was needed. ``make g1150`` copies the sources and the flow to ``build/g1150/src``, applies ``eco/*.patch`` and then ``grade1150/*.patch``, and builds the grade in ``build/g1150``. The grade's patches hold the constraints at 0.868 ns, the pins taken from the 1.0 DEF, the SLVT budget, M6 straps at 0.640 um, a last global route, and the hand-off check's top at 0.868 ns. Its sign-off configuration, ``signoff/vsf_1150.toml``, holds the locked limits of the grade and a ``[frozen]`` table that keeps ports, pins, pin order and outline to the 1.0 DEF. ``make g1150-handoff`` writes its views to ``build/g1150/handoff`` from ``build/g1150/flow/6_final``.

.. image:: ../runs/1150-5/layout.png
   :width: 480

The grade's routed layout (run 1150-5).

Its figures come from the grade's flow report (run 1150-5) and its whole sign-off (run 1150-6). Everything is met and judged at 0.868 ns except the router check's rules item. Where a cell reads "the same", the figure is that of release 1.1 (README, Results).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.2 (runs 1150-5, 1150-6)
     - by
   * - synthesized cells
     - about 85,000
     - 85,240 (84,142 counted by sign-off)
     - synthesis, sign-off size
   * - core clock, setup with 5% OCV
     - 1.05 GHz (1.1) and 0.868 ns (grade), 30 ps uncertainty
     - met in ``func`` and ``shift`` at SS, TT and FF: +26.9, +90.2, +125.0 ps in ``func`` (``m_spl_tready`` into the spill output gate at SS), +609.1 ps in ``shift``
     - sign-off slack; flow report
   * - hold
     - 8 ps uncertainty
     - met in both modes at every corner, +9.9 ps worst (FF), +26.4 ps at SS
     - sign-off slack; flow report
   * - port budgets
     - 380, 380, 520 ps and 2.5 ns
     - met; ``m_spl_tvalid`` +59.5 ps at SS; port register skew 8.5 ps on ``clk`` at SS
     - sign-off slack, clocks
   * - clock insertion delay and skew
     - 380 ps, 60 ps
     - ``clk`` 321.9 ps and 18.2 ps at SS, 198.1 ps and 18.7 ps at FF; ``pclk`` 105.6 ps and 6.2 ps at SS
     - own check on the parasitics that sign-off extracts
   * - SLVT share
     - 28% of cells
     - 5.1% (12% budgeted in the flow, 2.1% in the northeast)
     - own check
   * - die area, utilization, aspect
     - 34,450 um², 58%, 3:2
     - 34,415 um², the same outline (frozen), 58.33%, 1.505
     - own check, sign-off goals
   * - pin sides, macro orientation
     - as planned
     - every pin where 1.0 has it (sign-off frozen), 18 macros in N or FN
     - own check, sign-off frozen
   * - power straps on M6 and M7
     - 30% of tracks each
     - 29.8% (M6 at 0.640 um), 28.1%
     - own check
   * - shapes on M8, M9, V7, V8
     - none
     - none
     - own check on the GDS
   * - router violations
     - none
     - the same: 0 markers, five items pass, rules cannot run
     - flow report, sign-off routing
   * - DRC
     - no class beyond a stock block's
     - passed, 0 markers outside the stock rules
     - sign-off drc
   * - LVS, crossings, equivalence
     -
     - passed; the equivalence tool proves the final netlist equal to the grade's RTL, and sign-off's rtl check passes with 422 of 57,720 compare points left to random runs
     - sign-off lvs, crossings, equiv, rtl; ``make g1150-equiv-final``
   * - static IR drop
     - 3% per rail
     - 2.50% on VDD (17.5 mV), 2.83% on VSS (19.8 mV)
     - sign-off ir
   * - power on the workload
     -
     - 122.9 mW at TT at 0.868 ns, 78.5 mW of it the macros, 2.5 mW leakage
     - sign-off power
   * - throughput on the workload
     - 3.0 points a cycle
     - the same, with the bench at 0.868 ns
     - sign-off bench, goals
   * - coverage, mutants, gate-level runs
     - the kit's bars
     - the same figures on the grade's copy
     - sign-off coverage, mutants, gatesim
   * - no port transfer in reset, any start
     -
     - the same at 0.868 ns
     - own checks ``g1150-sim-starts``, ``g1150-sim-x``
   * - scan shift through all nine chains
     -
     - passed on the grade's final netlist; nine chains traced anew, eight of 2,196 flip-flops on ``clk`` and one of 647 on ``pclk``
     - own checks ``g1150-scan-shift``, ``g1150-targets``
   * - hand-off views
     -
     - every view checked; each corner's Liberty read back within 1.9 ps of the block at 0.868 ns
     - own check ``g1150-handoff-check``
   * - ECO: the 1.0 database kept
     - at most 100 cells added, none moved, at most 1,000 nets rerouted
     - not an ECO: ports, pins, pin order and outline of 1.0 kept, every cell placed anew
     - sign-off frozen, goals

Run 1150-6 passed 28 checks and every own check, and ended in SIGNOFF FAIL because the configuration had no tool row yet. The release run ends in SIGNOFF FAIL on the router tool item alone, with 29 checks passed and the record matched in 34 of 34 figures (run release-3). A first attempt at it beside another sign-off ran out of memory. ``make signoff`` then ran as one command from a clean clone of the release commit in 12,423 s (3 h 27 min). It rebuilt and judged releases 1.0, 1.1 and 1.2 and ended with SIGNOFF OPEN and the router tool item alone for each, every own check passed (run signoff-6).

Release 1.3: spare cells
------------------------

Release 1.3 is commit 9235c83, speed grade 1150 placed anew with spare cells, so that a later functional fix can be made in metal alone. ``make spares`` copies the grade's sources to ``build/spares/src``, applies ``spares/flow.patch``, adds the scripts of ``spares/`` and builds the base in ``build/spares``.

After global placement ``spares/spares.tcl`` places 102 clusters of 16 cells at fixed places found by query: 75 on a checkerboard lattice of 16 um, two in each of the nine bank channels and nine beside the farthest cells. Each cluster has two ``INVx1``, two ``NAND2x1``, two ``NOR2x1``, ``AND2x2``, ``AND4x1``, ``OR2x2``, ``AO21x1``, ``OAI21x1``, ``AOI22x1``, ``XOR2x1``, ``BUFx2``, an ``SDFHx1`` and a ``TIELOx1`` that ties every input. The gates are connected and tied before they are marked dont_touch. The spare flip-flops are chained with the others and clocked from their nearest plain register's leaf, since a tree balanced to them reached 407 ps (run spares-1). ``spares/ready_split.tcl`` gives the spill output gate's enable a copy of the gate that it shared with the ``ren_in`` branch of ``m_spl_tready``. The Floorplan document (Spare cells) gives the kinds, the lattice, why it holds more clusters than the plan's 78, and how ECO 1's lane patch maps onto one cluster. The Integration notes (Releases) say how a metal-only fix uses them.

.. image:: placement_spares.png
   :width: 480

The base's placement, each unit in its own colour and the spare clusters in black.

Its sign-off configuration, ``signoff/vsf_1150_spares.toml``, has the grade's locked limits and the same ``[frozen]`` table. ``make spares-handoff`` writes its views, with the list of spares, to ``build/spares/handoff`` from ``build/spares/flow/6_final``. Its figures come from runs spares-2 and spares-3. Everything is met and judged at 0.868 ns except the router check's rules item. Where a cell reads "the same", the figure is that of release 1.1 (README, Results).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.3 (runs spares-2, spares-3)
     - by
   * - synthesized cells
     - about 85,000
     - 85,240, the grade's netlist (84,142 counted by sign-off); 1,632 spare cells beside them
     - synthesis, sign-off size
   * - core clock, setup with 5% OCV
     - 1.05 GHz (1.1) and 0.868 ns (grade), 30 ps uncertainty
     - met in ``func`` and ``shift`` at SS, TT and FF: +21.2, +90.9, +125.9 ps in ``func`` (the lanes' range check at SS), +638.1 ps in ``shift``; ``m_spl_tready`` into the spill output gate +40.4 ps in the flow's report, against +19.7 ps for 1.2, after the split
     - sign-off slack; flow report
   * - hold
     - 8 ps uncertainty
     - met in both modes at every corner, +9.9 ps worst (FF), +30.4 ps at SS
     - sign-off slack; flow report
   * - port budgets
     - 380, 380, 520 ps and 2.5 ns
     - met; ``m_spl_tvalid`` +62.9 ps at SS; port register skew 22.0 ps on ``clk`` at SS
     - sign-off slack, clocks
   * - clock insertion delay and skew
     - 380 ps, 60 ps
     - ``clk`` 342.5 ps and 34.6 ps at SS, 215.9 ps and 27.5 ps at FF, the 102 spare flip-flops counted; ``pclk`` 99.4 ps and 4.5 ps at SS
     - own check on the parasitics that sign-off extracts
   * - SLVT share
     - 28% of cells
     - 6.5% (12% budgeted in the flow, 2.1% in the northeast)
     - own check
   * - die area, utilization, aspect
     - 34,450 um², 58%, 3:2
     - 34,415 um², the same outline (frozen), 58.33% for the function with 175.5 um² of spares (0.54% of the core) beside it, 1.505
     - own check, sign-off goals
   * - pin sides, macro orientation
     - as planned
     - every pin where 1.0 has it (sign-off frozen), 18 macros in N or FN
     - own check, sign-off frozen
   * - power straps on M6 and M7
     - 30% of tracks each
     - 29.8% (M6 at 0.640 um), 28.1%
     - own check
   * - shapes on M8, M9, V7, V8
     - none
     - none
     - own check on the GDS
   * - router violations
     - none
     - the same: 0 markers, five items pass, rules cannot run
     - flow report, sign-off routing
   * - DRC
     - no class beyond a stock block's
     - passed, 0 markers outside the stock rules
     - sign-off drc
   * - LVS, crossings, equivalence
     -
     - passed; the equivalence tool proves the final netlist with its 102 spare flip-flops equal to the RTL, and sign-off's rtl check passes with 423 of 57,814 compare points left to random runs
     - sign-off lvs, crossings, equiv, rtl; ``make spares-equiv-final``
   * - static IR drop
     - 3% per rail
     - 2.33% on VDD (16.3 mV), 2.86% on VSS (20.0 mV)
     - sign-off ir
   * - power on the workload
     -
     - 123.4 mW at TT at 0.868 ns, 78.5 mW of it the macros, 2.5 mW leakage
     - sign-off power
   * - throughput on the workload
     - 3.0 points a cycle
     - the same, with the bench at 0.868 ns
     - sign-off bench, goals
   * - coverage, mutants, gate-level runs
     - the kit's bars
     - the same figures on the base's copy
     - sign-off coverage, mutants, gatesim
   * - no port transfer in reset, any start
     -
     - the same at 0.868 ns
     - own checks ``spares-sim-starts``, ``spares-sim-x``
   * - scan shift through all nine chains
     -
     - passed on the base's final netlist; nine chains traced anew, the 102 spare flip-flops on the eight ``clk`` chains
     - own checks ``spares-scan-shift``, ``spares-targets``
   * - hand-off views
     -
     - every view checked, with the list of spares; each corner's Liberty read back within 2.34 ps of the block at 0.868 ns
     - own check ``spares-handoff-check``
   * - spare cells
     - the plan's kinds in clusters, inputs tied, outputs open, flip-flops chained on ``clk``, 20 um from every function cell
     - 102 clusters of 16 cells (1,632), each kind 102 or 204 times; every input on its cluster's tie net, every output open, 102 of 102 spare flip-flops on a chain and on ``clk``; at most 17.50 um from a function cell to each kind; the check fails on seven bad inputs
     - own check ``spares-targets``, ``make targets-spares-bad``
   * - ECO: the 1.0 database kept
     - at most 100 cells added, none moved, at most 1,000 nets rerouted
     - not an ECO: ports, pins, pin order and outline of 1.0 kept, every cell placed anew
     - sign-off frozen, goals

Run spares-3 passed 28 checks and every own check, and ended in SIGNOFF FAIL because the configuration had no tool row yet. The release run ends in SIGNOFF FAIL on the router tool item alone, with 29 checks passed and the record matched in 34 of 34 figures (run release-4). The base's part of ``make signoff``, ``make final signoff-spares``, then ran from a clean clone of the release commit in 4,543 s. It rebuilt the base's DEF byte for byte, passed every own check and ended with SIGNOFF OPEN and the router tool item alone (run signoff-7). The whole command, with four configurations, was not run for 1.3.

Release 1.4: ECO 2 in metal
---------------------------

Release 1.4 is commit 777e401, ECO 2 made in metal alone on the routed database of release 1.3. It clips a point whose return flags have bits 7 and 6 both set, which the sensor marks as noise, and reads 1 in ``ID[15:8]``, the new ``REVISION`` field (Interface specification, Voxelization and Registers). Six spare gates are rewired, and every cell of 1.3 keeps its master, name and place, fill included. The masks that change are M2, V1, V2, M3, V3 and M4. M1 and everything from V4 up are those of 1.3.

``make eco2`` copies the base's sources to ``build/eco2/src`` with the patches of ``eco/eco2/`` (RTL, model and bench) added after those of 1.1 to 1.3, and runs the metal stage on 1.3's final database in ``build/eco2/flow``. The stage has four steps:

* ``eco/eco2/patch.tcl`` puts the gates of ``eco/eco2/patch.txt`` on the free spares nearest their nets.
* ``eco/eco2/route_prep.py`` writes a scratch layout in which every kept wire is held, and ``eco/eco2/route.tcl`` routes the new wiring there on M2 to M4.
* ``eco/eco2/splice.py`` splices the new wiring into the patched DEF.
* ``eco/eco2/final.tcl`` writes the final database with the spares' dont_touch marks set again.

The Floorplan document (Metal-only ECO 2) gives the gates, the nets and their layers, and run eco2-1 records how the stage reached a clean route.

.. image:: ../runs/eco2-2/changes.png
   :width: 480

The nets that ECO 2 added or changed, on the whole die with the cells, the supply nets and V4 to M7 hidden (run eco2-2). The four lanes' noise terms lie in the west and the revision bit at the APB registers in the southwest.

Its sign-off configuration, ``signoff/vsf_eco2.toml``, has the grade's locked limits and a ``[frozen]`` table that starts from 1.3's final DEF and holds the clock tree, the placement, the base layers and V4 to M7. ``make eco2-handoff`` writes its views from ``build/eco2/flow/7_eco`` to ``build/eco2/handoff``, with the list of spares marked used or free, the change list (``vsf_changes.txt``) and the list of changed masks (``vsf_masks.txt``).

The figures of 1.4 are given in the README (Results), from runs eco2-2, eco2-7 and signoff-8 on the DEF of 1.4. Every grade target is met and judged at 0.868 ns except the router check's rules item. Run eco2-7 ran the sign-off on the development build in two parts, and every check passed but the router tool item. ECO 2's part of ``make signoff``, ``make final spares signoff-eco2``, then ran from a clean clone of the release commit in 5,203 s. It rebuilt the DEFs of 1.3 and 1.4 byte for byte, passed every own check of ECO 2 and ended with SIGNOFF OPEN, 27 checks passed and the router tool item alone (run signoff-8). The release run, with the record of run signoff-8, ends in SIGNOFF FAIL on the router tool item alone, with 29 checks passed and the record matched in 34 of 34 figures (run release-5). The records of these runs were committed after the release commit and change no input of the build. The whole ``make signoff``, with five configurations, was not run for 1.4. It would take about five hours.

Release 1.5: power recovery
---------------------------

Release 1.5 is speed grade 1150 with the function of release 1.4, laid out anew on all layers with the spare plan of release 1.3, and the next base for metal fixes. Its configuration is ``signoff/vsf_1150_power.toml``, which includes the grade's limits with a goal of at most 111.0 mW on the workload, and adds a goal that the throughput stays at 1.4's 3.441 points a cycle. The sources are copied to ``build/power/src`` with the patches of ECO 1, the grade, the spares and ECO 2, then ``power/flow.patch`` and the three measure patches, and the copy builds into ``build/power`` with 1.0's DEF for its pins (``make power``).

Before any measure was built, sign-off's per-instance power of 1.4 set each measure's expected saving (run power-1). The spill bypass saved 8.37 mW against 8.6 expected, the bank write split 4.83 mW against 5.5, and the register clock gates 7.48 mW against 4.8, each measured on a routed layout of its own (run power-3). Release 1.5 draws 102.4 mW on the workload, 21.1 mW under 1.4.

The first layouts overflowed over the east spill macro and, once routed, broke the clock targets, the port skew and one setup path on ``m_spl_tready``, all from the new gates in the west strip (runs power-2 and power-4). The spill channel's keep-out, the trunk's tap, the clock net repair, the bank row and the spare flip-flops' clock were changed in the flow (Floorplan, Release 1.5). The own checks then passed, with the starting utilization of 57.42% waived because the outline is 1.0's (run power-5), and the comparison of the spill units and banks with 1.4's passed and rejected each bad copy (runs power-5 and CI).

The whole sign-off from a clean clone of the release commit ended in SIGNOFF OPEN with the router tool item alone, 27 checks passed and every own check passed, in 5,113 s (run signoff-9). The release run ended in SIGNOFF FAIL on that item alone, with 29 checks passed, the lock matched and the record matched 34 of 34 (run release-6). The figures of 1.5 are given in the README (Results).
