Integration notes
=================

``vsf`` is hardened as one flat block and handed to chip integration as a placed and routed macro with abstract, timing and layout views. These notes give what the chip top must provide and what it can rely on.

Views
-----

``make handoff`` writes the views below to ``build/handoff`` from the final routed database, and ``make handoff-check`` checks them (run handoff-1). Each Liberty view is written in a session that loads only its own corner, from the functional constraints without the neighbours' driving cells, which the chip's own timing supplies. The views hold the block's derates in their setup and hold checks, the macros' 10% on their own setup and hold times included (``constraints/vsf_macro.sdc``), and leave them out of their delay arcs (clock to output and the clock tree). The chip must therefore derate the ``vsf`` instance as any cell, by 5% early and late on cell and net delays, and must not derate its checks. Timing through the macros rests on their typical-only view and is an estimate.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``vsf.gds``
     - cells merged, macros as black boxes, no shape on M8, M9, V7 or V8
   * - abstract
     - ``vsf.lef``
     - pins on their edge layers (M4 west and east, M5 north and south), obstructions on M1 to M7 over the whole block, supply pins as the whole M7 straps, each feed point on a strap of its net
   * - timing
     - ``vsf_ss.lib``, ``vsf_tt.lib``, ``vsf_ff.lib``
     - one session a corner, from constraints without the driving cells
   * - netlist
     - ``vsf.v``
     - the routed netlist that the equivalence check proves, fillers and decaps left out
   * - parasitics
     - ``vsf.spef``
     - extracted from the final DEF as sign-off extracts them
   * - constraints
     - ``vsf_func.sdc``, ``vsf_shift.sdc``
     - both modes as the timer read them, budgets written against their reference registers, sourcing no other file

Read back into a top of one ``vsf`` with the neighbours' drivers, loads and budgets, each view gives the slack of the block's own report within 2 ps on one arc of every interface at SS, TT and FF (run handoff-1).

Releases
--------

Release 1.0 is the frozen design, and its views come from the final database of the frozen flow (``build/flow/6_final``). Release 1.1 is ECO 1 on that database: ``make eco1-handoff`` writes its views to ``build/eco1/handoff`` from the ECO database (``build/eco1/flow/7_eco``) by the same rules, and ``make eco1-handoff-check`` checks them. Nothing changes for the chip at the ports. The pins, their order and shapes, the outline, the clock tree, the scan chains and the placement of every cell of 1.0 are those of 1.0, and the supply straps and feed points are unchanged. ECO 1 changes only what a point with all return flags zero does (Interface specification, Voxelization), with 20 cells in the four voxelizer lanes. Every value of the 1.1 Liberty views lies within 0.1 ps of the 1.0 view of its corner, and the area grows by 1.75 um², so a top that met timing with 1.0 takes 1.1 in its place (run eco1-1).

