spares-1: the spare lattice and the first layout with spares
============================================================

Trial placements of release 1.3's base, and its first complete layout, on the development build (``make spares-gds``, eight threads). The spare script ran after global placement with the lattice pitch set by hand to 16, 17 and 18 um; each line below is the script's own report.

.. code-block:: text

   pitch 16 um: spares: 93 clusters, farthest function cell 21.40 um from a cluster centre
                spares: 102 clusters, farthest function cell 16.39 um from a cluster centre
   pitch 17 um: spares: 88 clusters, farthest function cell 21.70 um from a cluster centre
                after 40 more clusters: a function cell is still 16.984 um from a cluster (stopped)
   pitch 18 um: spares: 77 clusters, farthest function cell 25.08 um from a cluster centre
                after 40 more clusters: a function cell is still 17.977 um from a cluster (stopped)

The lattice and the nine channels' 18 clusters leave cells at the core edges and beside the bank rows beyond reach: 21.4 to 25.1 um from the nearest centre. At 16 um nine clusters at the farthest cells bring every function cell outside the macro rows to 16.4 um, so the base takes a pitch of 16 um and 102 clusters. A kind stands up to about 1.3 um from its cluster's centre and legalization moves cells by about a micron, which leaves about 2 um below the 20 um limit.

The first layout at 16 um hung each spare flip-flop on the core clock net before the tree was built. The split of ``m_spl_tready`` found its path and copied one gate:

.. code-block:: text

   ready_split: path u_spill._1654_/A -> u_spill.u_gate_out._04_/A2 -> u_spill.u_gate_out.u_icg/ENA
   ready_split: u_spill._1654_ (OR2x2_ASAP7_75t_L) copied for the enable branch

The tree builder balanced the tree to the spare flip-flops, many of which stand far from other registers. The flow's report at the tree stage put the latest clock pin at 407.3 ps (``spare_96_sdfh0``, a cluster at the closed end of a channel), against 348.1 ps for release 1.2. Repair then made up the lost time with SLVT cells:

.. list-table::
   :header-rows: 1

   * - figure, flow's report at 6_final
     - 1.2 (run 1150-5)
     - spares-1
   * - setup at SS, hold at FF
     - +19.7 ps, +10.4 ps
     - +10.9 ps, +9.4 ps
   * - SLVT share, northeast
     - 5.2%, 2.1%
     - 9.1%, 9.1%
   * - ``s_pts_tvalid``, ``m_spl_tvalid``, ``m_spl_tready``, ``spill_ren_in``, window insert (``make port-paths``)
     - +30.7, +36.4, +19.7, +24.0, +37.8 ps
     - +23.9, +10.9, +12.0, +12.0, +17.0 ps
   * - router markers
     - 0
     - 0

On ``m_spl_tvalid`` the launching clock of the core reset synchronizer came 121 ps after the port budget's reference register, 61 ps of it in a wire buffer on the way from the trunk. The layout was not used: the spare flip-flops leave the tree's net before it is built and join their partners' leaves after it (run spares-2).
