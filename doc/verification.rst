Verification
============

The self-checking testbench ``vsf_tb`` drives the block through its ports only and judges it against the Interface specification. It consists of these files:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``model/vsf_model_pkg.sv``
     - the reference model: voxelization, the beat merge and the accumulation rules of the Interface specification (section Accumulation) executed serially in arrival order, with the split mark of each set, the ``MIN_COUNT`` drop of whole voxels, the 1,023 count limit and the frame-end flush
   * - ``model/vsf_model_run.sv``
     - a top that runs the model alone on the hand-worked frames of ``tests/cases/model``
   * - ``tb/vsf_stimulus_pkg.sv``
     - the stimulus generators, each a method of one class
   * - ``tb/vsf_tb.sv``
     - clocks, port drivers, monitors, scoreboard, APB master and the test sequences
   * - ``tb/vsf_reset_checks.sv``
     - the port rules around each reset, checked in every run from any start state

The generators are class methods rather than module functions because the simulator inlines a module function at every call site. With the code fold's bit loops copied into each call, the bench took 13 minutes to build. As class methods it builds in about two and a half minutes.

The model runs with aging disabled, where the voxels of a frame depend only on the points and the configuration. For each frame it gives the multiset of voxels that ``m_vox_*`` and ``m_spl_*`` must carry together, the number of clipped points and the number of dropped evictions. Which voxels spill depends on timing, so the model predicts only the union of the two streams.

Every set of the model has a split mark, clear at the start of each frame. An eviction by collision or by the count limit sets it and is always sent. A flush eviction from a set without the mark is the whole voxel, and only such a voxel is dropped when its count is below ``MIN_COUNT``.

Checks
------

The monitors sample every port on the rising edge of its clock. Inputs are driven on the falling edge, and every input is driven from time 0. Both resets are asserted from time 0 for the minimum length. Nothing is judged before two edges of each clock have passed in reset, so a random or all-ones start state is allowed. Every run makes these checks:

* Together, the voxels of ``m_vox_*`` and ``m_spl_*`` equal the model's multiset for each frame.
* Codes on ``m_vox_*`` never fall within a frame.
* Every spilled voxel lies below the largest code sent on ``m_vox_*`` in the same frame.
* Each stream has exactly one ``tlast`` beat per frame, and neither sends one before the input frame has ended.
* No beat is accepted after an input ``tlast`` beat until both output ``tlast`` beats have been sent.
* ``tkeep`` is packed from the low end, and a beat with no voxel carries ``tlast``.
* ``tdata`` (kept bytes), ``tkeep``, ``tlast`` and ``tvalid`` stay stable while ``tvalid`` is high and ``tready`` low.
* ``s_pts_tready``, ``m_vox_tvalid`` and ``m_spl_tvalid`` are low on every ``clk`` edge on which the core is in reset, and ``apb_pready`` on every ``pclk`` edge on which the APB registers are. The windows are given below.
* ``s_pts_tready`` is low on the first 132 ``clk`` edges after ``rst_n`` rises, because the core first runs on the fifth edge and each bank then clears the split marks of its 128 sets.
* ``STATUS.CORE_RESET`` reads 1 from the fifth ``pclk`` edge after ``rst_n`` falls until the second after it rises, and 0 from the fifth after it rises until the second after it falls again.
* A read of ``COUNT_POINTS`` whose access phase falls where ``STATUS.CORE_RESET`` is surely 1 ends at once with ``apb_pslverr``. One that ends with ``apb_pslverr`` must have seen the core reset, and one that was waiting when the core reset was surely seen must end with ``apb_pslverr``.
* An access whose setup phase falls while the APB registers are in reset completes on the sixth ``pclk`` edge after ``presetn`` rises.
* ``apb_pslverr`` is raised for unknown addresses, writes to read-only registers, reads of ``CONTROL`` and out-of-range values, and a refused write leaves the register unchanged.
* Shadow writes and reads complete without a wait state when their setup phase falls outside every APB reset window.
* Counters read after ``COUNT_POINTS`` agree with the points accepted, the model's clipped and dropped counts, the voxels seen on each stream and the ``m_vox_*`` frames.
* No control output (``s_pts_tready``, ``m_vox_tvalid``, ``m_spl_tvalid``, ``m_vox_tlast``, ``m_spl_tlast``, ``apb_pready``, ``apb_pslverr``) is unknown once the first reset has ended. This check can only fail in the four-state run, because Verilator has two states.

With aging enabled the model cannot predict the splits, so a frame is checked for conservation instead. For every code the counts of its voxels add up to the points of that code, and the flags to their OR, unless the code sent nothing at all and has fewer points than ``MIN_COUNT``. Such a code is a whole voxel that was dropped, and the number of them is the expected growth of ``COUNT_DROPPED``. Every mean lies between the lowest and highest intensity of the code's points. The stimulus keeps each code below 63 points, so no count saturates.

A core reset drops the frame in flight and the counters from the scoreboard as ``rst_n`` falls. Transfers on the edges before the core enters reset still complete, so the bench takes them as handshakes but does not score them. The stability rule for a waiting output beat holds on the first two edges and is lifted from the third. After the reset the scoreboard takes the applied set, as the core does. A frame that starts while an APPLY handshake is in flight may use either set, and the model keeps both candidates until the frame ends.

Reset windows
-------------

The bench numbers the clock edges that follow each edge of a reset pin and derives from the Interface specification (section Resets) where each domain is in reset. A domain's reset falls just after the second edge after its pin falls and rises just after the fourth edge after the pin rises. The third and the fifth edge apply only when the pin changes within a setup or recovery window. The bench places every reset edge an eighth of a ``clk`` period after a falling ``clk`` edge and at least 50 ps from any ``pclk`` edge, and the simulations have no delays, so the earlier edge applies and every window below is exact.

