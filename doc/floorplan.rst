Floorplan
=========

The block is laid out flat on the seven-layer ASAP7 stack. Data flows from west to east: points enter on the west edge beside the lanes, the eight bank tiles line the north and south core edges, the crossbar, collector and averaging sit between the bank rows, and the sorter, window and output slice fill the east of the middle band, next to the voxel port on the east edge. The spill tile sits at the east end of the north edge, under the spill port. The layout scripts are in ``flow/``, one for each stage, and ``flow/settings.tcl`` holds what they share. The die and core outline is fixed at the RTL freeze. Every other size below is computed by ``flow/floorplan.tcl`` from the netlist.

.. figure:: placement_units.png
   :width: 100%

   Placement of run flow-7, with the cells of each unit in a colour of their own: lanes and input slice red, banks green, crossbar blue, eviction collector orange, averaging purple, beat merge and sorter cyan, window magenta, output slice lime, spill pink, APB registers and crossings teal, clock tree, repair buffers and top-level cells grey, macros dark grey. Written by ``flow/unit_picture.py`` (``make doc/placement_units.png``).

.. figure:: layout.png
   :width: 100%

   Routed layout of run flow-7 without the power grid and M5 to M7 (``make doc/layout.png``).

Technology
----------

``flow/setup_tech.py`` derives the platform from the installed kit at build time and writes it to ``build/platform``. It takes M8, M9, V7 and V8 out of the technology LEF, together with the three vias and three via rules that name them, out of the RC table (``setRC.tcl``), the extraction rules (``rcx_patterns.rules``, where the remaining layers are renumbered), the track file and the KLayout layer map and connectivity. Every other line is copied unchanged, and every other kit file is linked. The script stops when any of these removals does not find exactly what it expects, so a changed kit is noticed. Note that V9 and the pad layer stay in the LEF as the kit has them, with nothing drawn on them, because the requirements remove only the four layers. Signals route on M2 to M7 and clocks on M4 to M7.

Die and core
------------

The outline was derived once, from the netlist of the RTL freeze (84,951 cells, window depth 14), and is fixed in ``flow/floorplan.tcl`` as the figures of the table. Repair, an ECO or a later synthesis run therefore can't move it. The specification's goal holds the die to 34,450 um² at most.

The core is sized for 58% utilization, counting standard cells, taps and macros over the core area. The cell area is taken from the synthesized netlist with every flip-flop counted at the area of the scan flip-flop that replaces it after the floorplan. With a core area :math:`A`, an aspect ratio of 1.5 for the die and a margin :math:`m` around the core, the die height :math:`h` solves :math:`(1.5h - 2m)(h - 2m) = A`. The core height is then rounded to a multiple of 2.16 um (eight rows), and the width to the 0.054 um site. The margin is 2.16 um, which is eight rows and forty sites, so the core corner lies on both grids and leaves room for the pins. Eight rows is also the least step that keeps the north macros' M4 pins on the M4 tracks (0.048 um pitch) when they sit flush with the core top, since the macro is 33.6 um tall. The taps were estimated from the row count, and the table gives the count that was placed.

.. list-table:: Frozen outline, from the netlist of the RTL freeze (run flow-7)
   :header-rows: 1

   * - quantity
     - value
   * - standard cells, scan flip-flops counted
     - 13,854 um²
   * - macros (18 of 8.36 x 33.6 um)
     - 5,056 um²
   * - taps and end caps (5,560 cells)
     - 162 um²
   * - core, from (2.160, 2.160) um
     - 223.290 x 146.880 um
   * - die
     - 227.610 x 151.200 um (34,414.6 um², aspect 1.505)
   * - utilization over the core
     - 58.15%

The floorplan target checks the die and core against these figures, and the die area against the goal, on every layout (``make targets-floorplan``).

Regions
-------

The west strip holds the four lanes, the input slice, the APB registers and the configuration crossing. Its width is the area of those units at 58% over the core height, and the bank row starts at its east end. For run flow-7 the units take 2,679 um², which gives 31.4 um, and the first tile starts at x = 35.208 um.

A bank tile is two macros mirrored about a channel. The west macro is flipped (FN, ``MY`` in the database) and the east one is not (N, ``R0``), so both pin edges face the channel. Each east macro lies 23.058 um (427 sites) east of its west macro, which leaves a channel of 14.698 um. Banks 0 to 3 form the north row and banks 4 to 7 the south row, west to east, flush with the core edges. The macros are found by query under ``g_bank[b].u_bank`` and ``u_spill``, and of each pair the first name in sort order goes west.

