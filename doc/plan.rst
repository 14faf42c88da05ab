Design plan
===========

Dufftown-VSF is the voxelization and Morton-order sort front end of the streaming point cloud encoder. It accepts scan-ordered lidar points four per cycle, maps each point to a 42-bit Morton code, accumulates the points of one voxel in hashed SRAM banks, and sends the merged voxels in Morton order to the occupancy coder beside it. Voxels that arrive too late for the sorted stream leave on a spill stream for a second pass. The block is one flat level, ``vsf``, on ASAP7 with M8 and M9 removed, clocked at 1.05 GHz, with about 85,000 standard cells and 18 SRAM macros. What is seen at its ports and registers is given in the Interface specification, which this plan does not repeat.

Data flow
---------

Every unit takes one beat or one operation a cycle. Units hand data on with a valid bit and a stall, and the ports use AXI4-Stream and APB with registered ready and valid, so no path runs combinationally from one port to another.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
     - stages
   * - input slice
     - ``vsf_axis_slice``
     - two-beat skid buffer on ``s_pts_*``
     - 1
   * - voxelizer lanes (4)
     - ``vsf_lane``
     - subtract the origin, scale, clip to the box, interleave the code
     - 4
   * - beat merge
     - ``vsf_beat_merge``
     - merges equal codes of one beat, computes each bank
     - 1
   * - crossbar
     - ``vsf_crossbar``
     - a 4-entry queue for each bank, filled in lane order
     - 1
   * - banks (8)
     - ``vsf_bank``
     - read-modify-write of the accumulators with forwarding, collision, age and flush eviction, eviction queue
     - 4
   * - eviction collector
     - ``vsf_evict_collect``
     - up to four evictions a cycle from the eight banks, round robin; age epoch
     - 1
   * - averaging (4)
     - ``vsf_average``
     - mean intensity, pipelined division
     - 4
   * - sorter
     - ``vsf_bitonic4``
     - sorts up to four voxels by code
     - 2
   * - window
     - ``vsf_window``
     - sorted window, spill test, insert and emit in one cycle
     - 1
   * - output slice
     - ``vsf_axis_slice``
     - two-beat skid buffer on ``m_vox_*``
     - 1
   * - spill
     - ``vsf_spill``
     - four-voxel skid, 128 x 128 FIFO (with a two-word bypass from release 1.5), ``m_spl_*``
     - 2
   * - frame control
     - ``vsf_frame_ctrl``
     - frame end, flush, drain, configuration load
     -
   * - configuration
     - ``vsf_apb_regs``, ``vsf_config_cdc``
     - registers in the ``pclk`` domain, handshakes into the core, counters
     -
   * - wrappers
     - ``vsf_ram_128x64``, ``vsf_clock_gate``, ``vsf_sync``, ``vsf_reset_sync``
     - macro, clock gate, synchronizer and reset synchronizer cells
     -

The lanes, the merge and the crossbar's input register advance together on one stall signal, which is high when the crossbar can take the next beat. The collector, the averaging and the sorter advance together when both the window and the spill unit can take four voxels, each of which says so with a registered ready. Between these two groups the banks' queues and eviction queues absorb the difference in rate.

Banks
-----

Each bank holds 128 accumulators, direct mapped by the set, in a pair of 128 x 64 macros (87 of their 128 bits are used and the write mask is tied high). The valid bits are 128 flip-flops. The extra macro bit is the set's split mark, which records that the set has evicted a voxel before the frame end, so that ``MIN_COUNT`` drops only whole voxels. A walk over the 128 sets after reset clears the marks, as the flush does at every frame end. Each macro port is clocked through a clock gate of its own, enabled by the port's access, because the macro's clock pins draw most of its power whether it is accessed or not. The bank and set functions fold the whole code, so the eight voxels of a 2 x 2 x 2 cube, a plane of constant z and an axis-aligned line all spread over the eight banks.

