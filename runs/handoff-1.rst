handoff-1: hand-off views and their read-back
=============================================

The hand-off views were written from the final database of run flow-7 by ``make handoff``, and checked by the new target ``make handoff-check``. Before this run, the parasitics were the flow's own extraction, the shift constraints were a copy of ``constraints/vsf_shift.sdc``, which sources a helper of the installed sign-off, and the netlist was written again from the database. Every view now comes from committed files and the final database alone.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
     - checked by
   * - layout
     - ``vsf.gds``
     - copy of ``6_final.gds``
     - same bytes as the flow's GDS, the project's GDS layer check, every standard cell drawn
   * - abstract
     - ``vsf.lef``
     - the slow-corner timing session
     - pin edges and layers, pin shapes equal to the routed DEF, obstructions, feed points on the supply pins
   * - timing
     - ``vsf_ss.lib``, ``vsf_tt.lib``, ``vsf_ff.lib``
     - one session a corner, from the functional constraints without the driving cells
     - pins against the netlist, conditions against the kit's cells of the corner, read-back in a top
   * - netlist
     - ``vsf.v``
     - copy of ``6_final.v``
     - same bytes as the netlist that ``make equiv-final`` proves
   * - parasitics
     - ``vsf.spef``
     - OpenROAD from the final DEF
     - ports against the netlist, and equal to sign-off's own extraction (below)
   * - constraints
     - ``vsf_func.sdc``, ``vsf_shift.sdc``
     - OpenROAD, after reading the parasitics and the project's constraints
     - no ``source`` and no helper proc, read back against the project's constraints at SS

Parasitics
----------

The sign-off configuration names no parasitics file, because sign-off extracts its own from the DEF with OpenROAD, the kit's extraction rules and the kit's via resistances. The flow's ``6_final.spef`` comes from the router's own extraction and carries 119.75 pF of wire capacitance, where sign-off's carries 103.19 pF and 15.7% less on the median net, with resistance within 2%. The hand-off now extracts in OpenROAD from the final DEF, with the via resistances of the kit's ``setRC.tcl`` set on the cut layers, since the technology LEF has none. The derived platform's rules gave 5.8% more capacitance than the kit's, so the kit's rules are used, as sign-off uses them. The file is the same as the one that ``signoff run signoff/vsf.toml --only parasitics,slack`` extracted in this run (``build/handoff_check/signoff-timing``), line for line apart from the date. That run passed both checks, with setup +24.6 ps and hold +7.7 ps.

Constraints
-----------

Each mode's constraints are written by the timer after it has read the parasitics and the project's SDC, with the clock tree marked as built, so every port budget is written against the register that the helper picked. The written files source nothing and call no helper. A first version was written by the layout tool's timer. It picked ``g_lane[3].u_lane.high_part[0][10]`` as the reference register of ``clk``, where OpenROAD, which sign-off runs, picks ``u_crossbar.held_update[3][10]``, and hold read back 0.32 ps apart (+27.425 ps against +27.101 ps). The constraints are therefore written in OpenROAD, with three decimals, because four gave a period of 952.0001 ps.

Each file was read back into a fresh session with the hand-off netlist and parasitics at SS and compared with the project's own SDC in the same setting:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, project SDC
     - setup, written SDC
     - hold, project SDC
     - hold, written SDC
   * - func
     - +24.586 ps
     - +24.586 ps
     - +27.101 ps
     - +27.101 ps
   * - shift
     - +761.731 ps
     - +761.731 ps
     - +30.125 ps
     - +30.125 ps

Neither file raised a timer warning. The functional figures at SS, TT and FF also equal sign-off's own in the run above.

Timing views against the block
------------------------------

``tests/handoff/readback.tcl`` reads the abstract and one corner's view into a top of one ``vsf`` (``tests/handoff/vsf_top.v``) with the neighbours' driving cell, loads, derates and budgets (``tests/handoff/vsf_top.sdc``). A flat session of the block at the same corner (``tests/handoff/block_timing.tcl``) reads the hand-off netlist, the parasitics and ``constraints/vsf_func.sdc``, and gives the worst port of each interface and the clock latency that the budgets count from. That latency lies inside the view, so the top moves each budget by it (``clk`` 368.3, 273.4 and 220.5 ps and ``pclk`` 132.6, 98.1 and 78.9 ps at SS, TT and FF). The slacks, in ps:

