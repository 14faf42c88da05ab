1150-5: the grade with the pins of 1.0 and M6 at 0.640 um
=========================================================

The grade's layout with the pins of release 1.0 (run 1150-4) and M6 straps of 0.640 um (run 1150-3). The first global route left one edge over by one track at (217.7, 118.0), beside the spill macro, which the flow's full route did not clear. A last full route with up to 200 rounds, after the markers of the earlier route are taken out of the database, cleared it (``grade1150/flow.patch``). Without that, the route writes the earlier markers into its own report again (``GRT-1279``). The flow then closed with setup +19.7 ps at SS and hold +10.4 ps at FF, 0 router markers, 97,605 cells and 5.2% SLVT (2.1% in the northeast).

Sign-off's ``--only frozen,slack,electrical,power,ir`` (commit 7e1451c):

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   setup/func/SS: 0.0269 ns, m_spl_tready to u_spill.u_gate_out.u_icg
   hold/func/FF: 0.0099 ns
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   drop VDD 2.50 % (17.5 mV), VSS 2.83 % (19.8 mV); power 122.9 mW

The flow's own report of the named paths (``make g1150-port-paths``) gives, at SS for setup and FF for hold: ``s_pts_tvalid`` +30.7 and +20.1 ps, ``m_spl_tvalid`` +36.4 and +69.9 ps, ``m_spl_tready`` +19.7 and +18.4 ps, the macros' ``ren_in`` +24.0 and +19.0 ps, the window insert +37.8 and +19.2 ps. The own targets checks of straps, SLVT, GDS layers and floorplan pass on this layout: M6 straps on 29.8% of tracks and M7 on 28.1%, SLVT 5.1% of logic cells, no shape on M8, M9, V7 or V8, and every pin on its planned edge.

Not run on this layout: the rest of the whole sign-off (function, logic, decks, clocks, constraints and record), the own checks of clock insertion and skew, scan shift, equivalence, start states and hand-off views, and the release run. ``runs/1150-5/layout.png`` is the layout, drawn as the README's picture.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (run eco1-4)
     - 1150-5
   * - setup at SS, TT, FF (``func``)
     - +24.6, +150.9, +195.0 ps at 0.952 ns
     - +26.9, +90.2, +125.0 ps at 0.868 ns
   * - hold at SS, FF
     - +27.4, +7.9 ps
     - +26.4, +9.9 ps
   * - drop VDD, VSS
     - 2.38%, 2.74%
     - 2.50%, 2.83%
   * - power, TT, workload
     - 114.8 mW
     - 122.9 mW
   * - SLVT share
     - 2.4%
     - 5.1%
   * - cells in the layout
     - 96,716
     - 97,605
   * - synthesized cells
     - 84,924
     - 85,240
   * - router markers
     - 0
     - 0
   * - insertion delay and skew at SS
     - 367.2 ps, 34.1 ps
     - not measured
