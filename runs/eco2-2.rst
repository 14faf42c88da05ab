eco2-2: the layout of release 1.4 and its own checks
====================================================

The layout of ECO 2 as the metal stage of run eco2-1 left it, on the development build (``make eco2``, eight threads), from commit 8ddf1d6. Six spares are used: ``spare_74_ao210``, ``spare_88_ao210``, ``spare_50_ao210`` and ``spare_43_ao210`` for the noise term of lanes 0 to 3, and ``spare_1_nor20`` and ``spare_1_ao210`` for the revision bit. The change list (``build/eco2/flow/change_list.txt``, ``vsf_changes.txt`` among the views) names 27 nets: six new, ten routed whole, twelve branched, five tie nets cut back.

.. code-block:: text

   splice: 27 nets changed, 10 routed whole, 12 branched, 5 pruned
   splice: PASS
   [INFO DRT-9903] check_drc: 0 violations.
   [WARNING DRT-9953] ... 5 open(s), dead end(s) or other faults of wiring (check_wiring).

The five wiring faults are the dead ends of lane 0's zero-flag net, whose M5 run stays as a stub (Floorplan, Metal-only ECO 2). The final DEF has the SHA-256 eecbb5f3…6756 and came out the same when the route and final stages ran again.

Slack of the patch's endpoints in the flow's own timer on each database's extracted parasitics (``make eco2-paths``), 1.3 against 1.4:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup at SS
     - hold at FF
   * - lane 0 ``out_valid``, ``out_clipped``
     - +111.0 to +107.6, +117.9 to +117.7 ps
     - +43.5 to +44.3, +47.7 to +47.7 ps
   * - lane 1 ``out_valid``, ``out_clipped``
     - +149.5 to +149.5, +143.4 to +143.4 ps
     - +38.9 to +38.9, +48.9 to +48.9 ps
   * - lane 2 ``out_valid``, ``out_clipped``
     - +149.6 to +149.6, +148.7 to +148.7 ps
     - +42.3 to +42.4, +50.0 to +50.0 ps
   * - lane 3 ``out_valid``, ``out_clipped``
     - +128.8 to +128.5, +130.2 to +129.9 ps
     - +45.6 to +45.6, +51.5 to +51.5 ps
   * - ``prdata_q[8]`` (``pclk``)
     - +702.8 to +669.7 ps
     - +61.6 to +76.1 ps
   * - through lanes 0 to 3's zero-flag detect
     - +497.0 to +420.7, +458.2 to +381.6, +519.1 to +458.8, +509.6 to +456.5 ps
     - +90.6 to +123.1, +93.4 to +125.2, +87.5 to +113.4, +79.4 to +102.0 ps
   * - through the flag inverters (eight)
     - +680.4 to +721.0 ps before, +407.5 to +481.2 ps after
     - +17.7 to +31.0 ps before, +30.2 to +48.5 ps after

The keep path of lane 0 lost 3.4 ps to the load of the new branch on its flag nets; the others are unchanged within 0.3 ps. The paths through the taps are longer and stay far from binding, and hold gains everywhere. The flow's summary of the whole design reads as that of 1.3 within 0.1 ps: setup +12.4 ps at SS and hold +10.1 ps at FF in the flow's timer (+12.5 and +10.1 in 1.3).

Own checks, each run on this layout (``make eco2-targets``, ``eco2-masks``, ``eco2-scan-shift``, ``eco2-equiv``, ``eco2-handoff-check``):

.. code-block:: text

   clk_insertion_delay_ps 342.5 (at most 380, over 17674 register and 36 macro clock pins) PASS
   clk_skew_ps 34.6 (at most 60, register latencies from 308.0 to 342.5) PASS
   pclk_insertion_delay_ps 99.5 (at most 380, over 651 register and 0 macro clock pins) PASS
   slvt_share_pct 6.5 (at most 28, 6510 of 100482 logic cells) PASS
   strap_tracks_M6_pct 29.8 (at most 30 of 2295 tracks, 54 straps) PASS
   strap_tracks_M7_pct 28.1 (at most 30 of 3489 tracks, 77 straps) PASS
   gds_M8_shapes 0 (none on layer 80) PASS
   spare_inputs_tied 0 (every spare gate input and spare flip-flop D on its cluster's tie net, which reaches no other cell, 6 used spares aside) PASS
   spare_outputs_open 0 (no spare gate output drives anything, 6 used spares aside) PASS
   spare_used 6/6 (every spare listed in .../used_spares.txt in the layout, a FIXED cell of its planned master and place in its cluster) PASS
   spare_dont_touch 1632/1632 (every spare gate and tie cell and every spare tie net marked dont_touch 1 in .../7_eco.marks.rpt) PASS
   gds_placements 0 (no instance of the 224195 library cells added, removed or moved) PASS
   mask_M1 19/0 0.0000 um2 SAME (may differ) PASS
   mask_M2 20/0 0.0813 um2 DIFFERS (may differ) PASS
   mask_V1 21/0 0.0143 um2 DIFFERS (may differ) PASS
   mask_V2 25/0 0.0220 um2 DIFFERS (may differ) PASS
   mask_M3 30/0 4.9136 um2 DIFFERS (may differ) PASS
   mask_V3 35/0 0.0683 um2 DIFFERS (may differ) PASS
   mask_M4 40/0 3.5514 um2 DIFFERS (may differ) PASS
   mask_V4 45/0 0.0000 um2 SAME (must be the same) PASS
   mask_M5 50/0 0.0000 um2 SAME (must be the same) PASS
   changed_masks M2 V1 V2 M3 V3 M4
   chain 0 length 2209 inverting 1 compared 256 mismatches 0     (and chains 1 to 8 alike)
   the equivalence tool: proved equal (exit 0)
   view_voxels_output_ss_ps -2.34 (m_vox_tvalid slack 96.79 in the top against 99.13 in the block, within 5) PASS
   handoff-check: every check passed

The M1 mask is unchanged: every new ``VIA12`` lands on a pin's own M1 shape. The scan chains traced on the ECO layout are those of 1.3, and the used spares left no chain. The equivalence tool proves the final netlist, with its 102 spare flip-flops, equal to the patched RTL. The same proof of 1.3's final netlist against the patched RTL is not equivalent, and so is a scratch patch with the revision term unqualified (an ``INVx1`` of word not 0 ORed into the old D of ``prdata_q[8]``): the tool names ``apb_prdata[8]``.

The pictures below show the changed nets on the whole die, with the supply nets and V4 to M7 hidden (``changes.png``), and the lanes with the used spares and their nets highlighted over the cells (``lanes.png``), made by ``make eco2-pictures``.

.. image:: eco2-2/changes.png
   :width: 480

.. image:: eco2-2/lanes.png
   :width: 320