.. list-table::
   :header-rows: 1

   * - arc
     - corner
     - port
     - block
     - view
     - difference
   * - ``s_pts`` setup
     - SS
     - ``s_pts_tvalid``
     - 44.73
     - 45.35
     - +0.62
   * - ``m_vox`` clock to output
     - SS
     - ``m_vox_tvalid``
     - 230.55
     - 228.69
     - -1.87
   * - ``m_spl`` clock to output
     - SS
     - ``m_spl_tvalid``
     - 71.71
     - 70.28
     - -1.42
   * - APB input setup
     - SS
     - ``apb_paddr[8]``
     - 1580.49
     - 1581.03
     - +0.54
   * - ``s_pts`` setup
     - TT
     - ``s_pts_tvalid``
     - 197.91
     - 198.92
     - +1.00
   * - ``m_vox`` clock to output
     - TT
     - ``m_vox_tvalid``
     - 320.02
     - 318.14
     - -1.88
   * - ``m_spl`` clock to output
     - TT
     - ``m_spl_tvalid``
     - 166.42
     - 164.99
     - -1.43
   * - APB input setup
     - TT
     - ``apb_paddr[8]``
     - 1856.83
     - 1857.48
     - +0.65
   * - ``s_pts`` setup
     - FF
     - ``s_pts_tvalid``
     - 282.19
     - 283.18
     - +0.99
   * - ``m_vox`` clock to output
     - FF
     - ``m_vox_tvalid``
     - 371.72
     - 369.84
     - -1.88
   * - ``m_spl`` clock to output
     - FF
     - ``m_spl_tvalid``
     - 221.35
     - 219.72
     - -1.63
   * - APB input setup
     - FF
     - ``apb_paddr[8]``
     - 2007.42
     - 2008.05
     - +0.63

The remaining differences come from reading the view at its pins. The top's driving cell sees the view's 9.1 fF on ``clk`` and gives 15.9 ps at SS, where the block's driver works into the clock net and gives 19.2 ps, and the view's table is then read at that slew. The check allows 5 ps.

The first read-back had no derates in the top, and the view's clock-to-output arcs came out 30.6 and 31.9 ps optimistic at SS, 21.8 and 22.9 ps at TT, and 16.8 and 17.6 ps at FF, about 5% of each arc. A model written with the derates and one written without them have the same clock-to-output and clock tree tables, while their checks differ (setup of ``s_pts_tvalid`` at the first table point, 146.19 ps with the derates and 110.20 ps without). The views keep the derates in their checks and leave them out of their delay arcs, which a chip that derates every cell by the constraints' 5% then covers once. With the block's derates in the top, every arc agrees within 2 ps, so the views are left as written and the rule goes into the integration notes. None of the 960 worst output paths, late and early, passes through a macro, so the macros' 10% derate does not enter a delay arc.

Checker
-------

``tests/handoff/check_views.py`` passed every item on the views of this run. Excerpt::

    lef_pins_points_west 291/291 (s_pts_* on the west edge) PASS
    lef_pins_clock_reset_corner_um 6.144 (at most 10 from the southwest corner, clk rst_n, farthest rst_n) PASS
    lef_pin_layers 834/834 (west and east pins on M4, north and south pins on M5) PASS
    lef_obstructions M1 M2 M3 M4 M5 M6 M7 (on each of M1 to M7) PASS
    note: VDD pins are 39 of 39 whole M7 straps (146.898 to 146.898 um long), not shapes at the feed points
    lef_feed_points_VDD 24/24 (each VDD feed point on a VDD pin shape of its layer and on no other net's) PASS
    lef_feed_points_VSS 20/20 (each VSS feed point on a VSS pin shape of its layer and on no other net's) PASS
    liberty_corner_order_ps ss 437.4 > tt 323.6 > ff 259.2 (median clock-to-output, slow above typical above fast) PASS
    sdc_shift_self_contained 0 lines (no source or budget helper among 2524 commands, 2 clocks) PASS
    gds_layers exit 0 (gds_layers.py passes on the view) PASS
    handoff-check: every check passed

The abstract gives the supply pins as the whole M7 straps, 39 for VDD and 38 for VSS, and every feed point of ``power_sources.toml`` lies on a strap of its own net.

The checker was run once on a copy of the views whose abstract has ``s_pts_tdata[0]`` moved to the east edge, and failed with exit 1::

    lef_pins_points_west 290/291 (s_pts_* on the west edge, not s_pts_tdata[0]) FAIL
    lef_pins_as_routed 833/834 (layer and shape as in 6_final.def, not s_pts_tdata[0]) FAIL

On a copy with the shift constraints as the old target copied them, it failed on ``sdc_shift_self_contained`` (``source /opt/signoff/sdc.tcl``). The timing comparison was run once with the slow view read at FF, and failed on all four arcs by 98 to 379 ps.

Run time
--------

``make handoff`` took 5 min 3 s on four threads from an empty ``build/handoff``, against 33 s before, most of it in the two OpenROAD sessions that write the constraints. ``make -j4 handoff-check`` then took 3 min 18 s. Both were run with ``-o`` on the four final files and the platform, so that make took the routed database as it stood.

Not checked
-----------

* Hold and the early clock-to-output arcs were not read back in the top.
* In shift mode ``scan_en`` holds the clock gates' test enable at 1, and OpenSTA then passes no edge through them, so these sessions leave the registers behind the gates untimed. Sign-off times them and read +692.4 ps setup and +27.1 ps hold in shift at SS, against +761.7 ps and +30.1 ps here.
* The written constraints hold the reference registers picked at SS. Sign-off picks them again at each corner, so budgets read with the written files at TT or FF can differ slightly from sign-off's.
* The abstract obstructs M1 to M7 over the whole block, the supply straps included, and also the threshold-voltage implant layers.
* The macros have no layout in the kit and stay black boxes in the GDS, with their outline and labels only.
* The timing model leaves out exceptions given with ``-through`` or ``-to``. The constraints have such exceptions only between the two clocks, and every arc of the views relates a port to its own interface's clock.
