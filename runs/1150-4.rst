1150-4: the pins of release 1.0
===============================

The grade's floorplan now reads the signal pins of the 1.0 DEF and places each with its layer, shape and centre (``grade1150/flow.patch``), and checks that it placed all 834. The frozen check of sign-off then passed: ports, pins, pin order and outline are those of release 1.0. The grid was still that of 1.0.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        39 of 39 items passed
   setup/func/SS: 0.0016 ns, m_spl_tready to u_spill.word_valid
   FAIL  ir           1 of 2 items passed
   fail drop/VSS: 3.0037 % (at most 3), 21 mV at clkbuf_leaf_106_clk_trunk_111512 (222.156, 144.72)

With the pins fixed, the worst setup path is the ``m_spl_tready`` port path of DR-19, at +1.6 ps. Three hold buffers (BUFx2, 49 ps together) stand after the input buffer, on the net shared by the spill read gates' enables, the macros' ``ren_in`` and the ``word_valid`` register, because the hold repair at FF delays the whole net for the ``ren_in`` pins. The plan's answer, the ready's enable branch split from the ``ren_in`` branch, was not built. The other DR-19 paths keep their margin: ``s_pts_tvalid`` +41.8 ps and ``m_spl_tvalid`` +11.9 ps at SS in the flow's own report (``make port-paths``).

VSS dropped 3.0037% over the spill tile, above the limit, so M6 goes to 0.640 um for the grade (run 1150-3), in run 1150-5.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (run eco1-4)
     - 1150-4
   * - setup at SS, ``func``
     - +24.6 ps at 0.952 ns
     - +1.6 ps at 0.868 ns
   * - setup at TT, FF
     - +150.9 ps, +195.0 ps
     - +73.7 ps, +114.0 ps
   * - hold at SS, FF
     - +27.4 ps, +7.9 ps
     - +31.9 ps, +9.7 ps
   * - ``m_spl_tready``, ``m_spl_tvalid``, ``s_pts_tvalid`` at SS
     - +150.9 ps (TT), +71.4 ps, +44.7 ps
     - +1.6 ps, +11.9 ps (flow), +41.8 ps (flow)
   * - drop VDD, VSS
     - 2.38%, 2.74%
     - 2.40%, 3.00% (3.0037%, failed)
   * - power, TT, workload
     - 114.8 mW
     - 124 mW
   * - SLVT share, northeast
     - 2.4%
     - 2.3%, 1.3%
   * - cells in the layout
     - 96,716
     - 98,267
   * - router markers
     - 0
     - 0
