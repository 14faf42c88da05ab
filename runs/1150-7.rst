1150-7: the range check bounded at synthesis (trial)
====================================================

The lane's range check (``voxel = high_part + low_part``, then ``in_range``) is still a ripple of nine FAx1 carries on the grade's layout, at +32.0 ps at SS in sign-off (run 1150-6), where the worst path is ``m_spl_tready`` at +26.9 ps. Synthesis builds a sum's carry network as wide as its estimate of the timing asks, so a second attempt gave synthesis alone a tighter bound on the check: a scratch constraint file that reads the grade's ``func`` constraints and adds ``set_max_delay 760 -from [get_cells {g_lane[*].u_lane/low_part*}] -to [get_cells {g_lane[*].u_lane/in_range*}]``, 108 ps inside the period. Layout and sign-off keep the grade's constraints. The trial ran in a scratch copy of the grade on the build of commit 2fda5f9, through global route on four threads.

.. list-table::
   :header-rows: 1

   * - figure
     - grade (runs 1150-5, 1150-6)
     - trial
   * - synthesized cells
     - 85,240
     - 85,357
   * - range check at synthesis, SS, ideal clocks, no wires
     - arrives at 729.6 ps, 9 FAx1 on the path
     - arrives at 645.6 ps, 1 FAx1 on the path
   * - range check at global route, setup at SS
     - +25.0 ps, a ripple of 9 FAx1 carries
     - +26.3 ps, a ripple of 12 MAJx2 carries
   * - worst setup at global route, SS
     - +17.6 ps
     - +14.7 ps
   * - hold at global route, FF
     - +7.1 ps
     - +8.0 ps
   * - SLVT share, in the northeast
     - 5.3%, 2.2%
     - 7.3%, 9.5%
   * - cells at global route
     - 96,339
     - 97,356

The bound made synthesis map the carries to MAJx2 cells rather than FAx1, still one after another, and gained 1.3 ps on the check at global route. The layout's worst path stayed a port path of DR-19, now 2.9 ps worse, and the SLVT share in the northeast, which DR-20 keeps low for the drop, rose from 2.2% to 9.5%. The trial is not used. With the derate of run 1150-2, two well-founded attempts have not rebuilt the range check as a wider carry network; it meets timing as a ripple, and stays listed.
