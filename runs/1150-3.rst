1150-3: wider straps over the spill tile
========================================

The drop of run 1150-1 peaks in the strip of cells between the spill macros and the north edge, around (216, 146). The nearest VSS feed point is at (197.9, 142.2), and the VDD point at (217.9, 142.2) lies under the strip, which is why VDD stayed at 2.32%. Current from the strip runs west to the VSS point on the M6 straps, the only horizontal metal of the grid. Two changes of the grid were tried on the layout of run 1150-1, pins not yet held.

M5 straps of 0.408 um in place of 0.216 um, with M6 at 0.640 um, left global routing with overflow on 33 edges, along the east end of the south bank row, so the flow stopped before detailed routing. M5 carries the signals' vertical tracks there, and the plan's wider M5 could only have been drawn over the hot region, which the grid generator cannot limit to a region.

M6 straps of 0.640 um in place of 0.608 um, the widest that the deck allows, with M5 unchanged, routed cleanly. The flow's own share of M6 tracks under straps went from 25.9% to 27.1%. Sign-off's ``--only slack,power,ir`` gave:

.. code-block:: text

   drop/VSS 2.92 %, 20.5 mV; drop/VDD 2.44 %; power 123.4 mW
   FAIL slack: setup/func/SS -0.0095 ns, m_spl_tready to u_spill.ready; 6 of 37607 endpoints miss

The wider M6 gains 0.08 points on VSS. The new placement lost setup on the ``m_spl_tready`` port path, which is the DR-19 path that binds the grade (run 1150-4). M6 at 0.640 um is kept for the grade.
