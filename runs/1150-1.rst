1150-1: the grade's first layout at 0.868 ns
============================================

The grade's copy (``make g1150``, commit 716defd) took the sources of release 1.1 with the constraints at 0.868 ns and the flow of 1.0 unchanged. Synthesis gave 85,240 cells against 84,951 for 1.0, and its estimate missed the clock by 54 ps on the ``m_spl_tvalid`` port path, with the lane's range check 8 ps short. The layout closed in the flow (setup +15.0 ps at SS, hold +10.4 ps at FF, 0 router markers), in 2 min 52 s on eight threads.

Sign-off's timing, power and drop checks (``--only slack,electrical,clocks,power,ir``) then passed on it:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   setup/func/SS: 0.0272 ns, g_lane[0].u_lane.low_part[2][0] to g_lane[0].u_lane.in_range[2]
   hold/func/FF: 0.0088 ns
   drop/VSS 2.998 %, 21.0 mV at u_spill.u_ram_low.u_read_gate.u_icg (215.6, 146.3); drop/VDD 2.32 %
   power 123.4 mW at TT on the workload at 0.868 ns (clk period 0.868 ns in the power run's log)

Two faults stopped this layout. The grade's ``--only lock,design,bench,frozen`` run failed the frozen check with 722 pins moved and 606 out of order, because the pin placer of the floorplan stage follows the grade's own netlist and placement. The floorplan of the grade now takes every signal pin's layer, shape and place from the 1.0 DEF (run 1150-4). The VSS drop of 2.998% leaves no margin under 3%, in the strip of cells between the spill macros and the north edge, which the VSS feed point 18 um to the west serves through the M6 straps alone.

The lane's range check, the worst path of 1.0, stays a ripple of full adders (FAx1) here too, 27 ps inside the period. A derate of 6% on register paths at synthesis (run 1150-2) was the attempt to rebuild it.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (run eco1-4)
     - 1150-1
   * - setup at SS, ``func``
     - +24.6 ps at 0.952 ns
     - +27.2 ps at 0.868 ns
   * - hold at FF
     - +7.9 ps
     - +8.8 ps
   * - drop VDD, VSS
     - 2.38%, 2.74%
     - 2.32%, 3.00%
   * - power, TT, workload
     - 114.8 mW
     - 123.4 mW
   * - SLVT share
     - 2.4%
     - 2.4%
   * - synthesized cells
     - 84,924
     - 85,240
   * - router markers
     - 0
     - 0
   * - frozen pins, pin order
     - unchanged
     - 722 and 606 changes (failed)
