clock-1: clock insertion delay on sign-off's parasitics
========================================================

The clock target (``make targets-clock``) extracted its own parasitics from the final DEF with OpenROAD and the derived rules, but without a process corner defined. That extraction gave the clock nets about a quarter of their capacitance: the first trunk net read 2.27 fF, where sign-off's parasitics give it 9.64 fF. The trunk buffers therefore read 26 ps a stage instead of 35, and every latency that the target gave before this run was low. The figures of the README and of runs flow-5 to flow-7 (``clk`` 251.1 ps insertion and 42.6 ps skew at SS) came from that extraction and are withdrawn.

The target now reads the parasitics that the hand-off writes from the final DEF, which equal sign-off's own extraction line for line (run handoff-1). Read so, the latest register of ``clk`` is at 386.4 ps at SS, counted from the clock edge at the input of the neighbour's driving cell, and the target failed:

::

    clk_insertion_delay_ps 386.4 (at most 380, over 17572 register and 36 macro clock pins) FAIL
    clk_skew_ps 34.1 (at most 60, register latencies from 352.3 to 386.4) PASS

That figure included the 19.2 ps of the ``BUFx4_ASAP7_75t_L`` that the constraints place on the ``clk`` pin to give the neighbour's transition. That cell lies outside the block, so the target now takes the arrival at the pin off every latency. The late derate of 5% stays in the figures. On the layout of run flow-7:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - at the pin
     - insertion delay
     - skew
     - mean register latency
   * - ``clk``
     - SS
     - 19.2 ps
     - 367.2 ps
     - 34.1 ps
     - 348.0 ps
   * - ``clk``
     - FF
     - 11.2 ps
     - 223.1 ps
     - 23.9 ps
     - 209.2 ps
   * - ``pclk``
     - SS
     - 18.2 ps
     - 118.0 ps
     - 6.6 ps
     - 114.3 ps
   * - ``pclk``
     - FF
     - 10.6 ps
     - 74.2 ps
     - 9.6 ps
     - 68.3 ps

Both clocks meet the limits of 380 ps and 60 ps at both corners, ``clk`` with 12.8 ps of insertion delay to spare at SS. The macros' clock pins of ``clk`` lie from 267.2 to 337.0 ps at SS, ahead of their bank registers, and count toward the insertion delay only. The insertion delay has little margin, and a later change to the tree must be judged with this target.
