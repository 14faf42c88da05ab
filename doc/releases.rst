Releases
========

Dufftown-VSF has six releases. Release 1.0 is the frozen design at 1.05 GHz. Release 1.1 changes its function by an ECO on the routed database of 1.0, and release 1.2, speed grade 1150, lays that function out anew for a core clock of 0.868 ns. Release 1.3 places the grade anew with spare cells, release 1.4 changes the function again in metal alone on 1.3, and release 1.5 lays 1.4's function out anew with less power as the next base. The frozen RTL, bench and flow stay as release 1.0 left them, and the lock holds ``rtl/`` and ``tb/``. Each later release is built from patches in its own copy under ``build/``, so that no release changes the files or the database of another. Since commit 435fdc6 every release's sign-off and hand-off views take the macros' setup and hold derate (``constraints/vsf_macro.sdc``, Design plan, Memories), while synthesis and the flow keep the constraints that each release was laid out with, so every database is the one released. Each release meets the derate, and its timing checks and views were judged again with it (runs macro-1 and signoff-12).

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

No release is signed off. Each whole sign-off ends in SIGNOFF OPEN with the router check's rules item as the only open item, a tool item (README, Open item). A release run, ``signoff run CONFIGURATION --release``, allows no open item and therefore ends in SIGNOFF FAIL on that item alone. Each release leaves the earlier ones unchanged. The whole ``make signoff`` from a fresh clone of commit 21826c9 rebuilt the final DEFs of all six releases byte for byte, passed every own check of each, and ended each sign-off in SIGNOFF OPEN with the router tool item alone (run signoff-11). It did so again from a fresh clone of commit 4fad6e7, where every check of every release reads the macros' check derate (run signoff-13).

Building each release
---------------------

``build/`` holds every generated file and can be a link to a cache folder. Each release's part can be built and judged alone:

.. list-table::
   :header-rows: 1

   * - release
     - layout
     - final DEF against its hash
     - views
     - own checks and sign-off
   * - 1.0
     - ``make``
     - ``make frozen-check``
     - ``make handoff``
     - ``make signoff-frozen``
   * - 1.1
     - ``make eco1``
     - ``make eco1-check``
     - ``make eco1-handoff``
     - ``make signoff-eco1``
   * - 1.2
     - ``make g1150``
     - ``make g1150-check``
     - ``make g1150-handoff``
     - ``make signoff-1150``
   * - 1.3
     - ``make spares``
     - ``make spares-check``
     - ``make spares-handoff``
     - ``make signoff-spares``
   * - 1.4
     - ``make eco2``
     - ``make eco2-check``
     - ``make eco2-handoff``
     - ``make signoff-eco2``
   * - 1.5
     - ``make power``
     - ``make power-check``
     - ``make power-handoff``
     - ``make signoff-power``

``make handoff-check`` and its counterparts check the views, and ``make model`` runs the reference model on its hand-worked cases. ``make port-paths`` and ``make ir-estimate`` report the named port paths and the estimated drop of a stage, ``make g1150-STEP``, ``make spares-STEP`` and ``make power-STEP`` run one step in the grade's, the base's or 1.5's copy (with ``P_STEP=N`` for the first N power measures alone), ``make eco2-paths`` compares the patch's endpoints with 1.3, and ``make eco2-pictures`` draws the change.

``make test`` is the test command that CI runs. It first makes the patched copies of 1.4 and 1.5, then builds and checks release 1.0 while the bench, mutants and coverage of 1.4's and 1.5's copies, 1.5's comparison with 1.4 and the proofs of three surviving mutants (``make mutant-proofs``) run on CPUs that the build leaves idle. ECO 1, the grade, the base of 1.3 with ECO 2's metal stage after it, and release 1.5 then run side by side, each on its own CPU set with eight threads, and every final DEF is checked against its release's hash. ``runs/ci.rst`` gives the CI times. The latest, at commit 3bbeb27, is 1,980 s on an otherwise idle machine, with the mutant proofs.