.. list-table::
   :header-rows: 1

   * - item
     - edges after the pin falls
     - edges after the pin rises
   * - ``s_pts_tready``, ``m_vox_tvalid``, ``m_spl_tvalid`` (``clk``) and ``apb_pready`` (``pclk``)
     - normal on 1 and 2, low from 3
     - low up to 4, free from 5
   * - ``STATUS.CORE_RESET`` (``pclk`` edges after ``rst_n``)
     - 0 on 1 and 2, either on 3 and 4, 1 from 5
     - 1 on 1 and 2, either on 3 and 4, 0 from 5
   * - APB access set up in reset
     - waits
     - completes on 6

``STATUS.CORE_RESET`` keeps the window of two to four ``pclk`` cycles that the Interface specification gives it. An access in flight when ``presetn`` falls completes if ``apb_pready`` is high on the first or second edge and is otherwise lost. If the master still holds it when the reset ends, it is taken as an access that starts in the reset. Processes woken by a ``pclk`` edge take its number from the simulation time, because the monitor may not yet have counted it.

A run prints ``BENCH PASS`` as its last line only if every check held and at least one frame was checked. Otherwise it prints ``BENCH FAIL`` and calls ``$error``. A watchdog ends a run after 3 ms of simulated time, and every wait for frames, beats or an APB access has its own limit.

Start state and assertion enabling
----------------------------------

``make sim-starts`` runs the bench from random and all-ones register values, and ``make sim-x`` from unknown ones. A domain's state is defined only from the first edge on which its registers are reset. Before that edge its synchronized reset can be high or unknown while the pin is already low.

The assertions of the RTL apply from the first edge of their clock on which the module's synchronized reset is low. Each module with assertions sets a flag on that edge, in code that synthesis does not read (``ifndef SYNTHESIS``). An assertion is disabled while the reset is low and until the flag, as sampled before an edge, is set. After the first reset edge only the reset disables it, as before, so no cycle of grace is added.

``tb/vsf_reset_checks.sv`` checks the port rules of the Interface specification (section Resets) from any start and in all runs, whatever the test does. ``s_pts_tready``, ``m_vox_tvalid`` and ``m_spl_tvalid`` must be low on each ``clk`` edge, and ``apb_pready`` on each ``pclk`` edge, on which the domain is surely in reset. That is from the third edge after the pin falls, or the fourth when the fall comes less than 50 ps before an edge or on it, up to the fourth edge after the pin rises. The pins are low from time 0, which counts as a fall on an edge, because a pin that is low from the start gives the synchronizer no edge and its catch flip-flops then clear only on the first clock edge. Edges with ``scan_mode`` high are not judged, since the pins then drive the resets directly. A run also fails when a pin rises before the minimum reset length of the Interface specification. The module reports through assertions, which stop a Verilator run and make the four-state run exit with an error.

Workload
--------

The workload is the synthetic rotating scan of the Interface specification (section Throughput), with these values:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - beams
     - 32, elevations evenly from -15 to +15 degrees
   * - azimuth step
     - 0.2 degrees, points ordered by azimuth and then by beam, four to a beat
   * - range
     - 25 - 15 cos(2 azimuth) m, so 10 m at 0 degrees and 40 m at 90 degrees
   * - coordinates
     - x, y and z in units of 1 cm, rounded to nearest
   * - intensity and flags
     - intensity (37 beam + 11 column) mod 256, flags 1 << (beam mod 8)
   * - configuration
     - ``ORIGIN`` (-4096, -4096, -2048), ``SCALE`` 0x000A on each axis (about 25.6 cm voxels), box and thresholds at their reset values
   * - frames
     - two frames of 512 columns (16,384 points each), columns 0 to 1,023
   * - outputs
     - always ready

The scale 0x0014 (about 12.8 cm voxels) gives the model only 1.22 points per voxel over these frames, so the workload uses 0x000A, which gives 2.12. ``FIGURE points_per_cycle`` is the number of points accepted, divided by the cycles from the first accepted beat to the last, both included. The run fails below 3.0 points per cycle, or below 2.0 points per voxel.

Runs
----

