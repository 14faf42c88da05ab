power-4: whole sign-off runs of release 1.5 on the development build
====================================================================

``signoff run signoff/vsf_1150_power.toml`` ran twice on the development build, on CPUs 0 to 7, each on a layout of run power-2 that had routed. Neither wrote the record, so each ends with the record item in error. Run power-dev1 judged the first routed layout, with the spill patch whose frame end still decided ``tlast`` on the FIFO read and the eviction queue written as one array. Run power-dev2 judged the second, with both corrected.

.. code-block:: text

   power-dev1: SIGNOFF FAIL, 26 passed; failed: rtl, routing, clocks, record
     rtl      read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
     routing  rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
     clocks   slew/func/TT: 71.162 ps (at most 60), spare_3_sdfh0/CLK; 14 of 18591 pins over
     power_mw=102.93  ir_drop_pct=2.51  bench_points_per_cycle=3.44
   power-dev2: SIGNOFF FAIL, 26 passed; failed: slack, clocks, record; open: routing
     slack    setup/func/SS: -0.000879 ns (at least 0), m_spl_tready to u_spill.u_ram_low.u_macro/ren_in
     clocks   port_skew/func/SS/clk: 0.051945 ns (at most 0.0434), u_in_slice.m_data[15]$_DFFE_PP_/CLK
     power_mw=102.99  ir_drop_pct=2.50  bench_points_per_cycle=3.44

The router check stopped at ``DRT-0233`` as on every other configuration, and the row of ``vsf_1150_power`` was added to ``signoff/pending`` after run power-dev1. Both runs passed the bench (16 items), the gate-level runs (24), coverage and mutants. Of the mutants of run power-dev2, 39 were caught, 9 hung and 1 was proved equivalent, and two survived, both in the window and both among the survivors of 1.0 (``key_valid[1]`` stuck at 0, and bit 59 of the window's slot select stuck at 0); none survived in the spill unit or the banks. Run power-2 gives the causes of the other failures and the fixes. The layout of the release was then judged from a clean clone (run signoff-9).
