power-2: the first layouts of release 1.5, and the spill channel
================================================================

Each measure of release 1.5 is a patch of its own, and ``make power-gds P_STEP=N`` builds the copy with the first N measures (run power-3). The first layouts, with the spill bypass alone (step 1) and with every measure (the whole of 1.5, before the clock gates of the eviction queue took their final form), were placed and routed with 1.3's flow unchanged. Both stopped at global routing with overflow left after the flow's extra rounds:

.. code-block:: text

   step 1   Overflow: 5 tracks on 5 gcell edges      at (207.5, 106.0) to (208.1, 108.9) um
   1.5      Overflow: 2 tracks on 2 gcell edges      tightest area (205.2, 134.5) (207.5, 136.8) um: 105%
   1.4 built anew with the same flow (step 0): no overflow, tightest area 98% at (218.9, 118.6) um

The tightest areas lie over the east macro of the spill tile (x 203.4 to 211.8 um), where only M5 to M7 are free. The bypass stage adds 256 registers between the skid and the output register, and both of those face the FIFO's pins in the tile's channel. With the channel's keep-out at 50%, the placer put 131 of the stage's 259 registers and 64 of the 128 output registers east of the tile, so their wires back to the channel and up to the ``m_spl_*`` pins above it crossed the east macro:

.. code-block:: text

   u_spill.g_stage      259 registers: 128 in the channel, 131 east of the tile
   u_spill.m_spl_tdata  128 registers:  64 in the channel,  64 east of the tile

Two changes of the spill channel's keep-out were each taken to global routing, with every other setting as in 1.3:

.. list-table::
   :header-rows: 1

   * - spill channel
     - design
     - global route
   * - keep-out at 75% of the channel's area
     - 1.5
     - no overflow; setup +11.7 ps at SS and hold +6.7 ps at FF in the flow's report
   * - no keep-out
     - step 1
     - 2 edges over, at (218.3, 21.1) and (218.3, 111.2) um on the east side

With no keep-out the channel filled with other logic and the overflow moved to the east edge, so the spill channel's keep-out allows 75% and the bank channels keep 50% (``power/flow.patch``, Floorplan, Release 1.5). Every later layout of 1.5 and of its steps routed with no overflow.

The first layouts that routed were then judged by sign-off and by the own checks, and four faults followed from the same change, the new clock gates in the west strip and the banks.

.. code-block:: text

   sign-off, first routed layout
   FAIL  clocks   slew/func/TT: 71.162 ps (at most 60), spare_3_sdfh0/CLK; 14 of 18591 pins over
   FAIL  rtl      read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   sign-off, second routed layout
   FAIL  slack    setup/func/SS: -0.000879 ns (at least 0), m_spl_tready to u_spill.u_ram_low.u_macro/ren_in
   FAIL  clocks   port_skew/func/SS/clk: 0.051945 ns (at most 0.0434), u_in_slice.m_data[15]$_DFFE_PP_/CLK
   own checks, second routed layout
   clk_insertion_delay_ps 397.5 (at most 380) FAIL
   clk_skew_ps 87.5 (at most 60, register latencies from 310.0 to 397.5) FAIL
   pins_apb_test_west_of_banks 95/103 (west of the bank row at 33.480 um, not scan_out[0]) FAIL
   spare_cluster_distance_um 21.47 (at most 20, farthest g_bank[5].u_bank._3593_) FAIL

* The eviction queue's slots were written as one array from four gated processes, which the RTL check's reader keeps as a memory with four write clocks. Each slot is now a register of its own behind its gate, with the array only read.
* As in 1.3, each spare flip-flop leaves the core clock net before the tree is built and joins a leaf net of plain registers after it. 1.5 gates the configuration's copies and the banks' slots, which had been plain registers, so the leaf of the nearest plain register could be driven from up to 96 um away: ``spare_3_sdfh0`` at x = 3.0 um hung on a buffer at x = 72.4 um with 14 other spares. Each spare flip-flop now joins the leaf whose buffer is nearest to it.
* The trunk's tap is the centre of the sinks on the core clock net. With the west strip's configuration registers behind gates, it moved from (120.3, 70.8) um in 1.3 to (133.9, 73.5) um. The branch to the lanes then ran more than the clock net repair's 139 um, which put a ``BUFx3`` of 61 ps on it, so the lanes, the input slice, the configuration and bank 0 took their clock 60 to 88 ps after the rest. That raised the mean register latency, to which the port budgets are referred, and the input slice's port registers stood 52 ps from it. The tap now counts each gate as the registers behind it and lies at (112.6, 75.7) um, and the repair buffers only wires over 300 um. A trial with the repair change alone gave 365.8 ps of insertion and 56.7 ps of skew, and both together 350.7 ps and 48.9 ps, on the trial layout of step 3.
* The west strip lost about 680 cells of enable logic to the configuration's gates, so the bank row, sized from it, moved 1.7 um west, past eight of the south pins, which keep 1.0's places. The row now also starts east of those pins, at 35.208 um as in 1.2 to 1.4.

The setup miss on ``m_spl_tready`` had the same cause: the input budget counts from the mean register latency, which the late west raised. With the tap moved, the final layout's own checks read 344.2 ps of insertion and 32.5 ps of skew at SS, the spare check passes (102 clusters, the farthest cell 16.60 um from a centre), every pin group passes, and the port paths in the flow's report read:

.. code-block:: text

   m_spl_tready        setup_slow_ps 22.6  hold_fast_ps 21.0
   spill_ready_ren_in  setup_slow_ps 23.0  hold_fast_ps 21.8
   spill_ready_bypass  setup_slow_ps 35.5  hold_fast_ps 29.3
   spill_ready_load    setup_slow_ps 28.3  hold_fast_ps 65.1
   spill_ready_wen_in  paths 0
   spill_ready_stage_load  paths 0

The starting utilization is 57.42% against the floorplan's 58 +/- 0.5%, because 1.5 keeps 1.0's outline and its clock gates replace about 3,700 enable cells. The floorplan and spare checks of 1.5 print that figure as waived, with its reason, where the other releases judge it.

At placement, with ideal clocks and estimated wires, the same report (``make power-port-paths PATHS_STAGE=3_place``) read:

.. code-block:: text

   s_pts_tvalid  setup_slow_ps 60.4  hold_fast_ps 26.3
   m_spl_tvalid  setup_slow_ps 43.9  hold_fast_ps 76.1
   m_spl_tready  setup_slow_ps 62.4  hold_fast_ps 19.3
   spill_ren_in  setup_slow_ps 92.7  hold_fast_ps 19.3
   spill_gate_enable  setup_slow_ps 170.3  hold_fast_ps 47.1
   spill_ready_ren_in  setup_slow_ps 92.7  hold_fast_ps 19.3
   spill_ready_bypass  setup_slow_ps 62.4  hold_fast_ps 63.2
   spill_ready_load  setup_slow_ps 170.3  hold_fast_ps 47.1
   window_insert  setup_slow_ps 33.8  hold_fast_ps 33.8
   spill_ready_wen_in  paths 0
   spill_ready_stage_load  paths 0

Sign-off names the worst path of each corner: at SS ``m_spl_tready`` to the spill read gate at +23.6 ps, against +23.1 ps in 1.3, and at TT and FF ``m_spl_tready`` to ``u_spill.u_ram_low.u_macro/ren_in`` at +84.1 and +117.7 ps, the worst setup paths of those corners (run signoff-9).