Every tile must meet the routing grids alike, because the macro pins are 24 nm wide on the pin edge and a macro whose edge falls badly against the vertical tracks leaves pins that the router can only reach with wires that break the spacing to the macro's own supply pins (runs droute-1 and droute-2). The tiles therefore stand 32.832 um apart, which is 19 steps of 1.728 um, the least common multiple of the M3, M5 and M7 track pitches and the site width. Each west macro lies 0.648 um past a step, measured from the die origin, which is the phase at which the pins of tile 0 routed clean, and the first tile is the first such place east of the west strip. The script stops if a channel comes out under 14 um.

The spill tile has the same form and phase, at the last place where its east macro ends at least 12 um short of the core's east edge, which leaves room for the output slice beside the voxel port.

No unit has a fence or a region of its own. The pins, the bank tiles and timing-driven placement put each unit where the Design plan wants it, as the mean positions of the units' cells at placement show (run place-1, in um):

.. list-table::
   :header-rows: 1

   * - unit
     - x
     - y
   * - input slice
     - 4.4
     - 92.6
   * - lanes
     - 19.5
     - 99.0
   * - APB registers
     - 19.8
     - 33.7
   * - crossbar
     - 82.7
     - 80.4
   * - banks, logic outside the macros
     - 103.3
     - 79.4
   * - eviction collector
     - 127.8
     - 88.7
   * - sorter
     - 165.6
     - 78.5
   * - window
     - 199.1
     - 64.7
   * - spill unit
     - 228.3
     - 110.7
   * - output slice
     - 235.9
     - 76.0

Rows are cut 1.0 um beside a macro and 0.54 um (two rows) above and below it. A partial placement blockage of 50% covers each channel during global placement, so that the channel takes the registers that face the macros and their hold buffers, while the rest of each bank stays at the tile mouth. The blockages are removed after global placement, because the legality check counts the channel's taps as cells under a blockage.

Taps (``TAPCELL_ASAP7_75t_L``) are placed 25 um apart in alternate rows, with the same cell as end cap at each end of a row piece, so the short rows in the channels get taps too.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - place
   * - ``s_pts_tdata``, ``s_pts_tkeep``
     - west
     - four equal spans, lane 0 at the north end, each lane's 64 data and 8 keep bits together
   * - ``s_pts_tlast``, ``s_pts_tvalid``, ``s_pts_tready``
     - west
     - 6 um at the middle of the edge
   * - ``m_vox_*``
     - east
     - the whole edge less 4 um at each end
   * - ``m_spl_*``
     - north
     - above the spill tile
   * - ``apb_*``, ``pclk``, ``presetn``, ``scan_*``
     - south
     - from 6 um into the core to the bank row
   * - ``clk``, ``rst_n``
     - south
     - the first 4 um at the southwest corner

Horizontal pins are on M4 and vertical ones on M5, at least two tracks apart.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch of a VDD and VSS pair
     - share of the layer's tracks
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
     -
   * - M5
     - vertical straps, side by side
     - 0.216 um
     - 5.4 um
     -
   * - M5 over each macro
     - four pairs of vertical straps on its supply stripes
     - 0.408 um
     - 2.0 um
     -
   * - M6
     - horizontal straps, alternating
     - 0.608 um
     - 5.4 um
     - 28.6%
   * - M7
     - vertical straps, alternating
     - 0.640 um
     - 5.714 um (40/7)
     - 28.1%

The macros draw most of the supply current, at the north and south edges, and the chip feeds each rail only at one point every 40 um, so M6 and M7 carry as much metal as the 30% limit on their tracks allows. The share of tracks counts every track whose wire would come within the layer's spacing of a strap, as ``tests/targets/strap_tracks.py`` measures it on the routed design (run flow-5). No strap is wider than 0.64 um, the most that the deck allows on M6 and M7. The grid runs over the macros, which are obstructed up to M4, and each macro also gets four pairs of M5 straps of its own, which join its M4 supply stripes through M4-M5 vias and keep 0.8 um clear of its pin edge in either orientation. The M6-M7 vias are placed at a cut pitch of 0.080 um, because the stock arrays break the V6 cut spacing.