A bank issues one operation a cycle: an update from its queue, or a scrub or flush operation in a free slot. Its stages are issue (both macros read at the set), read (macro data and forwarding), update (tag compare, merge, eviction decision) and write (both macros written, eviction queued; from release 1.5 the code's macro only on an install, as Power gives). The read stage forwards from three sources, newest first: the update stage, the write stage, and a register that holds the last completed write for one more cycle. The third source is needed because an operation issued three cycles after a write to its set is read on the same edge as that write, and the macro's read-during-write value is undefined. The result equals serial execution in arrival order.

The eviction queue has four entries and works by credit. Each issued operation takes a credit, which returns at the write stage if the operation evicts nothing, or when the collector takes its eviction. An operation that evicts nothing returns its credit four cycles after its issue, in time for that cycle's issue, so a bank that issues every cycle has all four credits out and misses one issue at each eviction, and an eviction never waits inside the pipeline. A credit that carries an eviction comes back five cycles after its issue at the earliest, so a bank whose every operation evicts issues at most four in five cycles.

The age epoch advances every ``AGE.TICK`` cycles and pauses while any bank is held by a full eviction queue, so a stamp difference can't wrap past ``AGE.LIMIT`` under back-pressure. The scrubber takes free slots and is granted one slot in every 16 cycles at least, so it visits each of the 128 sets within 2,048 cycles (32 epochs at the smallest tick of 64).

Window
------

The sorter delivers up to four voxels a cycle in ascending code order. In the same cycle the window compares each key with every entry and with ``last_emitted``. A key below ``last_emitted`` goes to the spill unit, and the others are inserted. The ``e`` smallest items of the entries and the inserted keys together move into the output register, so the output never goes backwards. New entry ``i`` is one of old entries ``i - 4`` to ``i + 4`` or one of the four keys, a 13-way select. Outside a drain ``e`` is the smallest of four, the free output credit and ``occupancy + n_inserted - EMIT_LEVEL``, where ``n_inserted`` counts only keys that pass the spill test, so the window keeps ``EMIT_LEVEL`` entries while keys spill. The insert must close in one period: split over two cycles, a key could arrive below an item already chosen for output, and the window would emit out of order.

The spill unit takes up to four voxels a cycle into a four-voxel skid buffer and writes one word of two voxels a cycle into a 128-word FIFO of two macros. From release 1.5 a bypass stage of two words stands beside the FIFO (Power). Its registered ready holds the sorter when the skid can't take a full group. A frame's spill rate is therefore at most two voxels a cycle, and with ``p`` points a voxel and a spilled share ``f`` the input is limited to ``2p/f`` points a cycle.

Frame end
---------

After a beat with ``s_pts_tlast`` the input stays closed while the front end empties. The frame control then starts the flush, in which every bank walks its 128 sets and evicts each valid entry. When every bank is idle and the collector, averaging and sorter are empty, the window drains and the spill unit closes its frame. The input opens again once both ``tlast`` beats have left, so the spill FIFO is empty at every frame start and needs no frame marks. The banks walk their sets side by side, one set a cycle, so the walk takes about 128 cycles however few entries are valid. From the accepted ``s_pts_tlast`` beat to ``m_vox_tlast`` the frame end takes about 150 cycles with few valid accumulators. Only many evictions make it longer, since the collector takes four a cycle and the spill stream two. With all 1,024 accumulators flushed and most of them spilling it takes about 520 cycles (both outputs ready). The workload's frames therefore hold 16,384 points or more, as a real scan does (about 100,000).

Memories
--------

All 18 macros are ``fakeregfile_128x64`` (128 words of 64 bits, one read and one write port, 8.36 x 33.6 um, pins on M4 along the left edge). Sixteen form the eight bank pairs and two form the spill FIFO. Each sits behind ``vsf_ram_128x64``. The kit ships no usable simulation model and only a typical Liberty view, so the project has its own model, and the macro's delays and its setup and hold checks carry a 10% derate at every corner, twice that of the cells. Figures that rest on that view are estimates. Read data appears 218 ps after the rising edge in the view, so 240 ps late and 196 ps early with the derate, and the inputs need 50 ps of setup and hold in the view, 55 ps with the derate. Synthesis and layout take the delay derate, and sign-off and the hand-off views add the check derate, so that the released databases keep the constraints that they were laid out with.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func`` period
     - ``shift`` period
   * - ``clk``
     - ``clk``
     - 0.952 ns
     - 10 ns
   * - ``pclk``
     - ``pclk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns

Uncertainty is 30 ps for setup and 8 ps for hold in every mode, with a 5% derate on cells and nets. In ``func`` both ``scan_en`` and ``scan_mode`` are 0, and in ``shift`` both are 1.

Each reset is caught asynchronously by two flip-flops with an asynchronous clear in its own domain, and two plain flip-flops of the same clock follow them, so that the domain's reset rises and falls only on clock edges. The functional registers take this reset synchronously, because no ASAP7 scan flip-flop has an asynchronous reset, and since it changes only on edges, every register of the domain enters and leaves reset on the same edge. Only the first two synchronizer flip-flops have an asynchronous clear, and ``scan_mode`` bypasses the synchronizer through a select built from cells. The synchronized reset is ORed into every clock gate's enable, so gated registers take their reset too. ``s_pts_tready``, ``m_vox_tvalid``, ``m_spl_tvalid`` and ``apb_pready`` are ANDed with the same reset, so no port completes a transfer while the logic behind it is in reset.

Configuration moves from ``pclk`` into the core by a four-phase request and acknowledge handshake with two-flop synchronizers. The applied set is held stable from the request until the acknowledge, and the core copies it into a pending register within three ``clk`` cycles of the synchronized request, which is less than one ``pclk`` period. The set goes into use at the next frame boundary, or at once between frames. After a core reset the core asks for the applied set, and the input stays closed until it is in use. Counters return to ``pclk`` the same way, as a snapshot held stable while its acknowledge is synchronized. These buses are qualified crossings, and every path between the clocks is bounded to one core period.

Timing budget
-------------

At SS, 0.63 V and 100 C a register-to-register stage has 952 ps, less 30 ps of uncertainty, 60 to 90 ps of scan flip-flop clock-to-output, about 25 ps of setup, local skew and the 5% derate. That leaves about 700 ps of logic and wire, or some 20 to 25 gate levels. Input ports leave about 540 ps after the 380 ps budget and are registered at the pins, and outputs leave the pins from registers or from a register ANDed with the synchronized reset. The critical paths are the window insert (four keys fanned out to every entry, 42-bit compares, rank and a 13-way select of 64 bits), the macro read path (218 ps plus 10%, then the forwarding compare and select), and the lane multipliers, which are split over two stages by hand.

Scan and clock gating
---------------------

Every register but the reset synchronizers is a scan flip-flop. The netlist is synthesized with plain flip-flops, which are swapped for their scan versions after the floorplan. Eight chains on ``clk`` and one on ``pclk`` are stitched by location after global placement, and no chain crosses a clock domain or ends on a synchronizer's first stage. The kit's scan flip-flop has only an inverted output, so each chain inverts at every stage. Shift runs at 100 MHz. Clock gates (``vsf_clock_gate``, test enable on ``scan_en``) sit on the window's groups of eight entries, each bank, the crossbar's queue groups, each lane, the spill unit and the APB registers.

Floorplan and clock tree
------------------------

The die is a 3:2 rectangle, long side east to west, with data flowing from west to east: points enter on the west edge beside the lanes, bank tiles line the north and south edges, the window and output slice sit in the east half of the middle band, voxels leave on the east edge, and the spill tile sits on the north edge with its port above it. The clock enters at the southwest corner and runs on a buffered trunk to a tap near the centre of the register mass. The Floorplan document derives the sizes, the power grid and the clock tree.

RTL freeze
----------

The RTL is frozen at commit 89a1260, with ``WINDOW_DEPTH`` at 14 and 84,951 cells by synthesis. The die and core outline was fixed from that netlist (Floorplan, Die and core). From the freeze on, a change to ``rtl/`` names its reason in its commit message and in a run record: a failing test, a report line or a row of the Design review. Timing that moves after the freeze is mended by a scripted ECO on the routed database, not by an RTL edit.

A functional change after release 1.0 is made as an ECO. The frozen RTL, bench and flow stay as they are, so that ``make`` rebuilds the 1.0 database byte for byte. The change is a set of patches in ``eco/`` that make applies to a copy, a scripted stage on the 1.0 routed database, and a sign-off configuration of its own with the same limits, a ``[frozen]`` table and its own goals: at most 100 cells added, no cell of 1.0 moved and at most 1,000 nets routed again. ECO 1, the clipping of points without a return, is release 1.1.

Power
-----

Release 1.5 is speed grade 1150 with the function of release 1.4, built anew on all layers with less power, and the base for later metal fixes with the spare plan of release 1.3. Release 1.4 draws 123.4 mW on the workload at TT (run signoff-8), and 1.5 must draw at most 111.0 mW on the same run and window. Before any change was built, sign-off's per-instance power of 1.4 was sorted by unit and by kind, and each measure's saving was set from it (run power-1). The macros' own ports draw 51.5 mW, 9.2 mW of it in the spill FIFO, and the registers 25.4 mW, most of them in the banks behind a clock gate that is open nearly every cycle. Each measure is a patch of its own (``power/measureN_*.patch``), applied after ECO 1 and ECO 2, and only cycles that the Interface specification leaves free change. ``REVISION`` stays 1. On routed layouts of their own, the bypass saved 8.4 mW, the write split 4.8 mW and the clock gates 7.5 mW, and 1.5 draws 102.4 mW (runs power-3 and signoff-9).

The spill unit has a bypass stage of two 128-bit words beside the FIFO macros, each word with its own clock gate. A word from the skid goes into the stage when the FIFO is empty and the stage's registered count is below two, and into the FIFO otherwise. The FIFO is read only while the stage is empty, and the word already read from the macros goes to the output register ahead of the stage, so words leave in the order of spilling. A steady stream keeps one word in the stage, so the FIFO macros are clocked only after ``m_spl_tready`` has held the stream back. ``m_spl_tready`` pops the stage and loads the output register, but it reaches neither the stage's nor the macros' write enables, which come from registered state and the skid. A one-word stage decided from registered state alone would send most words back into the macros, and one decided with ``m_spl_tready`` would bring the port to the write enables.

The last word of a frame is marked when it leaves the FIFO or the stage for the output register with ``end_frame`` high and the skid, the FIFO and the other route empty, and ``half`` is set when the skid sends a single voxel. The beat with ``tkeep`` zero is sent only when no spilled word is left in the unit and the frame's ``tlast`` has not yet been sent, so every frame still ends with exactly one ``tlast`` beat on ``m_spl_*``.

Each bank keeps the 42-bit code in its high macro and the sum, count, flags, age stamp and split mark (45 bits) in its low macro. Only an install changes the code, so the high macro is written only by an update that does not merge. A merge, an age eviction and the flush write the low macro alone. Both macros are still read by every operation, and forwarding is unchanged. A read skip, of the code macro for an empty set or of both for a forwarded entry, would save about 0.6 mW on the workload and would put the valid bit's 128-way select on the read clock gates' enables, so it is not built.

Registers that load rarely on the workload but sat on an open clock now have clock gates of their own: each of the four slots of a bank's eviction queue, loaded only as the tail, the write stage's slot, loaded only with an operation, and the recent slot, loaded only with a write, and in the core the pending and applied configuration sets and the counter snapshot. A gated register that has a reset takes the synchronized reset in its gate's enable, as the other gates do. The clock tree is left to its builder, since its slew and insertion margins (52.2 ps of 60 ps at TT and 342.5 ps of 380 ps at SS in release 1.3) leave no room for smaller buffers.

The bypass stage sits in the spill tile's channel beside the FIFO's pins, so the channel's keep-out allows 75% of its area to cells in place of the banks' 50% (Floorplan). The changed spill unit and banks are compared with release 1.4's by an own check (Verification), since the locked bench checks each frame's spill as a multiset.