Speed grade 1150, release 1.2, runs ``clk`` at 0.868 ns (1.152 GHz) with the same ports, pins, pin order, outline and feed points as release 1.0 (sign-off's frozen check, run 1150-6), so it can take the place of 1.1 on the chip. What the chip sees differently:

* The clock: ``clk`` at 0.868 ns, with the port budgets outside the block of 380, 380 and 520 ps unchanged, so a port path inside the block has 488 ps of the cycle where it had 572 in 1.1. ``pclk`` and the shift mode are unchanged.
* The Liberty timing: every cell is placed anew, so each corner's view differs from that of 1.1 and a top must be timed again with it. The clock tree is shorter: ``clk`` arrives at the registers 289.1 to 307.3 ps after the pin at SS (insertion 321.9 ps with the macros, skew 18.2 ps) and 179.3 to 198.1 ps at FF, against 367.2 ps of insertion in 1.1. The port budgets count from the mean register arrival, 297.9 ps at SS. ``pclk`` arrives 99.4 to 105.6 ps after its pin at SS (run 1150-6, ``make g1150-targets``).
* The power and drop: 122.9 mW at TT on the workload at 0.868 ns against 114.8 mW at 0.952 ns, about 176 mA on each rail, and a drop from the feed points of 2.50% on VDD and 2.83% on VSS, which leaves 0.50% and 0.17% of the 3% to the chip's grid (run 1150-6).

Its views come from ``build/g1150/flow/6_final`` by ``make g1150-handoff`` into ``build/g1150/handoff``, and ``make g1150-handoff-check`` checks them with the top clocked at 0.868 ns: each corner's Liberty view reads back within 1.9 ps of the block (run 1150-6). The tables below give 1.0 and 1.1; the grade's figures are those above.

Release 1.3 is speed grade 1150 placed anew with 102 clusters of spare cells (Floorplan, Spare cells), the base on which later fixes are made in metal alone. It has the function, clocks, ports, pins, pin order, outline and feed points of release 1.2 (sign-off's frozen check, run spares-3), so it takes the place of 1.2 on the chip. What the chip sees differently:

* The Liberty timing: every cell is placed anew, so each corner's view differs from that of 1.2, and a top must be timed again with it. ``clk`` arrives at the registers, the spare flip-flops included, 308.0 to 342.5 ps after the pin at SS (insertion 342.5 ps, skew 34.6 ps), against 289.1 to 307.3 ps in 1.2, and 188.4 to 215.9 ps at FF. The port budgets count from the mean register arrival, 317.1 ps at SS. The macros' clock pins lie 283.6 to 300.2 ps after the pin at SS. ``pclk`` arrives 94.9 to 99.4 ps after its pin at SS (run spares-2, ``make spares-targets``).
* The power and drop: 123.4 mW at TT on the workload, 0.5 mW more than 1.2, and a drop from the feed points of 2.33% on VDD and 2.86% on VSS, which leaves 0.67% and 0.14% of the 3% to the chip's grid (run spares-3). The spare gates' inputs are tied, so they only leak, and the spare flip-flops are clocked and load the tree.
* The list of spares: ``vsf_spares.txt`` among the views gives each spare cell's instance, kind, placed corner, orientation, cluster, tie net and, for a spare flip-flop, its scan chain. It is written from the final DEF by ``flow/spare_list.py`` and checked against the layout by the hand-off check.

Its views come from ``build/spares/flow/6_final`` by ``make spares-handoff`` into ``build/spares/handoff``, and ``make spares-handoff-check`` checks them with the top clocked at 0.868 ns: each corner's Liberty view reads back within 2.34 ps of the block (run spares-3).

A metal-only fix on release 1.3 uses the spares in this way. The fix is made on the base's routed database: each spare gate that it uses has the tie connections of the inputs it needs cut and new wires to its inputs and output, and a spare flip-flop takes its ``D`` from the fix and keeps its clock, scan enable and chain. The layers that change are those of the signal wires and their vias, V1 and M2 to M7 with V2 to V6. Everything below V1 stays as the base has it: the cells, their places and their own layers up to M1, the fill and decap cells, and the supply rails. The supply straps on M5 to M7 and the clock trunk stay too. The fix's sign-off configuration then holds the base with a ``[frozen]`` table that starts from the base's final DEF and keeps ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement`` and ``base_layers``, so that no cell of the base is added, removed or moved and the base layers are those of 1.3; a layer that the fix does not touch at all can be listed under ``layers`` as well. A fix that needs more than the spares near it, or a new cell, is not metal-only and needs new base masks.

Release 1.4 is ECO 2, made in metal alone on release 1.3 (Floorplan, Metal-only ECO 2). It has the clocks, ports, pins, pin order, outline, feed points, cells, placement and clock tree of 1.3, and V4 to M7 are those of 1.3 (sign-off's frozen check, run eco2-7), so it takes the place of 1.3 on the chip. What the chip sees differently:

* The function: a present point whose return flags have bits 7 and 6 both set is clipped like a point without a return (Interface specification, Voxelization), and ``ID[15:8]`` reads 1, the new ``REVISION`` field, where 1.0 to 1.3 read 0. Software tells the releases apart by it.
* The masks to order: M2, V1, V2, M3, V3 and M4 are new; every other mask, M1 included, is that of 1.3 (``vsf_masks.txt`` among the views, run eco2-2).
* The Liberty timing: the cells and the clock tree are those of 1.3, so ``clk`` arrives at the registers as in 1.3 (insertion 342.5 ps and skew 34.6 ps at SS), and the changed nets lie inside the block. The port paths move by less than a picosecond (``m_spl_tvalid`` +62.0 ps at SS against +62.9 ps), and each corner's view reads back within 2.34 ps of the block (run eco2-2). A top timed with 1.3 is timed again with the 1.4 views.
* The power and drop: 123.4 mW at TT on the workload, and a drop from the feed points of 2.33% on VDD and 2.86% on VSS, as 1.3 (run eco2-7). The six used spares now switch with their nets.
* The list of spares marks the six used ones with the gate that each now is, and the change list (``vsf_changes.txt``) names each used spare with its inputs and output and each net added or changed.

Its views come from ``build/eco2/flow/7_eco`` by ``make eco2-handoff`` into ``build/eco2/handoff``, and ``make eco2-handoff-check`` checks them with the top clocked at 0.868 ns. ECO 2 used six of the 1,428 spare gates, in five of the 102 clusters (``spare_1``, ``spare_43``, ``spare_50``, ``spare_74`` and ``spare_88``); the other spares stay tied and open for a later fix.


Release 1.5 is speed grade 1150 with the function of 1.4, laid out anew with less power (Design plan, Power). It has the clocks, ports, pins, pin order, outline and feed points of 1.0 (sign-off's frozen check, run signoff-9), so it takes the place of 1.4 on the chip. What the chip sees differently:

* The function is 1.4's, and ``REVISION`` reads 1 as on 1.4, since it counts functions, not layouts (Interface specification, Registers).
* The spill stream's cycles: a word goes out of a two-word bypass stage one or two cycles earlier than it came out of the FIFO in 1.4, and a frame's last word carries ``m_spl_tlast`` whenever it is still in the FIFO, the bypass stage or the skid as the frame ends. The empty beat with ``tlast`` comes only when every spilled word had been loaded into the ``m_spl_*`` output register as the drain began. Each frame still sends exactly one ``tlast`` beat, and the order of spilled voxels is the order of spilling, as the Interface specification gives them.
* The timing: setup +17.5 ps at SS and hold +8.4 ps at FF in ``func``; ``clk`` insertion 344.2 ps and skew 32.5 ps at SS, 228.6 ps and 30.7 ps at FF; ``m_spl_tvalid`` +76.6 ps at SS (runs power-5 and signoff-9). A top timed with 1.4 is timed again with the 1.5 views.
* The power and drop: 102.4 mW at TT on the workload, against 123.4 mW for 1.4, and a drop from the feed points of 1.79% on VDD and 2.50% on VSS (run signoff-9), so the chip's grid has more of the 3% left than with 1.4.
* The spares: 102 clusters of the same kinds as in 1.3, all free, in the list of spares among the views. A later metal fix on 1.5 takes ``REVISION`` 2.

Its views come from ``build/power/flow/6_final`` by ``make power-handoff`` into ``build/power/handoff``, and ``make power-handoff-check`` checks them with the top clocked at 0.868 ns.

Clocks
------

``clk`` enters at the southwest corner, where the chip's clock spine ends, and ``pclk`` on the south edge. The block's clock tree starts at each pin, so the chip's tree balances to the block's pins with the insertion delays below. The two clocks are asynchronous to each other, and the block needs no relation between them. The figures are the late latencies from the clock pin to the register and macro clock pins, with the 5% late derate, on sign-off's parasitics of the final layout (run clock-1, ``make targets-clock``).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion delay
     - skew at the registers
     - mean register latency
   * - ``clk``
     - SS
     - 367.2 ps
     - 34.1 ps
     - 348.0 ps
   * - ``clk``
     - FF
     - 223.1 ps
     - 23.9 ps
     - 209.2 ps
   * - ``pclk``
     - SS
     - 118.0 ps
     - 6.6 ps
     - 114.3 ps
   * - ``pclk``
     - FF
     - 74.2 ps
     - 9.6 ps
     - 68.3 ps

The macros' clock pins of ``clk`` are clocked 267.2 to 337.0 ps after the pin at SS, ahead of their bank registers on purpose, and count toward the insertion delay but not the skew. Every port budget counts from a reference register whose clock arrival is nearest the mean of its clock. In the written constraints these are ``u_crossbar.held_update[3][10]`` for ``clk`` and ``u_apb_regs.applied[198]`` for ``pclk``, at 368.3 ps and 132.6 ps at SS counted from the edge at the input of the neighbour's driving cell, which adds 19.2 ps and 18.2 ps at the pin.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB registers. Either may fall and rise at any time, with no relation to its clock, and each must stay low until at least 4 ``pclk`` edges and 24 ``clk`` edges have passed (about 23 ns at the nominal frequencies). Each is caught by two flip-flops with an asynchronous clear and then passes two more of its own clock, so the domain's registers are first reset on the third or fourth edge after the pin falls, and first run on the fifth or sixth edge after it rises. The later edge applies when the pin changes within a setup or recovery window of an edge.

.. list-table::
   :header-rows: 1

   * - event
     - ports
   * - ``rst_n`` falls
     - transfers on the first two or three ``clk`` edges complete normally, after which ``s_pts_tready``, ``m_vox_tvalid`` and ``m_spl_tvalid`` are low until the core runs again, and the current frame is lost
   * - ``rst_n`` rises
     - every bank clears the split marks of its 128 sets (about 130 cycles) and the core fetches the applied configuration by the configuration handshake, and ``s_pts_tready`` stays low until both are done
   * - ``presetn`` falls
     - an APB access that completes on the first two or three ``pclk`` edges completes normally, after which ``apb_pready`` is low and an access in flight is lost, and if the master still holds it when the reset ends, it is taken as an access that starts in the reset
   * - ``presetn`` rises
     - the shadows and the applied set return to their reset values, and an access that started during the reset completes on the sixth or seventh ``pclk`` edge after the pin rises, or, for a read of ``COUNT_POINTS``, once its snapshot handshake ends

A reset of one domain leaves the other running. In shift mode both resets must be held high.

Scan
----

Every register except the four flip-flops of each reset synchronizer is on one of nine chains. The kit's scan flip-flop has only an inverted output, and the chains were stitched by placement, so a chain's output is its last register's state inverted. Chain lengths are from the stitched layout of run flow-7.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - length
     - ports
   * - 0 to 7
     - ``clk``
     - 2,196 each
     - ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
   * - 8
     - ``pclk``
     - 647
     - ``scan_in[8]``, ``scan_out[8]``

The test controller sets ``scan_mode`` to 1 for the whole test, which makes each reset pin drive its domain's registers directly, past the synchronizer, so both resets must be held high. With ``scan_en`` at 1 the clock gates are open through their test pins and the chains shift on ``clk`` and ``pclk`` at up to 100 MHz each. With ``scan_en`` at 0 a capture cycle clocks the logic. The two clocks need no relation in shift, since no chain crosses between them. In functional mode ``scan_en`` and ``scan_mode`` must be tied to 0 at the chip top or driven low by the test controller. ``make scan-shift`` shifts a pattern through every chain of the routed netlist, and passed on the layout of run flow-7 with no mismatch.

Ports
-----

Input budgets count from the mean clock arrival at the block's registers. The neighbours are taken as driving through ``BUFx4_ASAP7_75t_L`` and loading each output with 5 fF (15 fF on ``m_spl_*``).

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - clock
     - budget outside the block
   * - ``s_pts_*``
     - west
     - ``clk``
     - 380 ps
   * - ``m_vox_*``
     - east
     - ``clk``
     - 380 ps
   * - ``m_spl_*``
     - north
     - ``clk``
     - 520 ps
   * - ``apb_*``
     - south
     - ``pclk``
     - 2.5 ns
   * - ``scan_*``
     - south
     - both, in shift mode
     - 4 ns

Power
-----

The block's grid has M1 and M2 rails, M5 straps with more M5 over each macro, and M6 and M7 straps no wider than 0.64 um, each of the last two on at most 30% of the tracks. The chip feeds it at points on M7, which the chip's grid above M7 must provide, each under a strap of its net:

.. list-table::
   :header-rows: 1

   * - net
     - x (um)
     - y (um)
     - points
   * - VDD
     - 17.874, then every 39.998 to 217.864
     - 22.160, 62.160, 102.160, 142.160
     - 24
   * - VSS
     - 37.873, then every 39.998 to 197.865
     - 22.160, 62.160, 102.160, 142.160
     - 20

The pitch is 40 um on each net less the rounding of the M7 strap pitch to the 1 nm grid, and ``build/flow/reports/power_sources.toml`` gives every point. The specification allows a static drop of 3% of the 0.7 V supply on each rail, from the chip's bumps to the cells. Sign-off measures the block's own share from these points at the workload's power (run signoff-4), so the rest is what the chip's grid between its bumps and the points may use:

.. list-table::
   :header-rows: 1

   * - rail
     - block, from the feed points
     - left for the chip's grid
   * - VDD
     - 2.38% (16.7 mV)
     - 0.62% (4.3 mV)
   * - VSS
     - 2.74% (19.2 mV)
     - 0.26% (1.8 mV)

The block draws 114.8 mW at TT on the workload (run signoff-4), about 164 mA on each rail. Of this, 47.3 mW is the macros' view and 27 mW the 1.5 mW a macro that the specification adds.

Technology
----------

The block is laid out on the kit's ASAP7 stack without M8, M9, V7 and V8. ``flow/setup_tech.py`` derives that technology at build time from the installed kit, and the chip must derive its own the same way, so that both read the same layers and rules. It removes the four layers from the technology LEF together with the vias and via rules that name them (``VIA78``, ``VIA89``, ``VIA9Pad``, ``M8_M7``, ``M9_M8``, ``Pad_M9``), and the same layers from the RC table, the extraction rules (renumbering the layers that remain), the track file and the KLayout layer map and connectivity. It changes nothing else, so V9 and the pad layer stay in the LEF with nothing drawn on them. It stops if any removal does not find exactly what it expects, so a changed kit is noticed. Run it as ``python3 flow/setup_tech.py --kit $FLOW_HOME/platforms/asap7 --out DIR``.

Known limits
------------

* The macros have a typical-only view. Timing through them at SS and FF, and every power and drop figure, rests on that view and is an estimate.
* On the scan-ordered workload 98% of the voxels leave on ``m_spl_*`` (run signoff-4, ``test=workload``), because the sorted window of 14 entries holds far less disorder than a scan order has against the Morton order. The second pass therefore sorts nearly the whole frame, and must take up to two voxels a cycle from the spill stream. At 2.12 points a voxel that stream limits the block to 4.3 points a cycle, above the 3.44 that the workload reaches.
* The sign-off command's router check does not run on the derived technology (a tool item). The router's own check and the DRC deck stand in.