``make signoff`` runs every part: it makes the patched copies, then runs ``signoff/schedule.py`` with two lanes side by side, each on a CPU set of its own (CPUs 0 to 7 and 8 to 14 by default, ``SIGNOFF_LANE_A`` and ``SIGNOFF_LANE_B``) with eight threads, since one sign-off peaks at about 16 GiB and three at once ran out of the machine's 48 GiB (run signoff-10). Lane A builds release 1.0's layout, whose DEF gives every later layout its pins, and then runs the parts of 1.0, 1.1 (on 1.0's routed database) and 1.2. Lane B synthesizes 1.2 while 1.0's layout is built, waits for 1.0's DEF and runs 1.3, 1.4 (on 1.3's routed database) and 1.5. A part is ``make signoff-frozen``, ``signoff-eco1``, ``signoff-1150``, ``signoff-spares``, ``signoff-eco2`` or ``signoff-power``: the layout and views, the final DEF against its hash, every own check and the sign-off. Every part runs whatever the others did, and the scheduler prints each step's wall time and peak memory (the largest sum of the resident sets under the step's make, sampled every two seconds) and lists every failure at the end. ``make schedule-bad``, part of ``make test``, runs the scheduler on a stand-in for make with one failing step and passes only if every step ran, the waiting lane waited, and the scheduler exited 1 naming that step; it fails on a copy of the scheduler that ignores failures.

The whole command ran once from a fresh clone of commit 21826c9, with an empty build folder and an empty ``HOME``, in 12,692 s (3 h 32 min), and ended with exit 0 (run signoff-11). Its schedule, with each step's wall time and peak memory:

.. list-table::
   :header-rows: 1

   * - lane, CPUs
     - step
     - start (UTC)
     - wall time
     - peak memory
   * - A, 0 to 7
     - 1.0's layout (``final``)
     - 16:46:34
     - 110 s
     - 2.6 GiB
   * - A
     - 1.0 (``signoff-frozen``)
     - 16:48:25
     - 3,273 s
     - 30.2 GiB
   * - A
     - 1.1 (``signoff-eco1``)
     - 17:42:57
     - 3,878 s
     - 30.2 GiB
   * - A
     - 1.2 (``signoff-1150``)
     - 18:47:35
     - 3,284 s
     - 28.8 GiB
   * - B, 8 to 14
     - 1.2's synthesis (``g1150-synth``), then a wait for 1.0's DEF
     - 16:46:34
     - 16 s
     - 0.8 GiB
   * - B
     - 1.3 (``signoff-spares``)
     - 16:48:25
     - 4,094 s
     - 28.4 GiB
   * - B
     - 1.4 (``signoff-eco2``)
     - 17:56:39
     - 4,470 s
     - 30.0 GiB
   * - B
     - 1.5 (``signoff-power``)
     - 19:11:09
     - 4,017 s
     - 28.3 GiB

Lane A ended after 10,545 s and lane B after 12,692 s. Each sign-off took 27 to 37 minutes of its part. The peak of a step counts shared pages once for each process, so the peaks of two steps do not add; the machine's least available memory over the run, 2.3 GiB of 47 GiB, is the measure that counts, and it leaves no room for a third lane or for other work beside the two (Known weaknesses).

The command ran again from a fresh clone of commit 4fad6e7 in 16,858 s (4 h 41 min) and ended with exit 0 (run signoff-13). Every part took 6% to 61% longer than above, with the same final DEFs, verdicts and figures but those that the derate moves; the least available memory was 5.3 GiB. The proofs of run mutants-3 ran beside it at nice 19 for its first 35 minutes.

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
     - +7.7 ps (FF); +2.7 ps with the macros' check derate, at a spill macro's ``ren_in`` (run signoff-12)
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

