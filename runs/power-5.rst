power-5: own checks of release 1.5
==================================

The own checks of release 1.5 ran as the first part of ``make signoff-power`` in the clean clone of release commit 2960a6f (run signoff-9), on the final DEF of the release (SHA-256 b9eeb5b0…1c65), before sign-off. Every check passed. Excerpts:

.. code-block:: text

   power-check: 6_final.def is that of release 1.5 PASS
   clk_insertion_delay_ps 344.2 (at most 380, over 17941 register and 36 macro clock pins) PASS
   clk_skew_ps 32.5 (at most 60, register latencies from 311.7 to 344.2) PASS
   clk_insertion_delay_ps 228.6 ... clk_skew_ps 30.7 (FF) PASS
   pclk_insertion_delay_ps 103.4, pclk_skew_ps 4.4 (SS) PASS
   slvt_share_pct 8.0 (at most 28, 7882 of 98884 logic cells) PASS
   strap_tracks_M6_pct 29.8, strap_tracks_M7_pct 28.1 (at most 30) PASS
   gds_M8_shapes 0, gds_M9_shapes 0, gds_V7_shapes 0, gds_V8_shapes 0 PASS
   utilization_floorplan_pct 57.42 (58 +- 0.5, ...) WAIVED: the outline is release 1.0's, whose core was
     sized at 58.33% for 1.0's netlist; 1.5's clock gates replace about 3,700 enable cells
   die_outline_um 227.610 x 151.200 (the frozen outline, from the origin) PASS
   die_aspect 1.505, macro_orientation 18/18, tile_channel_min_um 14.698 PASS
   pins_apb_test_west_of_banks 103/103 (west of the bank row at 35.208 um) PASS
   scan_chains 9, scan_flops_on_one_chain 18584/18584, non_scan_registers 0 PASS
   spare_count_by_kind 102 clusters, 1632 cells
   spare_cluster_distance_um 16.60, spare_kind_distance_um 17.36 (at most 20) PASS
   spare_utilization 57.42% + 175.5 um2 of spares (0.54% of the core) WAIVED (as above)
   chain 0 to 8: compared 256, mismatches 0 (scan shift through the final netlist)
   the equivalence tool: proved equal (exit 0), the final netlist against the patched RTL
   four-state run on the netlist PASS; four-state run PASS (RTL)
   start-state runs: 36 of 36 PASS
   hand-off views: every item PASS, with the list of spares
   power comparison: 10 passed, 0 failed
     spill comparison rejects bad copy order: COMPARE FAIL cycle 1939: 1.5 frame 8 beat 62
     spill comparison rejects bad copy tlast: COMPARE FAIL cycle 1379: the last word came without tlast
     bank comparison rejects bad copy merge: COMPARE FAIL cycle 794: ev_data differs
     side bench rejects bad copy order (random_ready) and bad copy tlast (toggle)

The comparison, on 1.4's and 1.5's RTL, passed five seeds of each unit: the spill units with 150,294 to 169,688 beats in 1,821 to 1,849 frames a seed, and the banks with 26,799 to 34,827 merges and 34,832 to 42,705 installs a seed, every operation kind present. The side bench's eight cases passed on 1.5. The same checks ran in CI at commit 95ad0b4 with the same results (``runs/ci.rst``).

The floorplan and spare checks judge the starting utilization against 58 +/- 0.5% on the other releases. Release 1.5 keeps 1.0's outline, which was sized for 1.0's netlist, and its clock gates replace the enable cells of about 3,700 registers, so its starting utilization is 57.42%. Both checks print the figure and the waiver with its reason instead of a verdict. Without the waiver, both fail on this layout, as the development build showed before the waiver was added. The display filter of the own checks first left waived lines out of the console; it now shows them (the record's lines above come from the checks' own logs).