The grid is fed at points on M7, each rail at a 40 um pitch in both directions, with the VDD and VSS points of a row 20 um apart. The M7 pitch of 40/7 um is chosen so that a strap of the right net lies under every point: 20 um is three and a half pitches, and the VSS straps sit half a pitch from the VDD straps. The pitch is rounded to the 1 nm grid, so the straps drift by up to about 10 nm over the die, and each source is written at the centre of the strap beneath its point. The points start 15.714 um (VDD) and 35.714 um (VSS) from the core's west edge and 20 um from its south edge. That is one M7 pitch further east than 10 and 30 um, which brings the last VSS point from 33 um to 28 um of the east edge, where the corner with the spill tile and the spill port's buffers had dropped 3.25% on VSS (run signoff-2). ``flow/pdn.tcl`` writes them to ``build/flow/reports/power_sources.toml`` in the form that the sign-off configuration takes, and stops if a point has no strap of its net beneath it. VDD has 24 points in four rows of six, and VSS 20 in four rows of five. Both nets pass ``check_power_grid``. The static drop is judged by sign-off, with every macro taken at its view's power at the workload's activity plus 1.5 mW.

Clock tree
----------

The core clock enters at the southwest corner. A trunk of ``BUFx24`` buffers runs on a straight line from the ``clk`` pin to a tap at the centroid of the core clock sinks, with one buffer every 80 um or less. The buffers' own delay, about 34 ps a stage at SS, outweighs the wire between them at these lengths, so the trunk uses few and long stages (run cts-4). The trunk nets carry a non-default rule of double width on M6 and M7 and double spacing on M4 to M7, and the trunk buffers and nets are kept as they are by the later steps. The tree builder then starts at the clock sources, keeps the trunk, and builds one tree below the tap through the clock gates, so that the gated branches are balanced against the ungated registers. Trees built separately below each clock gate put the latest gated register at 539 ps, over the 380 ps limit on insertion delay, and took 19,620 hold buffers (run cts-1). With the trunk of three stages, the latest register is at 370 ps with the late derate (run flow-2).

Each macro port is clocked through a clock gate of its own in the macro wrapper. These gates are taken off the clock net before the tree is built, so that the tree builder does not put the macros on a tree of their own. After the tree is built, the two gates of each macro get a ``BUFx6f`` beside them. The buffer is first fed from the leaf net of the nearest sink that shares the macro's clock net, and its input then moves up the tree, one level at a time, until the macro's clock pin is reached about 40 ps ahead of the nearest register, which may sit behind the bank's clock gate. This keeps the macros a little ahead of the registers around them, which takes hold buffers off the macro inputs and gives the read path time, without the read data reaching the bank registers too early for hold. The trunk is never used as a feed. The arrival of each macro against its nearest register is written to ``build/flow/reports/4_cts.macros.rpt``.

After the tree, the constraints are read again with the tree marked as built, so that the port budgets follow it, and timing is repaired at both corners.

Stages
------

Each stage reads the database of the stage before and writes its own, with a DEF beside it, to ``build/flow``. ``make`` runs a stage again when the content of its inputs changes: its scripts, the constraints, the netlist or the stage before it.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - database
     - work
   * - technology
     - ``flow/setup_tech.py``
     - ``build/platform``
     - the seven-layer platform
   * - floorplan
     - ``flow/floorplan.tcl``
     - ``1_floorplan``
     - die, rows, scan flip-flops, tiles, taps, channel keep-outs, pins
   * - power grid
     - ``flow/pdn.tcl``
     - ``2_pdn``
     - straps, macro connections, feed points, grid check
   * - placement
     - ``flow/place.tcl``
     - ``3_place``
     - global placement, scan chains, electrical and setup repair with ideal clocks
   * - clock tree
     - ``flow/cts.tcl``
     - ``4_cts``
     - trunk, tree, macro clocks, setup and hold repair at both corners
   * - global route
     - ``flow/groute.tcl``
     - ``5_1_groute``
     - routing, repair on routed wires; stops if overflow is left
   * - detailed route
     - ``flow/droute.tcl``
     - ``5_2_droute``
     - fill, routing, repair on extracted parasitics, routing of the changed nets
   * - final
     - ``flow/final.tcl``, ``flow/merge_gds.py``
     - ``6_final``
     - netlists, SDC, SPEF, GDS
   * - ECO
     - ``flow/eco.tcl``
     - ``7_eco``
     - edits or repair on the routed database, incremental routing