Its sign-off configuration, ``signoff/vsf_eco1.toml``, takes the limits of 1.0 and adds a ``[frozen]`` table and the ECO's goals. The figures of 1.1 are given in the README (Results). The flow report of run eco1-1 on the same database gives the paths through the patch: setup +121.0 ps at SS and hold +54.2 ps at FF, with ECO 1's own figures of 20 cells added, none removed, resized or moved, and 61 nets rerouted (run eco1-4). Every target is met and judged except the router check's rules item. Run eco1-3 built the ECO with ``make signoff-eco1`` from a clean clone and passed 28 checks and every own check, but ended in SIGNOFF FAIL because the configuration had no tool row yet. With the row added, the whole sign-off of the same build ended in SIGNOFF OPEN with 28 checks passed (run eco1-4). The release run ends in SIGNOFF FAIL on the router tool item alone, with 29 checks passed and the record matched in 34 of 34 figures (run release-2).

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
     - met in ``func`` and ``shift`` at SS, TT and FF: +26.9, +90.2, +125.0 ps in ``func`` (``m_spl_tready`` into the spill output gate at SS), +609.1 ps in ``shift``, and +26.4, +85.2, +120.0 ps in ``func`` with the macros' check derate (a spill macro's ``ren_in`` at every corner, run signoff-12)
     - sign-off slack; flow report
   * - hold
     - 8 ps uncertainty
     - met in both modes at every corner, +9.9 ps worst (FF), +26.4 ps at SS; +7.8 ps at FF with the macros' check derate, at a bank macro's ``wdata_in[35]`` (run signoff-12)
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
     - met in ``func`` and ``shift`` at SS, TT and FF: +21.2, +90.9, +125.9 ps in ``func`` (the lanes' range check at SS), +638.1 ps in ``shift``, and +21.1, +85.9, +120.9 ps in ``func`` with the macros' check derate (a spill macro's ``ren_in`` at every corner, run signoff-12); ``m_spl_tready`` into the spill output gate +40.4 ps in the flow's report, against +19.7 ps for 1.2, after the split
     - sign-off slack; flow report
   * - hold
     - 8 ps uncertainty
     - met in both modes at every corner, +9.9 ps worst (FF), +30.4 ps at SS; +5.3 ps at FF with the macros' check derate, at a bank macro's ``raddr_in[3]`` (run signoff-12)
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

Run spares-3 passed 28 checks and every own check, and ended in SIGNOFF FAIL because the configuration had no tool row yet. The release run ends in SIGNOFF FAIL on the router tool item alone, with 29 checks passed and the record matched in 34 of 34 figures (run release-4). The base's part of ``make signoff``, ``make final signoff-spares``, then ran from a clean clone of the release commit in 4,543 s. It rebuilt the base's DEF byte for byte, passed every own check and ended with SIGNOFF OPEN and the router tool item alone (run signoff-7). The whole command, with four configurations, was not run for 1.3; with six, in two lanes, it ran in run signoff-11.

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

The figures of 1.4 come from runs eco2-2, eco2-7 and signoff-8 on the DEF of 1.4. Where a cell reads "as 1.3", the figure is that of release 1.3 above.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.4, 0.868 ns, ECO 2 in metal on 1.3 (runs eco2-2, eco2-7, signoff-8)
     - by
   * - synthesized cells
     - about 85,000
     - 84,956 for the patched RTL (84,343 counted by sign-off); the layout keeps 1.3's cells, six spares of them used
     - synthesis, sign-off size
   * - core clock, setup with 5% OCV
     - 1.05 GHz (1.1) and 0.868 ns (grade), 30 ps uncertainty
     - met in ``func`` and ``shift`` at SS, TT and FF: +20.2, +89.3, +125.6 ps in ``func`` (lane 2's range check at SS), +638.1 ps in ``shift``, and +20.2, +84.3, +120.6 ps in ``func`` with the macros' check derate (run signoff-12); the patch's endpoints within 3.4 ps of 1.3 in the flow's timer, lane 0's ``out_valid`` +107.6 ps at SS
     - sign-off slack; flow report
   * - hold
     - 8 ps uncertainty
     - met in both modes at every corner, +9.9 ps worst (FF), +30.4 ps at SS; +5.3 ps at FF with the macros' check derate, at a bank macro's ``raddr_in[3]`` (run signoff-12); the patch's endpoints +38.9 ps or more at FF
     - sign-off slack; flow report
   * - port budgets
     - 380, 380, 520 ps and 2.5 ns
     - met; ``m_spl_tvalid`` +62.0 ps at SS; port register skew 22.0 ps on ``clk`` at SS
     - sign-off slack, clocks
   * - clock insertion delay and skew
     - 380 ps, 60 ps
     - as 1.3: ``clk`` 342.5 ps and 34.6 ps at SS, 215.9 ps and 27.5 ps at FF; ``pclk`` 99.5 ps and 4.6 ps at SS
     - own check on the parasitics that sign-off extracts
   * - SLVT share
     - 28% of cells
     - 6.5%, as 1.3 (no cell changes)
     - own check
   * - die area, utilization, aspect
     - 34,450 um², 58%, 3:2
     - as 1.3 (frozen: cells, places and outline)
     - own check, sign-off goals
   * - pin sides, macro orientation
     - as planned
     - every pin, cell and macro where 1.3 has it (sign-off frozen)
     - own check, sign-off frozen
   * - power straps on M6 and M7
     - 30% of tracks each
     - 29.8%, 28.1%, as 1.3 (M6 and M7 held)
     - own check
   * - shapes on M8, M9, V7, V8
     - none
     - none
     - own check on the GDS
   * - router violations
     - none
     - ``check_drc`` on the whole final database, 0 violations; five items pass, rules cannot run
     - flow report, sign-off routing
   * - DRC
     - no class beyond a stock block's
     - passed, 0 markers outside the stock rules
     - sign-off drc
   * - LVS, crossings, equivalence
     -
     - passed; the equivalence tool proves the ECO netlist equal to the patched RTL, sign-off's equiv proves 18,353 of 18,353 next states against the resynthesized patched RTL, and its rtl check leaves 423 registers to random runs
     - sign-off lvs, crossings, equiv, rtl; ``make eco1-equiv``, ``make eco2-equiv``
   * - static IR drop
     - 3% per rail
     - 2.33% on VDD (16.3 mV), 2.86% on VSS (20.0 mV)
     - sign-off ir
   * - power on the workload
     -
     - 123.4 mW at TT at 0.868 ns, as 1.3 within 0.01 mW
     - sign-off power
   * - throughput on the workload
     - 3.0 points a cycle
     - the same with the bench of ECO 2, whose workload has no point that its flags clip (run eco2-3)
     - sign-off bench, goals
   * - coverage, mutants, gate-level runs
     - the kit's bars
     - 926 of 926 lines, 335 of 335 branches; 28 of 30 and 18 of 20 mutants caught, the four survivors of 1.0 (run eco2-3); gate-level runs in run eco2-7
     - sign-off coverage, mutants, gatesim
   * - no port transfer in reset, any start
     -
     - the same on ECO 2's copy at 0.868 ns (run eco2-6), and the four-state run on the ECO netlist (run eco2-8)
     - own checks ``eco1-sim-starts``, ``eco1-sim-x``, ``eco2-sim-starts``, ``eco2-sim-x``, ``eco2-gates-x``
   * - scan shift through all nine chains
     -
     - passed on the ECO netlist; the chains traced on the ECO layout are those of 1.3 (run eco2-2)
     - own checks ``eco1-scan-shift``, ``eco1-targets``, ``eco2-scan-shift``, ``eco2-targets``
   * - hand-off views
     -
     - every view checked, with the list of spares marked used or free, the change list and the list of changed masks; each corner's Liberty read back within 2.34 ps of the block (run eco2-2)
     - own checks ``eco1-handoff-check``, ``eco2-handoff-check``
   * - spare cells
     - the plan's kinds in clusters, inputs tied, outputs open, flip-flops chained on ``clk``, 20 um from every function cell
     - the same 1,632 cells; six used (five ``AO21x1`` and a ``NOR2x1``), each at its place; every other spare tied and open; 1,632 of 1,632 dont_touch marks; the mask list M2, V1, V2, M3, V3, M4 (run eco2-2)
     - own checks ``eco2-targets``, ``eco2-masks``, ``make targets-spares-bad``
   * - ECO: the database it starts from kept
     - ECO 1: at most 100 cells added, none moved, at most 1,000 nets rerouted
     - on 1.3: 0 cells added, removed, resized or moved (at most 0), 27 nets rerouted (at most 200); ports, pins, pin order, outline, clock tree, placement, base layers and V4 to M7 unchanged
     - sign-off frozen, goals

Every grade target is met and judged at 0.868 ns except the router check's rules item. Run eco2-7 ran the sign-off on the development build in two parts, and every check passed but the router tool item. ECO 2's part of ``make signoff``, ``make final spares signoff-eco2``, then ran from a clean clone of the release commit in 5,203 s. It rebuilt the DEFs of 1.3 and 1.4 byte for byte, passed every own check of ECO 2 and ended with SIGNOFF OPEN, 27 checks passed and the router tool item alone (run signoff-8). The release run, with the record of run signoff-8, ends in SIGNOFF FAIL on the router tool item alone, with 29 checks passed and the record matched in 34 of 34 figures (run release-5). The records of these runs were committed after the release commit and change no input of the build. The whole ``make signoff``, with five configurations, was not run for 1.4; with six, in two lanes, it ran in run signoff-11.

Release 1.5: power recovery
---------------------------

Release 1.5 is speed grade 1150 with the function of release 1.4, laid out anew on all layers with the spare plan of release 1.3, and the next base for metal fixes. Its configuration is ``signoff/vsf_1150_power.toml``, which includes the grade's limits with a goal of at most 111.0 mW on the workload, and adds a goal that the throughput stays at 1.4's 3.441 points a cycle. The sources are copied to ``build/power/src`` with the patches of ECO 1, the grade, the spares and ECO 2, then ``power/flow.patch`` and the three measure patches, and the copy builds into ``build/power`` with 1.0's DEF for its pins (``make power``).

Before any measure was built, sign-off's per-instance power of 1.4 set each measure's expected saving (run power-1). The spill bypass saved 8.37 mW against 8.6 expected, the bank write split 4.83 mW against 5.5, and the register clock gates 7.48 mW against 4.8, each measured on a routed layout of its own (run power-3). Release 1.5 draws 102.4 mW on the workload, 21.1 mW under 1.4.

The first layouts overflowed over the east spill macro and, once routed, broke the clock targets, the port skew and one setup path on ``m_spl_tready``, all from the new gates in the west strip (runs power-2 and power-4). The spill channel's keep-out, the trunk's tap, the clock net repair, the bank row and the spare flip-flops' clock were changed in the flow (Floorplan, Release 1.5). The own checks then passed, with the starting utilization of 57.42% waived because the outline is 1.0's (run power-5), and the comparison of the spill units and banks with 1.4's passed and rejected each bad copy (runs power-5 and CI).

The whole sign-off from a clean clone of the release commit ended in SIGNOFF OPEN with the router tool item alone, 27 checks passed and every own check passed, in 5,113 s (run signoff-9). The release run ended in SIGNOFF FAIL on that item alone, with 29 checks passed, the lock matched and the record matched 34 of 34 (run release-6). 1.0's part of ``make signoff`` from the release commit, run beside it, lost its sign-off to the memory of three sign-offs at once (run signoff-10), so ``make signoff`` was given two lanes, and the whole command then ran from a fresh clone with every part of 1.0 to 1.5 (run signoff-11). The figures of 1.5 are given in the README (Results).

Known weaknesses
----------------

Each release's known weaknesses, with the runs that found them. The README lists those of the current parts, releases 1.1 and 1.5, a line each.

The whole sign-off:

* Two lanes of ``make signoff`` left 2.3 GiB of the machine's 47 GiB available at their worst moment (run signoff-11), so a third lane, or other work beside the two, risks the memory. Holding the two sign-off steps apart would give margin at the cost of time.

Known weaknesses of every release:

* The macros' setup and hold derate (``constraints/vsf_macro.sdc``) is read by sign-off, the hand-off views and the views' check, but not by synthesis and the flow, which keep the constraints that each release was laid out with. The flow's hold repair therefore holds each macro input to the view's 50 ps, and the 55 ps that sign-off asks for is met by the margin of the released layouts: hold at FF at a macro input has +2.7 ps in 1.0, +2.9 ps in 1.1, +7.8 ps in 1.2, +5.3 ps in 1.3, +5.3 ps in 1.4 and +6.4 ps in 1.5 (run signoff-12). A release laid out anew must read the derate in its flow too. The layouts made so at commit ad001c2 failed the clock skew target (82.4 ps in 1.0 and 1.1, from a two-drive buffer that the clock-net repair put on the trunk) and the scan chain list check of 1.3, and left 1.5 +1.2 ps of setup at a spill macro, so they were not released (run macro-1).
* Four mutants survive, on 1.0 and on the patched copies alike (runs mutants-1, eco1-2 and eco2-3): ``key_valid[1]`` stuck at 0 against window entry 11, count bit 1 of window entry 6 in output slot 2 stuck at 0, the spill skid's shift by one held on for lane 2, and bit 1 of the age tick count cleared while the epoch is paused. The first three are equivalent mutants: the equivalence tool left each undecided, and the property checker proves that none changes a signal of its unit in functional mode (``make mutant-proofs``, run mutants-3). The fourth is not equivalent, and changes the epoch only under patterns of bank holds that no port stimulus tried has produced.
* Timing through the macros, the power and the drop rest on the macros' typical-only view and on the 1.5 mW a macro that the specification adds, so they are estimates.
* On the scan-ordered workload 98% of the voxels leave on the spill stream, so the second pass sorts nearly the whole frame (Integration notes, Known limits).
* The zero-flag cases under back-pressure, scan and aging are judged by the reference model and the counters only. A zero-flag frame offered while the window still holds entries of the frame before rides on the window run of ECO 1 and of the grade, and passes, but the four-state run does not cover it (Verification, ECO 1).
* The drop estimate of ``make ir-estimate`` at placement, with every cell at one activity, reads about 5% on VSS where sign-off reads 3%. It ranks layouts but does not predict sign-off.

Releases 1.0 and 1.1:

* Clock insertion delay has 12.8 ps to spare at SS (run clock-1, and the same on the ECO).

Speed grade 1150, releases 1.2 to 1.4:

* The lanes' range check is still a ripple of full adders, which synthesis keeps because its estimate leaves it time. It meets timing at +32.0 ps at SS in 1.2 (run 1150-6). It was not rebuilt at synthesis as planned. A derate at synthesis overflowed global routing (run 1150-2), and a bound on the check at synthesis alone turned its FAx1 carries into a ripple of MAJx2 cells, gained 1.3 ps at global route and raised the SLVT share in the northeast from 2.2% to 9.5% (run 1150-7), so neither is used.
* The hold delay of ``m_spl_tready`` is shared with the spill macros' ``ren_in`` branch (run 1150-4), and that path binds 1.2 at +26.9 ps. In release 1.3 the split of ``m_spl_tready`` takes the spill output gate's enable to +40.4 ps in the flow's report, but the port's ``ren_in`` branch keeps its hold delay, and its paths into the spill read gates are now the port's worst, at +23.1 ps at SS (run spares-2).

The spare cells, releases 1.3 and 1.4:

* The base has 102 clusters (1,632 cells, 0.54% of the core) where the plan had about 78 (1,200 cells, 0.4%), because the distance limit is met to each kind and a lattice of 17 or 18 um left cells 21.7 and 25.1 um from a cluster (run spares-1).
* Setup slack at SS is +21.2 ps against +26.9 ps for 1.2, on the lanes' range check, which is still the ripple above (runs spares-2, spares-3).
* A spare flip-flop hung on a distant leaf has the slowest clock edge, 52.2 ps of the 60 ps limit at TT (``spare_93_sdfh0``), and the skew of ``clk`` rose from 18.2 to 34.6 ps at SS (runs spares-2, spares-3).
* The chains carry 8 to 20 spare flip-flops each, not about eight.
* ECO 1's lane patch is mapped onto one cluster on paper only (Floorplan, Spare cells). It has not been laid out or timed on the base.
* The spare check finds spares by their instance names (``spare_N_*``).

Release 1.4:

* Lane 0's zero-flag net ran from its detect to the clip OR on M5 alone. With M5 and V4 held, its M5 run stays as a stub of about 16 um beside its new branch, and the router's wiring check counts 5 dead ends on it (run eco2-1).
* ``spare_59_ao210`` was left out because the router could reach its ``A2`` and ``B`` pins on one M2 track only, under its cluster's tie wire.
* Setup at SS moved from +21.2 to +20.2 ps on lane 2's range check, beside that lane's new branches, which the patch does not touch.
* The bench cannot see a revision term that is not qualified by the read's load enable, since ``apb_prdata`` has no defined value between accesses. The netlist proof catches it (runs eco2-2 and eco2-5).
* Only the reset run runs in four states, so no noise or revision case does, on the RTL or on the ECO netlist (runs eco2-6 and eco2-8). The bench of ECO 2 takes about 30 minutes to build for the start-state runs.
* Sign-off's DRC deck samples 74 of the die's 368 windows, and no sampled window held a place that ECO 2 changed, in run eco2-7 or in run signoff-8. There the router's ``check_drc`` on the whole layout stands in (0 violations).

Release 1.5:

* The worst setup path at SS, +17.5 ps (run signoff-9), runs from the input port ``s_pts_tkeep[17]`` into the accepted-points counter's increment (``u_config_cdc.increment[14]``) through two ``AND5x1`` gates and a full adder, behind five hold buffers on the port's stem (108 ps at SS, 57 ps at FF). The stem also feeds the input slice's register ``m_data[273]``, whose clock arrives 48 ps after the clock's mean arrival at FF, where the port's minimum input delay of 0 ps is set; that register's hold slack is +27.8 ps with the buffers and would be about -29 ps without them, while the counter's own hold slack is +87.5 ps (run path-1). Counting from the input slice's registered beat instead of the port takes the counter off the port's stem, and is the first RTL change for a later release of the grade.
* The starting utilization is 57.42%, outside the floorplan's 58 +/- 0.5%, because 1.5 keeps 1.0's outline, which was sized for 1.0's netlist, and its clock gates replace about 3,700 enable cells. The floorplan and spare checks of 1.5 print the figure as waived with that reason (run power-5).
* The comparison with 1.4 drives one bank (bank 5) with ``test_en`` at 0, compares the eviction data only while a bank asserts ``ev_valid``, runs in two states, and rests on the top's timing of ``end_frame``, frame gaps and reset lengths (Verification, Release 1.5). Its side bench runs only the reset configuration, without APB traffic.
* The assertion that the spill unit's registered read condition matches the FIFO and stage state runs only in the four-state simulator, since Verilator builds of the bench do not enable assertions.
* A bank's code macro is not written by the reset walk, so its words stay undefined until their first install. They are read only behind the valid bit, and the four-state and start-state runs pass.
* Setup at SS moved from +20.2 to +17.5 ps and hold at FF from +9.9 to +8.4 ps (run signoff-9), on an input path into the counter increment and on a scan path between eviction slots. With the macros' check derate, hold at FF is +6.4 ps at a bank macro's ``waddr_in[6]`` (run signoff-12).
* The power figures of the measures come from layouts of their own, which differ by placement; the clock tree's buffers alone moved by up to 0.7 mW between them (run power-3).
