signoff-4: the whole sign-off of the frozen design
==================================================

Commit ae3df9e, which holds the RTL of the freeze (89a1260) and the bench of run mutants-1, was cloned into an empty folder with an empty build folder, and ``make signoff SIGNOFF_FLAGS=--record`` was run there under ``taskset -c 0-11``. It synthesized the RTL, built the layout, wrote and checked the hand-off views, ran every own check and then the whole sign-off. It took 3,647 s, of which the sign-off command took 2,241 s. The final DEF is byte for byte that of run flow-7, and the flow report gives the same slack: setup +15.9 ps at SS, hold +28.9 ps at SS and +10.4 ps at FF.

The verdict is SIGNOFF OPEN, with the router check's rules item as the only open item, on the ``tool:`` row of ``signoff/pending``::

    PASS  lock, size, placement, structure, design, grid, macros
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics, corners, lvs
    PASS  slack        39 of 39 items passed
    OPEN  routing      5 of 6 items passed
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  exceptions, constrained, clocks, sdc, goals
    N/A   record       32 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN vsf (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

The folder ``runs/signoff-4`` holds excerpts of the run's reports, written by ``make excerpts``: the worst setup and hold path of each mode at SS and FF, and the items of the slack, IR, power, DRC, LVS, routing and clock checks. ``runs/signoff.csv`` is the record that the run wrote.

.. list-table::
   :header-rows: 1

   * - figure
     - run signoff-3 (flow-6)
     - run signoff-4 (flow-7, frozen)
   * - setup slack, worst mode and corner
     - +24.6 ps
     - +24.6 ps (``func``, SS)
   * - hold slack, worst mode and corner
     - +7.7 ps
     - +7.7 ps (FF)
   * - static drop, VDD and VSS
     - 2.38%, 2.74%
     - 2.38% (16.7 mV), 2.74% (19.2 mV)
   * - power on the workload at TT
     - 114.8 mW
     - 114.8 mW, 74.3 mW of it the macros
   * - mutants caught, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - coverage, lines and branches
     - passed
     - 926 of 926, 335 of 335
   * - die area (goal 34,450 um²)
     - 34,415 um²
     - 34,415 um²

The own checks all passed before the sign-off started:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock insertion and skew, SS (``targets``)
     - ``clk`` 367.2 ps and 34.1 ps, ``pclk`` 118.0 ps and 6.6 ps (limits 380 and 60)
   * - clock insertion and skew, FF
     - ``clk`` 223.1 ps and 23.9 ps, ``pclk`` 74.2 ps and 9.6 ps
   * - SLVT share
     - 2.4% (2,337 of 98,200 logic cells)
   * - strap tracks on M6 and M7
     - 28.6%, 28.1%
   * - shapes on M8, M9, V7, V8 in the GDS
     - none
   * - floorplan, pins, macros, outline
     - every item passed, die 227.610 x 151.200 um, 58.15%
   * - scan chains traced, and shifted (``scan-shift``)
     - nine chains, 18,215 flip-flops, 256 bits through each with no mismatch
   * - equivalence of the final netlist with the RTL (``equiv-final``)
     - equivalent
   * - four-state reset run (``sim-x``)
     - passed
   * - start-state runs (``sim-starts``)
     - 36 of 36 passed
   * - hand-off views (``handoff-check``)
     - every item passed

Four mutants survive, the same as in run mutants-2: window ``key_valid[1]`` against entry 11, count bit 1 of window entry 6 into slot 2, the spill skid's shift by one for lane 2, and bit 1 of the age tick count while the epoch is paused. The verification document lists the stimuli tried for each. The rtl check's proof is not complete: 421 of 57,720 compare points rest on 20,000 random cycles, as its note says. The equivalence tool proves the final netlist equal to the RTL in full (``make equiv-final``).