Timing is repaired with the slow (SS) and fast (FF) corners loaded together, on LVT and SLVT cells. Registers, latches and clock gates stay LVT. The stages report setup and hold at both corners, the SLVT share and the cell count in ``build/flow/reports``.

Spare cells (release 1.3)
-------------------------

Release 1.3 is speed grade 1150 placed anew with spare cells, the base on which later fixes are made in metal alone. Its flow is the grade's with two scripts added to placement and one change to the clock tree (``spares/flow.patch``), and it builds into ``build/spares``. The spare clusters are placed by ``spares/spares.tcl`` after global placement and before the scan chains are stitched and the cells legalized. The script finds the rows, the macros, the bank channels, the core clock net and the scan enable net by query, and writes each cluster to ``build/spares/flow/reports/spares.rpt``.

Each cluster has these kinds, all LVT, in three abutting rows of about 2.3 um:

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - kind
     - count
     - use and tie
   * - ``INVx1``
     - 2
     - inverters; input on the cluster's tie net
   * - ``NAND2x1``
     - 2
     - NAND, or OR of inverted inputs; inputs tied
   * - ``NOR2x1``
     - 2
     - NOR, or AND of inverted inputs; inputs tied
   * - ``AND2x2``
     - 1
     - AND with a stronger output; inputs tied
   * - ``AND4x1``
     - 1
     - four-input AND, the half of an eight-input zero detect; inputs tied
   * - ``OR2x2``
     - 1
     - OR; inputs tied
   * - ``AO21x1``, ``OAI21x1``, ``AOI22x1``
     - 1 each
     - AND-OR and OR-AND terms; inputs tied
   * - ``XOR2x1``
     - 1
     - compare and parity; inputs tied
   * - ``BUFx2``
     - 1
     - buffer for a longer new net; input tied
   * - ``SDFHx1``
     - 1
     - scan flip-flop: ``D`` on the tie net, ``SE`` on the scan enable net, ``SI`` and ``QN`` in a scan chain, ``CLK`` on a leaf of the core clock tree
   * - ``TIELOx1``
     - 1
     - drives the cluster's tie net, ``spare_N_tie``

That is 16 cells and 1.72 um² a cluster. Every input is tied low through the cluster's own ``TIELOx1``, never to a rail. No ``TIEHIx1`` is needed: every gate output is left open, so no output state matters to a later fix, which cuts the tie connection of each input it uses. The gates, their tie cell and their tie net are connected to the supplies by ``global_connect`` and tied before they are marked dont_touch, because a dont_touch cell takes no new connection, supply pins included; the script stops if a supply pin of a spare gate is still open. Repair, resizing and buffer removal then leave them in place. The spare flip-flop is not marked, so that the tree builder can clock it and the stitcher can chain it.

Clusters stand on a checkerboard lattice with a pitch of 16 um, on which every point is within 16 um (Manhattan) of a lattice point, with its neighbours 22.6 um apart on the diagonals. A lattice point on a macro moves to the nearest point 2 um outside one of the macro's edges, and one in a channel to 2 um outside its mouth. Two more clusters stand in each of the nine bank channels, at a quarter and three quarters of its depth from the mouth, so that every channel cell is within reach although the channel is 33.6 um deep and closed at the core edge. Then, as long as a function cell outside the macro rows lies more than 16.5 um from every cluster centre at global placement, the farthest such cell gets a cluster of its own. Each cluster goes to the nearest place with three free rows, clear of macros, halos and taps, and is fixed there, so that legalization moves the function's cells around it.

The plan asked for about 60 clusters on a grid of about 20 um and 18 in the channels, about 78 clusters. The lattice and the distance limit gave more. The spare check measures the distance from each function cell to the nearest spare of each kind, not to a cluster centre, and a kind stands up to about 1.3 um from its cluster's centre. Legalization then moves the function's cells by up to about a micron. The lattice points that fall on the bank rows move off them, and cells at the core edges lie between lattice points. With a pitch of 17 um and 18 um, the lattice and the channels gave 88 and 77 clusters, with cells 21.7 um and 25.1 um from the nearest centre. At 17 um, 40 more clusters still left a cell at 17.0 um. At 16 um the lattice and the channels gave 93 clusters with a cell 21.4 um away, and 9 more clusters brought that to 16.4 um (run spares-1). The base has 102 clusters: 75 on the lattice, 18 in the channels and 9 at the far cells. That is 1,632 cells and 175.5 um², or 0.54% of the core, against about 1,200 cells and 0.4% in the plan.