Sign-off runs each entry of ``tests/cases/bench_runs.txt`` once, with ``+period_ns`` appended. ``make sim`` runs them all, and ``make sim-NAME`` runs one. Speed grade 1150 runs the bench of ECO 1 at 0.868 ns (``make g1150-sim``, and sign-off's bench check on ``signoff/vsf_1150.toml``). Every run passes there, each log prints ``clk period 0.868 ns``, and the workload reaches 3.441 points a cycle, the same cycle count as at 0.952 ns because the bench counts in cycles.

.. list-table::
   :header-rows: 1

   * - run
     - content
     - review findings
   * - ``workload``
     - The rotating scan above.
     - DR-02, DR-05
   * - ``banks``
     - In each bank, operations on one set at distances 1, 2 and 3, merging and colliding, with and without an older entry, as single beats and packed into one beat. Random operations on three sets of one bank and of three banks. One bank at one operation a beat, which must take at least 0.95 operations a cycle, and four evicting operations a beat in one bank. A 16 x 16 plane of constant z and a 256-voxel line along x, which reach all eight banks and must each take at least 3.0 points a cycle. Voxels of 100 points, of exactly 1,023 points and then one more, of 1,200 points and of 70 single-point updates. ``MIN_COUNT`` at 3, 0 and 1,023. In every bank, one code of 800 points of intensity 255 whose set is revisited one, two and three operations after its last write, so that its 18-bit sum passes 65,536 and 196,608. At ``MIN_COUNT`` 2, two codes of bank 3, set 45 arriving in turn ten times each: every arrival evicts the other code with count 1, each code must leave exactly ten points in ten records, and ``COUNT_DROPPED`` must not grow. Then a lone point in a set of its own, which must be dropped and counted, and with aging on (``TICK`` 64, ``LIMIT`` 1) a point that leaves by age followed by a second point of the same code, which must leave as two records of one point.
     - DR-01, DR-02, DR-03
   * - ``window``
     - Empty frames, alone and three in a row, a frame of partial ``tkeep`` groups only, and a frame clipped whole. ``EMIT_LEVEL`` at 4 and at ``WINDOW_DEPTH - 4`` with disordered evictions. At both limits, a window holding ``EMIT_LEVEL`` entries in an open frame must send nothing, and with one more it must send exactly its smallest. The window filled to its depth behind a stalled ``m_vox_*``, and filled by a flush of all 1,024 accumulators from four starting levels. One code evicted again and again at the count limit, where no voxel equal to ``last_emitted`` may spill. Descending codes, four a cycle below ``last_emitted``, with ``m_spl_*`` ready 20% of the time: at least half must spill, and one frame must spill an odd number. Long stalls on each output, apart and overlapping. At ``EMIT_LEVEL`` ``WINDOW_DEPTH - 4``, two keys a beat landing among the largest entries, with counts of one to three and ``m_vox_*`` ready all, half and a quarter of the time. One key a beat with counts of two and three at both limits and ``m_vox_*`` ready all, 60% and 30% of the time, and the spill FIFO filled behind a 3,000-cycle stall of ``m_spl_*``. Scan-ordered beats of four points that make one to four keys each at ``WINDOW_DEPTH - 4``, which must each take at least 3.0 points a cycle.
     - DR-04, DR-10, DR-12
   * - ``backpressure``
     - With aging on (``TICK`` 64, ``LIMIT`` 3), ``m_vox_*`` and then ``m_spl_*`` stalled for 17,000 cycles, beyond 256 epochs. ``LIMIT`` 1 with both outputs ready half the time. Scrubs among single operations on three sets of one bank. The two age timing checks described below. A 3,000-cycle stall on both outputs with aging off, checked exactly.
     - DR-11, DR-01
   * - ``config``
     - Reset values, refused addresses and accesses, values at both sides of each limit, unlisted bits and ignored address bits. ``EMIT_LEVEL`` 63 refused, then APPLY and a frame, which would never emit had the value been taken. APPLY in mid-frame with twelve shadow writes during the handshake: the frame keeps its set and the next frame takes the applied one. An APPLY behind one in flight must wait. The counter snapshot holds until ``COUNT_POINTS`` is read. An APB reset of the minimum length falling after each ``pclk`` edge from three before to three after an APPLY completes, where the APPLY differs from the set in use in origin, scale, box and ``MIN_COUNT``. The probe frame after each must match the old set or the whole new one.
     - DR-07, DR-10
   * - ``reset``
     - A core reset in mid-frame after an unapplied shadow write, with ``STATUS.CORE_RESET`` and a ``COUNT_POINTS`` read during it (``pslverr`` at once), a beat offered through the reset and in the first cycle after it, and a ``COUNT_POINTS`` read right after. APPLY during a core reset. An APB reset alone in mid-traffic with a ``COUNT_POINTS`` read in flight and a read in the first ``pclk`` cycle after it, while the core keeps its set until APPLY. Both resets together in mid-traffic. A core reset with ``scan_mode`` high for its first half. A core reset while the core is idle and open, where ``s_pts_tready`` must stay high on the first two ``clk`` edges, and one with both outputs stalled and the spill FIFO full, where both valids must stay high on the first two edges. Collisions in all 1,024 sets and a core reset in that frame, after which 1,024 lone points at ``MIN_COUNT`` 2 must all be dropped, so the marks must have been cleared. ``STATUS`` reads completing on each of the ``pclk`` edges 1 to 6 after ``rst_n`` falls and after it rises, and ``COUNT_POINTS`` reads set up on the edges 0 to 5 after it falls. Reads due on the edges 1 to 3 after ``presetn`` falls, of which the first two must complete with the shadow's value, and reads set up from five edges before to four after ``presetn`` rises, which must end by the sixth edge with the reset value. ``presetn`` released while ``rst_n`` is held low, then a ``STATUS`` read set up in the APB reset that must show the core reset, and two APPLY writes with a shadow change between them. Each must complete without a wait state, because no handshake runs while the core is in reset, and the probe frame after ``rst_n`` rises must use the second set.
     - DR-06, DR-08
   * - ``sweep_core``, ``sweep_apb``, ``sweep_both``
     - The core reset, the APB reset and both at the minimum length, asserted in each ``clk`` cycle of the APPLY handshake (measured first, plus eight cycles) and in every second cycle of the counter snapshot and of the reload that follows a core reset. Each reset is followed by a probe frame that tells the sets apart.
     - DR-06, DR-07, DR-08
   * - ``random`` with seeds 1, 2 and 3
     - 24 frames of random kinds (empty, tiny, scan slices, clusters, descending codes, damaged ``tkeep``) with random gaps, ready rates and stall bursts, and random legal configurations between frames and in mid-frame. Seed 3 adds resets of each domain and of both in mid-traffic.
     - all of the above

An accumulator last updated at cycle t may leave by age from (``LIMIT`` - 1) ``TICK`` cycles after t. It must have left by ``LIMIT`` ``TICK`` + 2,048 cycles, because the scrubber visits every set within 2,048 cycles. The age timing check in ``backpressure`` uses ``TICK`` 256 and ``LIMIT`` 16, with a margin of 64 cycles for the path to the ports. Five high codes must reach ``m_vox_*`` within these bounds. Eight low codes must then spill within them. A second check uses ``TICK`` 64 and ``LIMIT`` 200, where an epoch of 62 cycles would age a voxel out 400 cycles early, which is 336 cycles before the earliest legal time. After five evictions at ``EMIT_LEVEL`` 4 have raised ``last_emitted``, 32 low codes in sets spread over seven banks must spill no earlier than 12,736 cycles after the first was accepted, and all within the upper bound.

The minimum reset holds a reset low until 24 ``clk`` and 4 ``pclk`` rising edges have passed. Reset edges are placed an eighth of a ``clk`` period after a falling edge and at least 50 ps from any ``pclk`` edge, so that no reset edge lands on a clock edge.

``make sim-x`` runs ``reset`` in the simulator with four states (see ``tools/``). ``make sim-starts`` runs every entry from two random start states and from all ones in Verilator, as the gate-level runs of sign-off do on the netlists.

Reference model run
-------------------

``make model`` runs the model alone on each file of ``tests/cases/model`` and prints the multiset of evicted voxels and the three counts of every frame. Each file holds settings, beats and the results worked out by hand from the Interface specification, and the target fails on any difference.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``merge.txt``
     - two points merged in one beat and a third in the accumulator, rounding of the mean half up
   * - ``collision.txt``
     - two codes of bank 0, set 0 in turn, kept at ``MIN_COUNT`` 2 because the set is marked, then a lone point in the next frame, dropped
   * - ``limit.txt``
     - 1,023 points in one accumulator, one more evicting them (count shown as 63), the last point kept from the marked set
   * - ``split.txt``
     - the split voxel of ``banks`` in small: two codes of bank 1, set 9 in turn, six records, none dropped
   * - ``whole.txt``
     - a whole voxel of one point dropped at ``MIN_COUNT`` 2, one of two points kept, two points clipped
   * - ``folds.txt``
     - bank and set folds of five codes, origin and a scale of one half with a clipped negative result

A file holds ``beat`` lines of up to four points ``x,y,z,intensity,flags`` (with ``xN`` to repeat a beat), ``origin``, ``scale``, ``box`` and ``min_count`` settings, ``expect`` lines and ``end`` to close a frame. ``fold CODE BANK SET`` checks the folds of one code. With a wrong expected mean in ``split.txt`` and a wrong dropped count in ``limit.txt``, in scratch copies, the target failed and named both differences.

Results
-------

These figures were measured in Verilator on the RTL with ``WINDOW_DEPTH`` 14, at a period of 0.952 ns, one run at a time, by ``make sim``. The cycles of ``window`` and ``backpressure`` are those of the bench of run mutants-1, which added directed cases to both, and their times are from before that run.

.. list-table::
   :header-rows: 1

   * - run
     - time (s)
     - cycles
     - figures
   * - ``workload``
     - 0.30
     - 10,490
     - ``points_per_cycle`` 3.441, ``spill_fraction`` 0.980, ``points_per_voxel`` 2.120
   * - ``banks``
     - 0.41
     - 23,153
     - one bank 1.000 operations a cycle, 0.895 with four a beat into one bank, three in four of them evicting, plane 4.000 and line 4.000 points a cycle
   * - ``window``
     - 1.16
     - 79,303
     - 3.230 points a cycle with one, two, three and four keys a beat
   * - ``backpressure``
     - 1.77
     - 94,702
     - ``age_out_cycles`` 4,731 (bounds 3,840 to 6,244), ``age_first_out_cycles`` 12,931 (earliest 12,736)
   * - ``config``
     - 0.45
     - 16,146
     -
   * - ``reset``
     - 0.85
     - 23,121
     - ``reset_ready_cycles`` 141
   * - ``sweep_core``
     - 1.27
     - 52,381
     - APPLY handshake 48 cycles, snapshot 30 cycles
   * - ``sweep_apb``
     - 1.35
     - 56,488
     - APPLY handshake 48 cycles, snapshot 28 cycles
   * - ``sweep_both``
     - 1.56
     - 63,730
     - APPLY handshake 48 cycles, snapshot 30 cycles
   * - ``random``, seed 1
     - 0.76
     - 30,380
     -
   * - ``random``, seed 2
     - 0.38
     - 19,534
     -
   * - ``random``, seed 3
     - 0.88
     - 33,652
     -

The twelve runs take 8.6 s together (``make sim``). All twelve passed. ``make sim-starts`` passes all 36 runs, from two random start states and from all ones, and the four-state run passes with no assertion failure (run reset-1). Sign-off's coverage check reached 926 of 926 lines and 335 of 335 branches on this bench (run mutants-2).

The reset run reads ``s_pts_tready`` as 1, 1, 0, 0, 0 on the five ``clk`` edges after ``rst_n`` falls, and ``STATUS.CORE_RESET`` as 0, 0, 0, 1, 1, 1 on the ``pclk`` edges 1 to 6 after ``rst_n`` falls and 1, 1, 1, 1, 0, 0 after it rises. A read due on the third edge after ``presetn`` falls is lost, and reads set up in an APB reset end on the sixth edge after its release. In ``config``, the APPLY was lost when ``presetn`` fell three edges before its completion and completed in the six other cases, and every probe frame matched the old set or the whole new one.

Each check was seen to fail. In scratch copies of the RTL, each of the following faults made at least one run fail:

* the bank's third forwarding source removed, and its second,
* the 1,023 limit taken as 1,022,
* ``MIN_COUNT`` compared with ``>`` instead of ``>=``,
* a code equal to ``last_emitted`` spilled,
* ``s_pts_tready`` not gated by the core reset,
* an ``EMIT_LEVEL`` or ``AGE.LIMIT`` one above its limit accepted,
* the pending set loaded only when the core is idle,
* the core open before its first configuration,
* every spill word marked as two voxels,
* the rounding of the mean, and the sign of the scale's low byte,
* the frame counter and the order of the counter snapshot,
* ``EMIT_LEVEL`` off by one,
* bit 1 of the age tick counter stuck at 0 and at 1,
* the key valid left out of the window's key-before term and its entry valid out of the entry-before term,
* one term of the window's output select,
* the valid bit of the bank's last-write forwarding slot stuck at 1,
* the window's ready look-ahead one entry too early and one too late.

The four-state run fails when ``m_spl_tlast`` loses its reset.

These faults were tried against the split marks and the reset timing of this revision:

.. list-table::
   :header-rows: 1

   * - fault in a scratch copy
     - runs that failed
     - first error
   * - every eviction below ``MIN_COUNT`` dropped, as before the split mark
     - ``banks``, ``config``, ``reset``, ``sweep_core``
     - the frame's voxels do not match the model
   * - one plain stage in the reset synchronizers
     - all
     - an access set up in reset ended 5 edges after ``presetn`` rose, and in ``reset`` ``s_pts_tready`` fell before the second ``clk`` edge
   * - three plain stages in the reset synchronizers
     - all
     - an access set up in reset ended 7 edges after ``presetn`` rose, and ``s_pts_tready`` was high on the third edge after ``rst_n`` fell
   * - the core opened without waiting for the banks
     - all
     - ``s_pts_tready`` rose 40 cycles after ``rst_n``
   * - no clearing walk after a reset
     - all
     - the same, and with that check off, 1,024 lone points were sent after the reset


Own checks
----------

``make scan-shift`` shifts 256 random bits through every chain of the final netlist. It compares each output with its input after the chain's length, inverted where the chain has an odd number of stages. ``make targets`` measures the targets that sign-off does not: clock insertion delay and skew, the SLVT share, the strap track share, shapes above M7 in the GDS, and the floorplan and scan targets. Each was seen to fail on a deliberately damaged copy of its input. The clock target reads the parasitics that the hand-off extracts from the final DEF as sign-off does, and counts latency from the clock pin, at SS and FF (run clock-1). The floorplan target holds the die and core to the frozen outline and the die area to its goal, and failed on a widened die (run flow-7). ``make handoff-check`` checks the hand-off views and reads them back in a top (run handoff-1). ``make frozen-check`` holds the rebuilt final DEF of the frozen design byte for byte to that of release 1.0 and failed, as it should, on a wrong hash. ``make signoff`` runs all of these, the equivalence proof of the final netlist and the four-state and start-state runs before the sign-off of the frozen design, and then the same checks on ECO 1 before its own sign-off: the targets on the ECO layout with the scan chains of 1.0, the scan shift through the ECO netlist, the proof of that netlist against the patched RTL, the patched copy's four-state and start-state runs, and the 1.1 views.

The base of release 1.3 adds the spare check (``tests/targets/spare_cells.py``), which ``make targets`` runs on any layout that has the spare script, and which the hand-off check runs again against the list of spares. On the final DEF it counts the spares of each cluster by kind against the plan's mix, follows every spare gate input and spare flip-flop ``D`` to its cluster's tie net and every gate output to nothing, traces the chains to find each spare flip-flop on exactly one of them with its clock from ``clk`` and its ``SE`` from ``scan_en``, measures the Manhattan distance from every function cell to the nearest cluster centre and to the nearest spare of each kind, and reports the spares' area beside the function's starting utilization. ``make targets-spares-bad`` runs it on seven copies of a good layout, each with one fault (a cell of another kind, an input off its tie net, an output driving a net, a flip-flop off its chain, a cluster moved out of reach, another starting utilization, a wrong row in the list), and passes only if each copy fails on the verdict that its fault breaks and the good inputs pass (run spares-2). ``make signoff`` runs the grade's and the base's own checks, the same set as the grade's with the spare check and the list of spares added, before their sign-offs.

Not covered
-----------

Aging is checked for conservation and for the timing of two idle cases. The pause of the epoch while a bank waits for eviction queue space cannot be seen at the ports, so the long stalls in ``backpressure`` check only that no point is lost or doubled.

Which voxels spill is not predicted. The spill rule is checked at the end of each frame: every spilled code must lie below the largest code sent on ``m_vox_*`` in that frame. Under ``m_vox_*`` back-pressure, the larger code can still wait in the output register when the spilled voxel leaves, so the check is not made at the time of each transfer.

The bench's APB master releases an access that an APB reset has lost, so an access held across the reset is not run. No read of ``COUNT_POINTS`` is set up in an APB reset either. The check that an access set up in the reset ends on the sixth edge would reject one, since such a read ends only once its snapshot handshake ends.

The probe frames of the sweeps and of the APB reset case in ``config`` tell the sets apart by origin, scale, box and ``MIN_COUNT``. They cannot detect a mixed ``EMIT_LEVEL``, which changes only the split between the streams.

Beats of four points that each make one key or more run at 0.808 beats a cycle at every ``EMIT_LEVEL`` from 4 to ``WINDOW_DEPTH - 4``, so the window depth is not the limit. The Interface specification gives no rate for such streams apart from the three points a cycle of scan-ordered input, which they meet with 3.230.

The split marks after a core reset are checked only by the 1,024 lone points of ``reset`` and by the runs from random start states. Scan shift and capture are covered by the scan shift script, not by this bench.

Mutants
-------

Sign-off's mutant check of this bench catches 28 of 30 mutants over all modules and 18 of 20 in control logic (run mutants-2 in the run record mutants-1). ``split_rate`` in ``window`` catches the ready look-ahead term for a shift of six, because two spilled and two kept keys a beat with ``m_vox_*`` ready one cycle in two must still give 3.0 points a cycle. ``every_order`` catches count bit 1 of entries 0 and 1 in output slot 3. Each of these was also rebuilt alone in a copy of the RTL. Four survivors remain. Each was rebuilt alone and passes all twelve runs. The equivalence tool left 0, 28 and 108 undecided on the block and on wrappers of the window and the spill unit (run mutants-1), so ``make mutant-proofs`` proves them with the open property checker instead (run mutants-3). Each proof runs the real RTL of its unit, with the ports that its neighbours drive left free, the clock free and the core reset free after the first edge in reset, and shows by k-induction that the signal the mutant changes never differs from the mutated one where the unit uses it. The sorter and window carry the lemmas that the sorter's stages and the window's entries are in order, that every valid entry is at or above ``last_emitted`` and that ``ready`` leaves room for four keys; the spill unit carries the skid and FIFO bounds and the same room in ``ready``. The proofs hold in functional mode (``scan_en`` low), as the bench runs. Each property also runs on a reachable instance of its mutant (entry 3 in place of 11, entry 2 in place of 6, lane 0 in place of 2), where it must fail, and cover statements reach key 1 taken with ten entries, four keys spilled while entry 6 is held, and three voxels in the skid. The three are therefore equivalent mutants, which no test can catch; they stay on sign-off's list of survivors.

.. list-table::
   :header-rows: 1

   * - survivor
     - stimuli
     - status
   * - window, ``key_valid[1]`` stuck at 0 against entry 11
     - ``deep_ranks``: the window at 14 entries behind a stalled ``m_vox_*`` at ``EMIT_LEVEL`` ``WINDOW_DEPTH - 4``, then keys that rank among entries 10 to 13, one and four a beat
     - equivalent, proved: a key enters only while the registered ``ready`` holds the window at 10 entries or fewer
   * - window, count bit 1 of entry 6 into slot 2 stuck at 0
     - ``every_order``: keys leaving with the smallest entries in every order, with ``m_vox_*`` always ready and ready one cycle in two and in three
     - equivalent, proved: entry 6 reaches slot 2 only behind four spilled keys, and no entry lies below ``last_emitted``
   * - spill skid, ``popped == 1`` stuck at 1 for lane 2
     - ``skid_holds``: spilled keys from lanes 1 to 3 alone, two and three a beat, with ``m_spl_*`` taking a word in sixteen cycles
     - equivalent, proved: with a full FIFO and two voxels held ``ready`` is low and the skid is not clocked
   * - age tick count, bit 1 stuck at 0 while the epoch is paused
     - ``age_under_holds``: 768 low codes under one-cycle bank holds every sixth cycle at ``TICK`` 64 and ``LIMIT`` 200
     - not equivalent; it runs the epoch fast only under hold patterns that the ports have not produced


ECO 1
-----

ECO 1 clips a point whose return flags are all zero (Interface specification, Voxelization). The frozen bench in ``tb/`` stays as it is for release 1.0. The bench of ECO 1 is ``eco/bench.patch``, which ``make eco1-src`` applies to a copy together with the RTL and model patches, and the ECO's sign-off configuration runs it from there. Sign-off takes at most twelve bench runs, so ``+test`` takes a list and the new cases ride on three of the twelve runs.

.. list-table::
   :header-rows: 1

   * - run
     - cases
   * - ``banks,no_return``
     - A zero-flag point alone in each lane, beside three kept points in each lane, and in all four lanes of a beat. A kept code that shares its beat with zero-flag points of the same code, for all 16 lane masks and with zero-flag intensities of 255 against kept ones of 20 or less, so that a merge that takes the clipped point's intensity, count or flags is seen. One kept point with zero-flag points of its code at ``MIN_COUNT`` 2, which must be dropped. Every single flag bit, 0x01 and 0x80 among them, in every lane, all kept. Frames of zero-flag points only, one with partial ``tkeep`` groups, one of a single beat that carries ``tlast``, and one outside the box, each ending with one ``tlast`` beat on each stream and ``COUNT_CLIPPED`` equal to its points. The lane and merge cases again at ``EMIT_LEVEL`` 4 with both outputs ready 30% of the time.
   * - ``window,no_return_window``
     - A frame of kept points whose ten codes with the top bit clear are evicted by collision at ``EMIT_LEVEL`` ``WINDOW_DEPTH - 4``, so the window holds ten entries of the open frame when its empty ``tlast`` beat is taken 300 cycles later, and no voxel may have left on either stream by then. The first beat of the next frame must be on the bus on the following edge and not be taken. The window sends at most four voxels a cycle, so at least six of the entries are still in it as that frame arrives. The next frame holds points with no return only, on the held codes, or kept points of intensity 20 or less and points with no return of intensity 255 in each beat of a held code, ending with a beat of no return only. Both kinds are run with both outputs ready, with ``m_vox_*`` stalled for 2,000 cycles from the ``tlast`` edge, and with both outputs ready 30% of the time, where the frame of no return is one beat with ``tlast``. Every held entry must leave on ``m_vox_*``, at least six of them after the next frame arrived, and the next frame's first beat must be taken only after exactly one ``tlast`` beat on each stream.
   * - ``reset,no_return_load``
     - Zero-flag points queued during a core reset, the first taken on the edge where ``s_pts_tready`` rises, with ``COUNT_CLIPPED`` exact after the reset. Clustered and descending traffic with one point in four zero-flag under 30% and 40% ready and 3,000 cycles with both outputs stalled. The scan workload with one point in sixteen zero-flag at 50% ready, and a frame with aging on.
   * - ``random``
     - About one present point in sixteen has zero flags, drawn from a random source of its own, so that each seed's frames are otherwise those of 1.0. The run fails if no point had zero flags.
   * - ``workload``
     - Fails if any of its points has zero flags, so its throughput and spill share stay comparable with 1.0.

Each case is judged by the model and the counters, and the directed ones also by the exact voxel of each code and the growth of ``COUNT_CLIPPED`` and ``COUNT_DROPPED``. On the frozen RTL the patched bench fails (run eco1-2): ``banks,no_return`` with 186 errors, ``reset,no_return_load`` with 1,177 and ``random`` seed 1 with 21, while ``workload`` passes. In scratch copies of the patched RTL, zero flags clipped only in lane 0, a zero-flag point dropped but not counted, one counted but still merged, the flags taken one stage early, and flag bit 7 ignored each made the zero-flag cases and all three ``random`` seeds fail (with the cases as runs of their own, before they moved into ``banks`` and ``reset``).

On the patched copy, sign-off's bench, coverage and mutant checks pass with the kit's bars (run eco1-2): the workload gives 3.441 points a cycle with a spill share of 0.980, as in 1.0, and the mutant check leaves the four survivors of 1.0 above and no other. The back-pressure, scan and aging cases of ``no_return_load`` are judged by the model and the counters only.

The Interface specification (section Frame end) keeps ``s_pts_tready`` low until both ``tlast`` beats of a frame have left, so a frame that arrives behind held entries waits at the input until the window has drained. ``no_return_window`` checks that the beat is offered while the entries are held and taken only after the drain. Whether the entries are in the window or already in the output register is inferred from the window's rate of four voxels a cycle and its ``EMIT_LEVEL`` rule, and cannot be seen at the ports. On a copy of the patched sources with the RTL of 1.0, ``window,no_return_window`` failed with 69 errors, all in ``no_return_window``: each frame behind the held entries sent voxels for its points with no return, and ``COUNT_CLIPPED`` did not grow. The rest of ``window`` passed there. In a scratch copy of the bench, two codes more than ``EMIT_LEVEL`` made the placement checks fail with voxels sent before the ``tlast`` beat, and a pause of three cycles before the next frame's first beat made them fail with the beat not offered on the edge after it. The check that the next frame's first beat waits for both ``tlast`` beats was not seen to fail, because it would take a faulty copy of the RTL.


ECO 2
-----

ECO 2 clips a point whose return flags have bits 7 and 6 both set (noise) and sets ``REVISION`` (``ID[15:8]``) to 1 (Interface specification, Voxelization and Registers). Its bench and model are ``eco/eco2/bench.patch`` and ``eco/eco2/model.patch``, which ``make eco2-src`` applies after the patches of ECO 1, the grade and the base of 1.3, and the sign-off configuration of release 1.4 runs the bench from that copy. The generators of ECO 1 take the kind of clipping flags as a setting, so the cases of no return run again with noise flags, 0xC0 with random low bits. Every run expects ``REVISION`` 1 in the ``ID`` read after its first reset. The new cases ride on four of the twelve runs.

.. list-table::
   :header-rows: 1

   * - run
     - cases
   * - ``banks,no_return,noise``
     - The cases of ``no_return`` again with noise points in place of the points of no return: alone in each lane, beside three kept points and in all four lanes of a beat, for all 16 lane masks beside kept points of the same code, at ``MIN_COUNT`` 2, frames of noise only (with partial ``tkeep`` groups, of one ``tlast`` beat, and outside the box), and the lane and merge cases at ``EMIT_LEVEL`` 4 with both outputs ready 30% of the time. Then every flag byte in every lane, each point with a code of its own, so that 0x80, 0x40, 0x7F and 0xBF must each give a voxel of one point and every byte from 0xC0 up must give none. Every mix of kept, no-return and noise points of one code in a beat (81 beats, clipped points of intensity 255 against kept ones of 20 or less). Two frames back to back whose ``tlast`` beat and first beat hold kept and noise points of the same four codes, each frame judged by its own voxels. These three again at ``EMIT_LEVEL`` 4 with both outputs ready 30% of the time, and the flag bytes with both outputs stalled for 2,000 cycles in mid-frame.
   * - ``window,no_return_window,noise_window``
     - The frames behind held window entries of ``no_return_window`` again with noise points.
   * - ``reset,no_return_load,noise_load``
     - The cases of ``no_return_load`` twice more, with noise points and with either kind at random: points queued during a core reset, clustered and descending traffic under 30% and 40% ready with a 3,000-cycle stall of both outputs, the scan at 50% ready, and a frame with aging on.
   * - ``config,revision``
     - ``ID`` read first after an APB reset, a core reset and both, with the bus idle at a non-zero address. During a core reset, and after a ``COUNT_POINTS`` read refused there. Set up in an APB reset, where it must end on the sixth edge after ``presetn`` rises. After refused writes of 0xFFFFFFFF and 0, at byte addresses 1 to 3, after 1 to 16 idle cycles with ``apb_paddr`` at 0, after ``COUNT_POINTS`` reads with and without such idle cycles, and while a frame runs. ``MIN_COUNT``, ``STATUS``, ``BOX_X`` and ``COUNT_CLIPPED`` read after idle cycles at address 0 must keep their values. Every ``ID`` read must give exactly 0x5646 in [31:16], 1 in [15:8] and ``WINDOW_DEPTH`` in [7:0].
   * - ``random``
     - One present point in sixteen has flags that clip it, drawn from the source of ECO 1, now half with no return and half noise. The run fails if either kind is missing.
   * - ``workload``
     - Fails if any of its points is clipped by its flags.

Each directed case is judged by the model and the counters, and also by the exact voxel of each code and the growth of ``COUNT_CLIPPED`` and ``COUNT_DROPPED``. On the patched copy, sign-off's bench, coverage and mutant checks pass (run eco2-3). The twelve runs take 8.3 s together, the workload gives 3.441 points a cycle with a spill share of 0.980, coverage stays at 926 of 926 lines and 335 of 335 branches, and the mutant check catches 28 of 30 and 18 of 20 and leaves the four survivors of 1.0 above. No mutant of that draw falls on the noise term or on ``REVISION``.

On the RTL of release 1.3 every run of this bench fails (run eco2-4): each on the ``ID`` read after its first reset, ``config,revision`` on its 30 ``ID`` reads, and the runs with noise points on their voxels and counters as well, ``banks`` with 1,132 errors, ``window`` with 70, ``reset`` with 1,850 and the three ``random`` seeds with 25, 17 and 24. On 1.3's final netlist, sign-off's gate-level check ran the same bench from three random starts and from all ones, and every run failed from every start with the same counts. In scratch copies of the patched RTL, noise clipped in lane 0 only, bit 7 alone clipping, and a noise point counted but still merged each made ``banks``, ``window``, ``reset`` and all three ``random`` seeds fail, and ``REVISION`` at 0 made all twelve runs fail (run eco2-5). So did a revision bit kept in a flip-flop that an idle cycle at address 0 sets, whether it follows the idle address or holds until the APB reset, because every run reads ``ID`` first after a reset with the bus idle elsewhere, and ``config,revision`` reads it after each reset, after ``COUNT_POINTS`` reads and while a frame runs.

In the netlist the revision bit is one more term in the D input of ``prdata_q[8]``, qualified by the register's own load enable, because the read data is held between accesses (Floorplan, Metal-only ECO 2). With the term unqualified, an idle bus with ``apb_paddr`` at 0 sets the bit. This fault was built into a scratch copy of the RTL as a set of ``prdata_q[8]`` whenever the address decodes to ``ID``, and all twelve runs passed on it (run eco2-5). The register is loaded again in the setup phase of every access, so the bit set on the idle bus is gone before any ``apb_pready``, and the Interface specification gives ``apb_prdata`` no value between accesses. The bench cannot see this fault, which is left to the equivalence proof of the netlist against the RTL.

``make eco2-sim-x`` and ``make eco2-sim-starts`` pass on the patched copy, and ``make eco2-model`` passes its six hand-worked files (run eco2-6). The four-state run is ``reset`` alone, as for 1.0 and ECO 1, so no noise case runs in four states. No hand-worked model file was added for the noise rule, as none was for ECO 1. The rule is one term in the model, and the directed cases judge every flag byte against exact voxels.

Own checks of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is judged by the checks of 1.3 on its own layout, run in the patched copy with the base's floorplan, placement, scan chains and reports (``make signoff-eco2`` runs them all before its sign-off), and by three more:

* The splice (``eco/eco2/splice.py``) fails if the new wiring of any net uses a layer above M4 or a via above V3, or if a changed net's pins do not lie on one piece of metal. It failed as it should on a tie net whose pruning had cut the wire to a spare flip-flop's ``D`` pin, which has an M2 shape (run eco2-1).
* The mask comparison (``make eco2-masks``, ``tests/targets/gds_masks.py``) compares the GDS of 1.4 with that of 1.3 layer by layer with KLayout's XOR, and passes only if M1, V1, M2, V2, M3, V3 and M4 alone differ, every cell of 1.3 is drawn at its place, and every layer has a name. It lists the masks that differ, which the views hand off as ``vsf_masks.txt``, and notes for each M1 difference whether a V1 lands on it. ``make targets-masks-bad`` builds copies of 1.3's GDS with one fault each: an M5 rectangle added, a V4 cut removed, a text added on M4's label layer, an inverter moved by one site, an unnamed layer, a renamed top cell and a truncated file each fail, and an added M3 rectangle, a widened M1 landing and an identical copy pass with the masks that they change.
* The spare check, told the used spares (``used_spares.txt`` of the patch stage) and the final stage's report of dont_touch marks, lists each used spare with its nets and requires it to stand as a fixed cell of its planned master and place, exempts it alone from the tied-input and open-output rules, and requires every spare gate, tie cell and tie net to carry its mark. The spare flip-flops carry none, as in 1.3. ``make targets-spares-bad`` adds cases with a used spare missing or moved, a rewired spare not listed, an unused spare untied and a mark cleared or missing, and each fails.

On the layout of run eco2-2 all of them pass, with the scan shift through the nine chains of 1.3 on the ECO netlist and the proof of that netlist against the patched RTL. ``make eco2-gates-x`` runs the four-state reset run on the ECO netlist, which passes there and fails on 1.3's netlist at its first ``ID`` read (run eco2-8). The proof is not equivalent for 1.3's final netlist and for a scratch patch whose revision term is not qualified by the read's load enable (run eco2-2).

Release 1.5
-----------

Release 1.5 changes the spill unit and the banks for power (Design plan, Power) and keeps 1.4's function at the ports and registers. Its RTL is 1.4's with the three measure patches, and it is judged by the locked bench, model and runs of 1.4 unchanged, on the patched RTL, on the synthesized netlist and on the final netlist. Coverage and mutants come from the locked bench alone, and no mutant survives in the new logic (run power-4).

The locked bench checks each frame's spilled voxels as a multiset, so it cannot see a spill stream in the wrong order or a word lost in the bypass stage. An own check, ``make power-compare`` (``tests/power``), compares the changed units with release 1.4's and runs in CI and in ``make signoff``:

.. list-table::
   :header-rows: 1

   * - part
     - stimulus
     - judged
   * - spill units
     - 1.4's unit, renamed, and 1.5's from one random source: groups of zero to four voxels at each unit's own ``ready``, frame ends, core resets in one frame of eight, and ``m_spl_tready`` high, toggling every cycle, random, or low for 150 to 750 cycles so that the FIFO fills and drains; 2,000 frames for each of five seeds
     - every word against the spilled voxels in order, then both units' beats (kept data, ``tkeep``, ``tlast``) in order with cycles ignored; a frame whose words were not all shown on the port when ``end_frame`` rose must end on its last word with ``tlast`` in 1.5, and may end either way in 1.4
   * - banks
     - 1.4's bank and 1.5's from the same inputs: colliding sets and codes, runs that reach the count limit, aging and ``MIN_COUNT`` changed per frame, flushes, held evictions and resets; five seeds
     - every output port in every cycle; a run fails if a kind of operation never occurs
   * - side bench of ``vsf``
     - directed cases: ``m_spl_tready`` toggling every cycle, random readiness, the FIFO filling and draining through the bypass, a last word bypassed just before the frame end, a lone last voxel, core resets with two, three and six words waiting, a merge followed by an install on the same set, and frame ends swept against stalls
     - the spill stream word by word in its bank's eviction order, the voxel stream in code order, both against the reference model
   * - bad copies
     - a spill unit whose output register takes the bypass stage ahead of the word read from the FIFO, one whose last bypassed word loses ``tlast``, and a bank whose merge no longer writes the sum
     - each must be rejected by the comparison, and the check fails if one is not

The unit comparisons assume what the top guarantees: ``end_frame`` rises at least one cycle after the unit takes the frame's last group, frames are at least four cycles apart, and a core reset lasts at least 24 cycles. The bank comparison drives one bank (bank 5) with ``test_en`` at 0, and compares the eviction data only while a bank asserts ``ev_valid``. Everything runs in two states; the four-state and start-state runs of the locked bench on 1.5's RTL and final netlist stand beside it.
