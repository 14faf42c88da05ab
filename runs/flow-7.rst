flow-7: outline frozen
======================

The die and core are now fixed figures in ``flow/floorplan.tcl`` instead of being derived from each netlist (Floorplan, Die and core). The figures are those that the frozen netlist gave in runs flow-5 and flow-6, so the layout was rebuilt from a clean build folder with the same results as flow-6: setup +15.9 ps at SS, hold +28.9 ps at SS and +10.4 ps at FF, no global-route overflow and 0 router violations.

::

    floorplan: cells 13854 um2 (scan), macros 5056 um2, 57.7% of the frozen core before taps
    floorplan: core 223.290 x 146.880 um, die 227.610 x 151.200 um
    utilization_pct 58.15

The floorplan target now holds the die and core to the frozen figures and the die area to the specification's goal of 34,450 um². It was run once on a copy of the floorplan DEF with the die widened to 228.000 um, and failed as it should:

::

    die_outline_um 228.000 x 151.200 (227.610 x 151.200, the frozen outline, from the origin) FAIL
    die_area_um2 34473.6 (at most 34450) FAIL
    targets-floorplan: exit 1

The flow from netlist to GDS and pictures took 2 min 25 s at eight threads.