The spare flip-flops stand wherever a cluster does, many of them far from other registers. The tree builder balanced the tree to them, which took the latest clock pin from 348 ps to 407 ps in the flow's estimate at the tree stage, against 1.2, and raised the SLVT share from 5.2% to 9.1% and in the northeast from 2.1% to 9.1% as repair made up the lost time (run spares-1). So ``flow/cts.tcl`` takes the spare flip-flops off the clock net before the tree is built, each with its nearest plain register on that net as partner, and connects each to its partner's leaf net after the tree is built. Each spare flip-flop is thus clocked by an ungated leaf of the tree, and the insertion delay and skew figures count it. The stitcher then chains the spare flip-flops with the others by location, 8 to 20 on each core clock chain.

The function's starting utilization stays 58.33%, measured at the floorplan before the spares exist, and the spare check reports the spares' area beside it.

.. image:: placement_spares.png
   :width: 640

The base's placement with each unit in its own colour and the spare clusters in black (``make doc/placement_spares.png``): 75 clusters on the lattice, two in each bank channel, and nine at the far cells along the core edges and the bank rows.

ECO 1's patch of one lane maps to one cluster. The lane keeps a point only if its return flags ``flags[2]`` are not all zero. The flag registers give their complements at ``QN``, so ``AND4x1`` detects zero on the low four bits, two ``NAND2x1`` and one ``NOR2x1`` detect zero on the high four bits, and ``AND2x2`` joins the two halves into ``z``. The new valid is ``NOR2x1`` of ``z`` and the old valid inverted by ``INVx1``, and the new clipped is ``AO21x1`` of the point's presence and ``z``, OR the old clipped. The old valid thus passes two gates, and the old clipped one. This mapping has not been laid out or timed.

The split of ``m_spl_tready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ready port's buffered net feeds the spill output gate's enable through an ``OR2x2`` that also feeds the spill macros' read enables. Hold repair at FF delays that shared gate for the ``ren_in`` pins, and in release 1.2 the delay also stood on the gate's enable path, the grade's worst setup path. ``spares/ready_split.tcl`` runs after the port buffers are placed: it finds the gates from the port's buffered net to the gate's ``ENA`` pin by query, and gives every shared gate on the way a copy that feeds the enable alone. Hold repair then delays the ``ren_in`` branch without the enable branch.

