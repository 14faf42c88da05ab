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

The first whole sign-off of the development build (run power-4) then found the clock slew of 14 spare flip-flops over the limit, 71.2 ps at TT for ``spare_3_sdfh0``. As in 1.3, each spare flip-flop leaves the core clock net before the tree is built and joins the leaf net of the nearest plain register after it. Release 1.5 gates the configuration's copies and the banks' eviction slots, which had been plain registers, so the nearest plain register of some clusters was now clocked from a leaf buffer up to 96 um away: ``spare_3_sdfh0`` at x = 3.0 um hung on a leaf buffer at x = 72.4 um with 14 other spares. Each spare flip-flop now joins the leaf net, among those of plain registers, whose buffer is nearest to it (``power/flow.patch``, ``flow/cts.tcl``).
