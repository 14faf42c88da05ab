1150-2: a derate at synthesis for the range check
=================================================

The range check of each lane (``voxel = high_part + low_part``, then ``in_range``) is a 25-bit sum that synthesis builds as a ripple of FAx1 cells wherever its estimate leaves time. At 0.868 ns the estimate gave the lane paths 8 ps short, while the layout of run 1150-1 put the range check first among the register paths at +27.2 ps. A derate of 6% on register paths (``derate=0.06`` of the synthesis script, from commit d71f798) asks synthesis for a faster sum wherever that margin is missing.

The derated netlist had 85,806 cells (+0.7%) and 2,413 full adders against 2,485, and its estimate missed the clock by 85 ps on the same port path. In layout the extra logic crowded the crossbar: global routing ended with overflow on three edges at (61.6, 86.1) and nearby, so the flow stopped before detailed routing, with setup +19.5 ps at SS after global route against +14.6 ps without the derate.

The derate is not used. The range check met its timing in every later run without it (+27.2 ps in run 1150-1), and the port paths of DR-19, not the range check, bind the grade (run 1150-4).
