eco1-1: the ECO 1 patch and stage on the 1.0 database
=====================================================

ECO 1 clips a point whose eight return flags are all zero. The RTL patch adds the condition to the box test of ``vsf_lane``, where ``flags[2]`` stands beside the voxel index. The patched copy was synthesized with the frozen settings (84,924 cells against 84,951 for 1.0) and compared, register by register, with the routed netlist of 1.0 (``make eco1-patch``, commit fb89b67).

Cones found
-----------

The comparison found the next state of ``out_valid`` and ``out_clipped`` changed in each of the four lanes, eight registers in all, and no other point. It names only a few differences at a time (two, in these runs), so the proof of each patched netlist added the points that it still found, until a patched netlist was proved equal to the resynthesized one (5.5 s, mode strict, register by register). The rounds needed varied with the thread count, from two at eight threads to four at three, and the final patch was the same.

For each register the patch was chosen between copying the new cone down to nets that 1.0 already computes and reusing the old next state with only the difference. The difference was smaller in all eight cases.

.. list-table::
   :header-rows: 1

   * - register, each lane
     - new next state
     - cells added
     - whole cone
   * - ``out_valid``
     - old next state AND (flags not zero)
     - 4 (AND4, AND5, INV, AND2)
     - 5 to 20
   * - ``out_clipped``
     - old next state OR (old ``out_valid`` next state AND flags zero)
     - 1 (AO21), sharing the AND5
     - 5 to 20

The patch adds 20 cells (four each of AND2x2, AND4x1, AND5x1, AO21x1 and INVx1), removes none and rewires eight D pins. The simulation that chose the forms needed rounds in which the bits of each register word lean the same way, and rounds seeded from the comparison's own witnesses: with plain random values the box test was never met together with a zero flag byte, and every candidate looked equal.

Layout
------

The stage read ``6_final.odb``, removed the fill, added the cells at the centre of their neighbours' pins and legalized them with every cell of 1.0 locked (1.75 um² moved, none of 1.0). It destroyed the wires of the 60 nets whose pins changed and routed them incrementally. The router ended with 0 violations after one round with 3. No repair was needed: the flow's worst slacks are those of 1.0, because no path through the patch is among the worst.

.. list-table::
   :header-rows: 1

   * - figure (flow report, extracted)
     - 1.0 (``6_final``)
     - ECO 1 (``7_eco``)
   * - setup WNS at SS
     - +15.9 ps
     - +15.9 ps
   * - hold WNS at SS
     - +28.9 ps
     - +28.9 ps
   * - setup WNS at FF
     - +185.3 ps
     - +185.3 ps
   * - hold WNS at FF
     - +10.4 ps
     - +10.4 ps
   * - router violations
     - 0
     - 0
   * - standard cells, fill aside
     - 96,716
     - 96,736
   * - SLVT share
     - 2.4%
     - 2.4%

Frozen check
------------

``signoff run signoff/vsf_eco1.toml --only lock,frozen,structure`` passed every item of ports, pins, pin order, outline, clock tree and placement, with ``cells_added`` 20, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 61. A second run with every layer held showed which layers the change needs:

.. code-block:: text

   fail layer/M5: 19 changes: eco1_net_13 (VIA45 new at 34.236 97.74), ...
   fail layer/M6: 1 changes: net6010 (VIA56 new at 30.06 86.352)
   pass layer/M7: 0 changes
   pass layer/V6: 0 changes

One rerouted net of 1.0 took a via to M6, so M7 and V6 are held in the ECO's configuration, and M1 to M6 are not.

Not checked here: sign-off's timing, power, drop, DRC and LVS on the ECO, which the whole run of the ECO gives.

Views
-----

``make eco1-handoff`` wrote the 1.1 views from the ECO database and ``make eco1-handoff-check`` passed every check, with each corner's Liberty read back in a top within 1.9 ps of the block's own report. Every value of the 1.1 Liberty views lies within 0.1 ps of the 1.0 view of the same corner (SS 0.10, TT 0.06, FF 0.05 ps at most), and the area grows from 19,962.173 to 19,963.923 um².