Metal-only ECO 2 (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 changes the function by rewiring six spare gates of release 1.3 and routing the changed nets on M2 to M4. Every cell of 1.3 keeps its master, name and place, fill included, and V4 to M7 do not change. ``eco/eco2/patch.txt`` lists the gates at gate level on the netlist of 1.3:

.. list-table::
   :header-rows: 1

   * - gate
     - spare
     - inputs
     - drives
   * - lane 0 noise
     - ``spare_74_ao210`` (``AO21x1``)
     - flag bits 6 and 7 in true polarity, lane 0's zero-flag detect
     - the clip OR's input that the detect drove
   * - lane 1 noise
     - ``spare_88_ao210``
     - the same for lane 1
     - the same for lane 1
   * - lane 2 noise
     - ``spare_50_ao210``
     - the same for lane 2
     - the same for lane 2
   * - lane 3 noise
     - ``spare_43_ao210``
     - the same for lane 3
     - the same for lane 3
   * - revision decode
     - ``spare_1_nor20`` (``NOR2x1``)
     - word not 0 (``u_apb_regs._0457_``), the snapshot's load (``net8363``)
     - the revision term
   * - revision bit
     - ``spare_1_ao210`` (``AO21x1``)
     - the decode, the read data term's load enable (``u_apb_regs._0835_``), the old D of ``prdata_q[8]``
     - ``prdata_q[8]``'s D

Each lane's keep decision at stage 4 is an ``OR5`` or ``OR4`` of clip reasons, one of them the zero-flag detect, an ``AND5`` of the eight flag registers' ``QN``. The noise term joins that early input as ``AO21(f6, f7, zero)``, where ``f6`` and ``f7`` are the inverters that already feed ``flags[3]``, so the box test's path keeps its gates and one gate a lane replaces the plan's ``NOR2`` and ``OR2``. The revision bit takes 1 only when the register loads an ``ID`` read: the netlist keeps the decode (word not 0), the snapshot's load and its complement, and the load enable of the read data term as nets, so the qualified term takes two gates rather than about nine.

The patch stage takes, for each gate, the free spare of its kind nearest to its nets, each net counted at its nearest pin. ``spare_59_ao210`` is left out: its ``A2`` and ``B`` pins lie under its cluster's tie wire, which stays, and the router reached both on one M2 track with an end-of-line violation between them, for lane 0 and for lane 1 alike (run eco2-1).

The nets' layers in 1.3's DEF decided how each is wired:

.. list-table::
   :header-rows: 1

   * - nets
     - layers in 1.3
     - ECO 2
   * - ``f6``, ``f7`` of each lane (eight nets)
     - M1 to M3, lane 3's to M4
     - keep their wiring, gain a branch
   * - lane 0's zero-flag detect
     - M1 to M5, with its only run between the two ends on M5
     - the branch to the clip OR cut back to the ``VIA45``, the M5 run kept as a stub, a branch to the new gate
   * - lanes 1 to 3's zero-flag detects
     - M1 to M4
     - routed whole, since no wire was left that serves a kept pin
   * - word not 0, snapshot load
     - M1 to M5
     - keep their wiring, gain a branch
   * - read data load enable
     - M1 to M6
     - keeps its wiring, gains a branch
   * - old D of ``prdata_q[8]``
     - M1 to M3
     - routed whole
   * - the five used clusters' tie nets
     - M1 to M3
     - the branches to the used inputs cut back

The flag registers' own ``QN`` nets were the plan's taps. Lane 0's bit 6 ``QN`` reaches M4, and the inverters' outputs are shorter, so the taps are the inverters' outputs.

The router's ECO mode moves neighbours, so the new wiring is routed in a scratch layout made from the patched DEF (``eco/eco2/route_prep.py``). Every net that keeps wiring becomes a special net of the same name, pins included, with its wires as special wires that the router holds. A net that gains a load gets a scratch net from the new pin to a terminal cut out of one of its own M2 to M4 wires, clear of vias and ends, on a track of the layer above or below, so that a via can land on it. ``eco/eco2/route.tcl`` routes only the new nets and the branches on M2 to M4, and ``eco/eco2/splice.py`` puts their wiring into the patched DEF: a routed net takes its new wiring, a branched net keeps its wires and adds its branch, without the stub and patches that the router put on the terminal, which lie inside the net's own wire. The splice fails if the new wiring uses a layer above M4 or V3, or if a changed net's pins are not on one piece of metal. The final stage reads the spliced DEF, sets the marks of every spare gate, tie cell and tie net again, writes the database, runs the router's own check on the whole layout and extracts the parasitics.

Release 1.5
-----------

Release 1.5 is placed and routed anew with the flow, the spare plan and the split of ``m_spl_tready`` of release 1.3, on the same outline, pins and feed points, and builds into ``build/power``. Its flow differs from 1.3's in four places (``power/flow.patch``). The spill unit's bypass stage (Design plan, Power) adds 256 registers that sit between the skid and the output register, both of which face the FIFO's pins in the spill tile's channel. With the channel's keep-out at 50%, about half of the stage and of the output register went east of the tile, and their wires back to the channel and up to the port crossed the east spill macro on M5 to M7, where global routing was left with five or two edges over (run power-2). The spill channel's keep-out therefore allows 75% of its area to cells, while the bank channels keep 50%.

The bank row starts east of the south group of pins as well as east of the west strip. The pins keep their places of release 1.0, and 1.5's west units, smaller by the configuration's enable cells, alone would have started the row at 33.480 um, east of eight APB and test pins. The row therefore starts at 35.208 um, as in releases 1.2 to 1.4.

The clock trunk's tap is the centre of the clock's register mass, with each clock gate counted as the registers behind it. Counted as one sink, as in 1.3, the gates of 1.5, which hold most of the west strip's registers, moved the tap 14 um east, to (133.9, 73.5) um. The branch to the lanes then ran 139 um or more, the clock net repair put a ``BUFx3`` of 61 ps on it, and the west units took their clock up to 88 ps after the others (run power-2). With the gates' registers counted, the tap lies at (112.6, 75.7) um, and the clock net repair buffers only wires over 300 um.

Each spare flip-flop joins the leaf net, among those of plain registers, whose buffer is nearest to it. In 1.3 it joined the leaf of its nearest plain register, whose buffer could stand far away, and with 1.5's gates that left 14 spare flip-flops over the clock slew limit.

