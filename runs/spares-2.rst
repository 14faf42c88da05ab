spares-2: the base with its spare flip-flops on their partners' leaves
======================================================================

The base of release 1.3 as committed in 16da3e7, on the development build (``make spares-gds``, eight threads): 102 clusters, the ``m_spl_tready`` split, and the spare flip-flops taken off the clock net before the tree and hung on the leaf net of their nearest plain register after it. The flow's report at the tree stage now puts the latest clock pin at 360.1 ps (``spare_92_sdfh0``), against 407.3 ps in run spares-1.

Sign-off's ``slack`` and ``electrical`` checks on this layout (``signoff run signoff/vsf_1150_spares.toml --only slack,electrical``) both passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 398 s
   PASS  slack        39 of 39 items passed, 399 s
   figures: period_ns=0.868 setup_slack_ns=0.02116 hold_slack_ns=0.009912

The worst setup paths at SS in ``func``: the lanes' range check (``g_lane[2].u_lane.high_part[1][0]`` to ``in_range[1]``, +21.2 ps), then ``m_spl_tready`` into the spill read gates (+23.1 ps), which keep the hold delay of the ``ren_in`` branch. The spill output gate's enable no longer binds.

The layout targets and the spare check (``make spares-targets``) all passed:

.. code-block:: text

   clk_insertion_delay_ps 342.5 (at most 380, over 17674 register and 36 macro clock pins) PASS
   clk_skew_ps 34.6 (at most 60, register latencies from 308.0 to 342.5) PASS
   slvt_share_pct 6.5 (at most 28, 6510 of 100482 logic cells) PASS
   strap_tracks_M6_pct 29.8 (at most 30 of 2295 tracks, 54 straps) PASS
   strap_tracks_M7_pct 28.1 (at most 30 of 3489 tracks, 77 straps) PASS
   scan_flops_on_one_chain 18317/18317 (every scan flip-flop on exactly one chain) PASS
   spare_count_by_kind 102 clusters, 1632 cells, INVx1 204, NAND2x1 204, NOR2x1 204, AND2x2 102, AND4x1 102, ... PASS
   spare_inputs_tied 0 (every spare gate input and spare flip-flop D on its cluster's tie net, which reaches no other cell) PASS
   spare_outputs_open 0 (no spare gate output drives anything) PASS
   spare_flops_chained 102/102 (... per chain 0: 18, 1: 16, 2: 8, 3: 8, 4: 8, 5: 8, 6: 16, 7: 20, 8: 0) PASS
   spare_cluster_distance_um 16.61 (at most 20 from any of 98850 function cells to a cluster's centre, farthest hold13547) PASS
   spare_kind_distance_um 17.50 (at most 20 from any function cell to the nearest spare of each kind, farthest hold13547 from a AND4x1) PASS
   spare_utilization 58.33% + 175.5 um2 of spares (0.54% of the core) PASS

At FF, ``clk`` has 215.9 ps of insertion delay and 27.5 ps of skew; ``pclk`` 99.4 ps and 4.5 ps at SS. The stitcher put the 102 spare flip-flops on the eight core clock chains by location, 8 to 20 on each.

The spare check was seen to fail on bad inputs (``tests/targets/spare_cells_bad.py`` on the final DEF, its reports and its list of spares, the command of ``make targets-spares-bad`` in the base's copy): each of seven copies with one fault failed on the verdict that the fault breaks, and the good inputs passed.

.. code-block:: text

   spare_cells_bad good inputs: exit 0, failed none PASS
   spare_cells_bad kind: exit 1, failed ['spare_count_by_kind', 'spare_kind_distance_um', 'spare_list'], expected spare_count_by_kind PASS
   spare_cells_bad untied: exit 1, failed ['spare_inputs_tied'], expected spare_inputs_tied PASS
   spare_cells_bad driving: exit 1, failed ['spare_outputs_open'], expected spare_outputs_open PASS
   spare_cells_bad unchained: exit 1, failed ['spare_flops_chained', 'spare_list'], expected spare_flops_chained PASS
   spare_cells_bad far: exit 1, failed ['spare_cluster_distance_um', 'spare_kind_distance_um', 'spare_list'], expected spare_cluster_distance_um PASS
   spare_cells_bad utilization: exit 1, failed ['spare_utilization'], expected spare_utilization PASS
   spare_cells_bad list: exit 1, failed ['spare_list'], expected spare_list PASS

The named paths in the flow's own report on the final database (``make port-paths``), against release 1.2's database measured the same way:

.. list-table::
   :header-rows: 1

   * - path, setup at SS (flow)
     - 1.2
     - spares-2
   * - ``m_spl_tready`` into the spill output gate's enable
     - +19.7 ps
     - +40.4 ps
   * - ``m_spl_tready``, worst of all its paths
     - +19.7 ps
     - +22.7 ps
   * - the spill macros' ``ren_in``
     - +24.0 ps
     - +25.2 ps
   * - ``s_pts_tvalid``
     - +30.7 ps
     - +45.3 ps
   * - ``m_spl_tvalid``
     - +36.4 ps
     - +28.2 ps
   * - window insert
     - +37.8 ps
     - +23.5 ps
