Design review
=============

The plan was reviewed against the requirements before design work began. Each finding below is a case that failed on the plan as first written, with the fix now in the plan and the testbench run or layout run that covers it. Testbench runs are named by their plusargs and are described in the Verification document.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - Operations to sets S, T, U, S in consecutive cycles: the fourth is read on the edge that writes the first, after the first has left the pipeline, so it works on the stale entry and evicts the old voxel twice.
     - serious
     - A third forwarding source holds the last completed write for one more cycle.
     - ``test=banks``
   * - DR-02
     - A 2-entry eviction queue reserved for the whole pipeline lets a bank issue only in cycles 0, 1, 4, 5, which gives about 2.0 points a cycle.
     - serious
     - Four-entry eviction queue with credits that return at the write stage when nothing is evicted.
     - ``test=workload``, ``test=banks``
   * - DR-03
     - A bank fold aligned to the axes puts a plane of constant z into four banks and an axis-aligned line into two.
     - serious
     - Bank bit ``i`` is the XOR of code bits ``i``, ``i+4``, ``i+8`` and so on.
     - ``test=banks``
   * - DR-04
     - With ``EMIT_LEVEL`` 4, occupancy 4 and four keys below ``last_emitted``, the emit count included spilled keys, the window emptied, and a frame with an empty window sent no ``m_vox_tlast``.
     - serious
     - ``e`` counts only inserted keys, and an empty window ends the frame with a beat whose ``tkeep`` is zero.
     - ``test=window``
   * - DR-05
     - A rotating sweep spills about three quarters of its voxels, and the spill FIFO takes two a cycle, so one point a voxel misses 3.0 points a cycle. The frame end took about 150 to 520 cycles, not 200.
     - serious
     - Spill skid with a registered ready, workload with at least two points a voxel and frames of 16,384 points or more, spill share reported.
     - ``test=workload``
   * - DR-06
     - A beat completed on the edge after ``rst_n`` fell, beats were taken before the configuration reload ended, and an APB read of a core value hung during a core reset.
     - serious
     - Ready, valid and ``apb_pready`` gated by the synchronized reset, input closed until the reload completes, ``apb_pslverr`` for core values during a core reset.
     - ``test=reset``, ``test=sweep_core``
   * - DR-07
     - APPLY held the shadows stable for a whole frame, so a write in that time changed the set in flight, and a write near the capture gave metastable bits.
     - serious
     - The core copies the set into a pending register within three ``clk`` cycles and acknowledges, and uses it at the frame boundary.
     - ``test=config``, ``test=sweep_apb``, ``test=sweep_both``
   * - DR-08
     - After a write to ``ORIGIN_X`` and a core reset before APPLY, the core used the new x with the old y and z, and an APB reset alone replaced a running set with defaults.
     - serious
     - An applied set in the ``pclk`` domain is reloaded after a core reset, and an APB reset alone leaves the core's set in use.
     - ``test=config``, ``test=reset``
   * - DR-09
     - From a random start, a window entry's valid bit behind a closed clock gate stayed at 1 and emitted a phantom voxel.
     - serious
     - The synchronized reset is ORed into every gate enable, and the minimum reset length covers one open edge.
     - gate-level runs of every test from random starts, four-state run after reset
   * - DR-10
     - ``EMIT_LEVEL`` 40 at depth 32 never emits, so the window fills and stalls the input.
     - minor
     - Out-of-range writes are refused with ``apb_pslverr``.
     - ``test=config``
   * - DR-11
     - Under long back-pressure the scrubber had no slot while the epoch advanced, so stamps wrapped.
     - minor
     - The epoch pauses while any bank is held by a full eviction queue.
     - ``test=backpressure``
   * - DR-12
     - Spill words had no room for ``tkeep`` and ``tlast``.
     - minor
     - The next frame waits until ``m_spl_tlast`` has left, so the spill FIFO is empty at every frame start.
     - ``test=window``, ``test=backpressure``
   * - DR-13
     - East of x = 150 um the window, sorter and output slice needed 81% density while the middle band held 19%.
     - serious
     - The window takes the middle band from about x = 110 um eastward, and every region is sized from its own area.
     - placement density map and placed timing of the insert
   * - DR-14
     - A 14 um bank channel can't hold a bank, and the macros' hold buffers were not budgeted.
     - serious
     - Only the registers facing the macros sit in the channel, and hold buffers are budgeted.
     - placement, and the hold repair count after the clock tree
   * - DR-15
     - An own trunk with 112 clock gates misses 60 ps of skew, because the tree builder does not balance gated branches below an own trunk.
     - serious
     - About 30 coarse gates on the first level below the tap, skew checked at the tree step.
     - insertion delay and skew report after the clock tree
   * - DR-16
     - The stage budget was about 100 ps too generous and the window select is 13-way.
     - serious
     - Budget of about 700 ps and a 13-way select.
     - trial synthesis count and placed timing at SS
   * - DR-17
     - Utilization was taken over the die and before scan and taps, which gives about 65% over the core.
     - minor
     - The core is sized from the scan netlist plus taps at 58%.
     - floorplan check at placement
   * - DR-18
     - IR drop could not be judged, because the feed-point pitch was open.
     - open
     - Feed points on M7 at a 40 um pitch for each rail, interleaved.
     - IR drop in the sign-off run
   * - DR-19
     - At 0.868 ns three port paths lose the 84 ps by which the period shrinks, and port registers at the pin edges do not reach them: ``s_pts_tvalid`` into the frame control and counters, ``m_spl_tvalid`` from the core reset synchronizer, and ``m_spl_tready`` into the spill read gates, which shares its logic with the worst hold path at FF into the spill macros' ``ren_in``.
     - serious
     - The grade keeps the pins of release 1.0, and the paths are read by name at every stage (``make port-paths``). An RTL patch only if the layout cannot close them. None was needed: the three paths met at SS and FF in the grade's layout, ``m_spl_tready`` the tightest, with its hold delay still shared with the ``ren_in`` branch.
     - runs 1150-4 and 1150-5, and the grade's whole sign-off (run 1150-6: slack and clocks pass, +26.9 ps at SS)
   * - DR-20
     - Power grows to about 123 mW at 1.15 GHz, and static drop to about 3%, before any extra SLVT. The M7 straps are at their widest, and their pitch is tied to the feed points.
     - serious
     - An SLVT budget of 12% of cells, checked at every stage, with the share in the northeast reported. M6 straps at 0.640 um, the widest that the deck allows, 29.8% of M6 tracks. Wider M5 straps overflowed global routing. The drop is estimated at placement and judged by sign-off.
     - runs 1150-1, 1150-3, 1150-4 and 1150-5, and the grade's whole sign-off (run 1150-6: drop 2.50% and 2.83%, 122.9 mW)
   * - DR-21
     - The bench cannot run at 0.869 ns, because half of it is 434.5 ps and the bench's time step is 1 ps.
     - minor
     - The grade is signed off at 0.868 ns (1.152 GHz). The bench prints the period it runs at, and the power run of sign-off shows 0.868 ns.
     - sign-off bench and power of the grade; ``make g1150-sim``
   * - DR-22
     - Marking every spare dont_touch breaks the build. A dont_touch cell takes no new connection: a clocked spare flip-flop on the root net stops the tree builder when it moves the pin to a leaf, and the later global connect skips every marked cell, so about 900 cells keep open supply pins.
     - serious
     - The spare script connects the supplies and ties every input before it marks the gates, their tie cells and tie nets dont_touch, and stops if a supply pin of a spare gate is still open. The spare flip-flops are never marked.
     - the base's flow through detailed routing in CI; sign-off grid (7 of 7) and LVS (7 of 7) in the base's whole sign-off (run spares-3)
   * - DR-23
     - A spare flip-flop outside the chains fails the project's scan check, which needs every scan flip-flop on exactly one chain, and a flip-flop that a fix later uses would be outside scan against the full-scan requirement.
     - serious
     - The spare flip-flops go in before the chains are stitched, with ``D`` on the tie net and ``SE`` on the scan enable net, are clocked by a leaf of the tree and chained by location, 8 to 20 on each core clock chain. Insertion delay and skew count them.
     - the project's scan chain check (18,317 of 18,317 scan flip-flops on one chain), the spare check (102 of 102 spare flip-flops chained and on ``clk``) and the scan shift through nine chains on the base (runs spares-2 and spares-3)
   * - DR-24
     - The bank channels are out of reach: a channel is 33.6 um deep and closed at the core edge, so a register at its closed end is at least 33 um from a cluster at the mouth.
     - serious
     - Two clusters in each of the nine channels, at a quarter and three quarters of its depth. The lattice's pitch is 16 um rather than 20, and the far cells get clusters of their own, because the distance is measured to each kind (Floorplan, Spare cells).
     - the spare check on the final DEF: 17.50 um at most to the nearest spare of each kind, 16.61 um to a cluster's centre (runs spares-2 and spares-3)
   * - DR-25
     - A fix built from the ``xp`` kinds on the flow's don't-use list misses 0.868 ns: ECO 1's lane patch built from them puts 144 ps between the old valid and ``out_clipped`` at SS.
     - serious
     - Every cluster has ``XOR2x1``, ``AND4x1`` and the other x1 and x2 kinds of the plan. ECO 1's lane patch maps to one cluster, with two gates after the old valid and one after the old clipped (Floorplan, Spare cells).
     - the mapping in the Floorplan document; the mapped patch has not been laid out or timed, which the next metal-only change does
   * - DR-26
     - The planned utilization with spares (58.6%, or 58.74% with DR-24 and DR-25) falls outside the project's floorplan check of 58 +/- 0.5%.
     - minor
     - The spares are placed after the floorplan, so the function's starting utilization stays 58.33%, and the spare check reports the spares' area beside it: 175.5 um², 0.54% of the core.
     - the project's floorplan check and the spare check on the base (runs spares-2 and spares-3)
   * - DR-27
     - Holding M1 fails the frozen check at the first spare used, because a new ``VIA12`` at an open spare pin counts as a change on M1, and ECO 1 saw its changes reach M1 to M6 with every layer held.
     - serious
     - ECO 2 holds V4, M5, V5, M6, V6 and M7 only. M1 may change by via landings, and the comparison of the GDS with 1.3's says whether the M1 mask differs.
     - sign-off frozen on ECO 2 (13 of 13 items, layers V4 to M7 unchanged, run eco2-7); the mask comparison, which finds M1 unchanged and M2, V1, V2, M3, V3 and M4 changed (run eco2-2)
   * - DR-28
     - Rerouting a changed net whole loses its wiring on the held layers. About a third of the base's signal wire is on M5 to M7, and lane 0's zero-flag net runs on M5 between its two ends.
     - serious
     - The layers of every candidate net were listed from 1.3's DEF before the insertion points were fixed (Floorplan, Metal-only ECO 2). A net that keeps its driver keeps its wiring and gets only a branch from one of its own M2 to M4 wires. A net that lost a load has the branch that served only that load cut back, never on a held layer, so lane 0's zero-flag net keeps its M5 run as a stub. Only nets left with no wire that serves a kept pin are routed whole, all of them on M2 to M4 before.
     - sign-off frozen on ECO 2 (run eco2-7); the splice's layer and connection check (10 nets routed whole, 12 branched, 5 cut back, every pin joined) and ``check_drc``, 0 violations on the final database (run eco2-2)
   * - DR-29
     - CI passes 30 minutes if ECO 2 runs after the base: 334 s are in hand, and the patched copy's function checks took 791 s on four CPUs for ECO 1 (run eco1-2).
     - serious
     - The patched copy's function checks need no layout and start with CI on the CPUs that release 1.0's build leaves idle. Only the metal stage, its checks and the netlist proof follow the base.
     - ``.ci/run`` from a fresh clone, timed (Releases, Building each release)
   * - DR-30
     - The dont_touch marks stop the edit and are lost afterwards: the tie nets are marked too, so the first disconnect stops, and a DEF carries no marks, so the database read back from the patched DEF has none and a later repair may remove spares.
     - minor
     - The patch clears the marks of each spare and its tie net for the edit and sets them again after it. The final stage sets every spare gate's, tie cell's and tie net's mark again after reading the spliced DEF and reports each one, and the spare check reads that report.
     - the ECO stage; the spare check on 1.4 (1,632 of 1,632 marks, run eco2-2), which fails on a missing or cleared mark
   * - DR-31
     - An unqualified revision OR fails equivalence: the read data register holds its value between accesses, so ORing the ``ID`` decode into its D sets bit 8 on an idle bus with ``apb_paddr`` at 0, where the RTL holds it. A decode built from spares takes about nine gates.
     - minor
     - The netlist keeps the decode as a net (word not 0) and the snapshot's load as a net and its complement, so the revision term is two spare gates: ``NOR2`` (word not 0, snapshot load) into an ``AO21`` with the read data term's load enable, ORed into the old D.
     - the proof of the patched and the final netlist against the patched RTL, which is not equivalent for a scratch patch with the term unqualified (``apb_prdata[8]``, run eco2-2); ``config,revision``, whose ``ID`` reads after reset, after an idle bus at address 0 and after a ``COUNT_POINTS`` read pass (run eco2-3), though the bench cannot see the unqualified term, since ``apb_prdata`` has no defined value between accesses (run eco2-5)
   * - DR-32
     - A one-word bypass saves little or breaks timing. Decided from registered state, it sees the word stage full in the cycle after a bypass, so the next pair goes into the FIFO and every word after it takes the macros until the skid idles for two cycles. Decided with ``m_spl_tready``, it puts the port on both spill macros' write enables, beside the read-enable branch that already holds +23.1 ps at SS.
     - serious
     - A bypass stage of two words: a word bypasses when the FIFO is empty and the stage's registered count is below two, the FIFO is read only when the stage is empty, and ``m_spl_tready`` only pops and loads the output register.
     - the spill macros' ports in the power table, 9.21 mW before and 0.26 mW (leakage) after the bypass (run power-3); ``m_spl_tready``'s paths to the read enables, the bypass stage and the output load by name in the port-path report at placement and at the final stage, with no path to a write enable or a stage load, and in sign-off's timing (run power-4)
   * - DR-33
     - The frame's last spill beat changes. ``word_last`` is set on the FIFO read and ``half`` on the FIFO write, so a pair bypassed one cycle before the frame end leaves without ``tlast``, and an extra empty beat with ``tlast`` follows; a bypassed lone last voxel leaves with both halves kept and a stale second voxel.
     - serious
     - ``tlast``, ``tkeep`` and the empty beat are decided when a word is loaded into the output register by either route, ``half`` is set when the skid sends a single voxel, and the Interface's empty-beat sentence no longer names the FIFO.
     - the spill comparison against 1.4, whose frame ends include last words bypassed, last words waiting in the macro's read register and lone last voxels, and the side bench's ``bypass_end``, ``lone`` and ``end_sweep`` cases (``make power-compare``, run power-5)
   * - DR-34
     - The locked bench cannot see a reordered spill stream. It checks each frame's spill as a multiset, so a bypass that passes a word still waiting in the word stage (A stalled, B read, C bypassed, sent A C B) passes all twelve runs, and a bench beside it does not count at a release.
     - serious
     - An own check in CI and ``make signoff`` drives 1.4's and 1.5's spill units from one random source and compares their beats in order, cycles ignored, and compares the banks cycle by cycle.
     - ``make power-compare``, which fails on a copy that lets a bypassed word pass a waiting one, on one that drops the last beat's ``tlast`` and on a bank that loses a merge (run power-5)
   * - DR-35
     - The savings were mis-estimated. 51.5 mW is about 16.6 port clocks a cycle, 2.9 of them in the spill FIFO, so the bypass saves at most 8.9 mW, the write split 4 to 5 mW and the read skip about 1 mW, since forwarding is rare on scan-ordered input.
     - minor
     - Each measure's saving was set from 1.4's per-instance power before it was built.
     - the expected savings (run power-1) against the power table of 1.4, each measure and 1.5 (run power-3)
   * - DR-36
     - The power breakdown counted leakage twice, since sign-off's four groups include it and sum to 123.4 mW.
     - minor
     - Groups are given with their leakage inside them.
     - the power table (runs power-1 and power-3)
   * - DR-37
     - Holding unchanged data in a register saves nothing, because its power is in the clock pin.
     - minor
     - Only a clock gate, with the synchronized reset in its enable where the register has a reset.
     - the register and clock rows of the power table (run power-3)
   * - DR-38
     - Clock margins are thin: slew 52.2 ps of 60 at TT and insertion 342.5 ps of 380 at SS. New gates or resized buffers can use them up.
     - minor
     - Named in the plan as margins to hold. The tree's buffers are not resized, and the spare flip-flops join the nearest leaf buffer of plain registers.
     - the own clock tree check and sign-off's clock check on 1.5 (runs power-4 and power-5)
   * - DR-39
     - ``REVISION`` was the metal revision of the base, which a new base breaks: 1.5 must read 1 for the locked bench, and later metal fixes on 1.3 and on 1.5 would both read 2.
     - minor
     - ``REVISION`` is the function revision: 0 up to 1.3, 1 on 1.4 and 1.5.
     - the locked bench's ``ID`` reads (``config,revision``) on 1.5's RTL and netlists (run power-4)
   * - DR-40
     - CI has no idle CPUs: all 15 are pinned in both phases, and the plan gave none to the sixth build or to the new RTL's function checks.
     - minor
     - Both get CPU sets of their own, and CI must stay under 30 minutes.
     - ``.ci/run`` from a fresh clone, timed (CI times)
   * - DR-41
     - Release 1.5's worst setup path at SS (+17.5 ps) runs from ``s_pts_tkeep[17]`` into the accepted-points counter through five hold buffers of about 108 ps, and was not listed among 1.5's weaknesses.
     - minor
     - Listed with its cause: the buffers on the port's stem serve the input slice's register, whose clock arrives 48 ps after the reference at FF. Counting from the input slice's registered beat is left as the first RTL change of a later release of the grade; no RTL change in 1.5.
     - run path-1 (the stem's loads timed at both corners); Releases, Known weaknesses
   * - DR-42
     - Six releases' parts of ``make signoff`` one after another no longer fit in a session, and three sign-offs at once exhaust the machine's memory (run signoff-10).
     - serious
     - ``make signoff`` runs the parts in two lanes, each on its own CPU set with eight threads, in the order of the ECOs' bases, records each step's wall time and peak memory, and lists every failure at the end. Key files are replaced by a rename, so two lanes that judge one key cannot race.
     - the whole run from a fresh clone (run signoff-11); ``make schedule-bad`` in CI, seen to fail on a scheduler that ignores failures
   * - DR-43
     - A run record quoted the equivalence tool by name with its verdict line.
     - minor
     - The records name the tool by its role ("the equivalence tool") and give its result in the project's words; tool names and messages stand in ``tools/`` alone.
     - a search of the repository outside ``tools/`` for the four tools' names
   * - DR-44
     - The macros' setup and hold times entered every corner as their typical view gives them (50 ps), because the constraints derated only the macros' delay arcs. Release 1.1's worst hold path (+7.9 ps at FF) ends on a spill macro's ``ren_in`` with that unguarded hold time.
     - serious
     - The macros' check derates are 1.10 early and late, since the timer scales a hold time by the early factor and a setup time by the late one: 55 ps of setup and hold at every input. They stand in ``constraints/vsf_macro.sdc``, which every sign-off configuration and the hand-off views read. Each released database meets them, so none is laid out again; layouts made anew with them failed clock and scan targets that the released ones meet.
     - run macro-1 (the check factors read off the library times, every release's macro inputs timed before and after, the new layouts' failures); each release's timing checks and view check with the derates (run signoff-12); every check of every release with them, from a fresh clone (run signoff-13)

Second review
-------------

A second review of the plan, by reading alone, found four more cases. Each was held against the design as it then stood.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - With ``MIN_COUNT`` at 2, voxels A and B of one bank and set arrive as A, B, A, B, ten points each. Every arrival evicts the other with a count of 1, every eviction is dropped, and both voxels vanish. The reference model followed the same rule, so the bench agreed.
     - serious
     - Each set carries a split mark, set by any eviction other than the flush. Only a flushed accumulator from an unmarked set is a whole voxel, and only a whole voxel is dropped. The rule stands in the specification and the model.
     - ``test=banks``
   * - SR-2
     - Port budgets taken from the ``clk`` pin leave the spill outputs 22 ps after 380 ps of insertion delay, and inputs that change at 0 ns need hold delay close to the whole insertion delay.
     - serious
     - Port budgets count from the mean clock arrival at the block's registers, with the sign-off SDC helper, and the integration notes state that the chip balances its clock to the block's pins with the insertion delay of the timing views.
     - setup and hold in the sign-off run at SS, TT and FF with the clock tree propagated
   * - SR-3
     - ``presetn`` falls just before the ``pclk`` edge that raises the APPLY request. The synchronizer's output falls between edges, so some bits of the applied set clear on that edge while the request flip-flop rises, and the core copies a mixed set.
     - serious
     - Two plain flip-flops follow each asynchronous reset synchronizer, so every register of a domain enters reset on the same edge, and the port gating uses the same signal. The core copies the applied set one ``clk`` cycle after its synchronized request.
     - reset scheme of the crossing check in sign-off, ``test=config``
   * - SR-4
     - ``presetn`` is released while ``rst_n`` stays low. A second APPLY waits for the acknowledge of a core in reset, so the APB bus hangs until ``rst_n`` rises, for good if the waiting processor releases it.
     - serious
     - While the core is in reset no handshake runs: APPLY updates the applied set and completes at once, and the core asks for the set when its reset ends. The design already behaved so, and the specification now states it.
     - ``test=reset``
