signoff-13: the whole make signoff with the macros' check derate
================================================================

Commit 4fad6e7, which reads the macros' check derate in every sign-off configuration (``constraints/vsf_macro.sdc``), was cloned into an empty folder with an empty build folder and an empty ``HOME``, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran there as one command from 09:29:06 to 14:10:04 UTC. Run signoff-12 had judged only the timing checks and the views with the derate; this run judges every check of every release with it and writes the record again. The later commits that carry this record change documents, run records, the reasons in ``signoff/pending``, and the Makefile's test command, where they add the mutant proofs; no input of any layout or sign-off check changed. For the first 35 minutes the proofs of run mutants-3 ran beside the lanes at nice 19.

Schedule
--------

.. code-block:: text

   step             lane  CPUs   start     wall    peak      exit
   copies           -     -      09:29:06  (under 1 s, before the lanes)
   g1150-synth      B     8-14   09:29:06     14 s   0.8 GiB  0
   final (1.0)      A     0-7    09:29:06    105 s   2.5 GiB  0
   signoff-frozen   A     0-7    09:30:51  3,465 s  26.9 GiB  0
   signoff-spares   B     8-14   09:30:51  4,382 s  26.6 GiB  0
   signoff-eco1     A     0-7    10:28:36  4,242 s  28.8 GiB  0
   signoff-eco2     B     8-14   10:43:53  5,885 s  29.5 GiB  0
   signoff-1150     A     0-7    11:39:18  4,961 s  29.2 GiB  0
   signoff-power    B     8-14   12:21:58  6,486 s  28.7 GiB  0
   least memory available over the run: 5.3 GiB

Lane A ended at 13:01:59 and lane B at 14:10:04; the command ended with exit 0 after 16,858 s (4 h 41 min).

Each part took longer than in run signoff-11, from 6% (1.0: 3,465 s against 3,273 s) to 61% (1.5: 6,486 s against 4,017 s); the scheduler's table gives no cause, and the figures below are those of the same databases.

Each release's part
-------------------

.. list-table::
   :header-rows: 1

   * - release
     - final DEF against its hash
     - own checks
     - sign-off verdict
   * - 1.0
     - ``frozen-check``: that of release 1.0, PASS
     - all passed
     - SIGNOFF OPEN, 26 passed, router tool item open
   * - 1.1
     - ``eco1-check``: that of release 1.1, PASS
     - all passed
     - SIGNOFF OPEN, 27 passed, router tool item open
   * - 1.2
     - ``g1150-check``: that of release 1.2, PASS
     - all passed
     - SIGNOFF OPEN, 27 passed, router tool item open
   * - 1.3
     - ``spares-check``: that of release 1.3, PASS
     - all passed
     - SIGNOFF OPEN, 27 passed, router tool item open
   * - 1.4
     - ``eco2-check``: that of release 1.4, PASS
     - all passed
     - SIGNOFF OPEN, 27 passed, router tool item open
   * - 1.5
     - ``power-check``: that of release 1.5, PASS
     - all passed, the comparison with 1.4 10 of 10
     - SIGNOFF OPEN, 27 passed, router tool item open

Each part printed "every own check passed, and sign-off did not fail". The own checks are those of run signoff-11: the DEF check, the layout targets, the scan shift through nine chains, the final netlist proved equal to its RTL, the four-state run, the 36 start-state runs (216 in all, every one passed) and the hand-off check of the views, with 1.4's mask list and ECO netlist run and 1.5's final netlist run and comparison with 1.4. The lock check is not applicable in a clone outside the project's workplace.

Record
------

With ``--record``, each sign-off wrote its 32 figures to the clone's ``runs/signoff.csv``. The file differs from the committed one only in the figures that the derate moves, which are those of run signoff-12, and it is committed with this record:

.. code-block:: text

   -vsf,hold_slack_ns,0.007683              +vsf,hold_slack_ns,0.002683
   -vsf_eco1,hold_slack_ns,0.007894         +vsf_eco1,hold_slack_ns,0.002894
   -vsf_1150,hold_slack_ns,0.009892         +vsf_1150,hold_slack_ns,0.007768
   -vsf_1150,setup_slack_ns,0.026899        +vsf_1150,setup_slack_ns,0.026396
   -vsf_1150_spares,hold_slack_ns,0.009912  +vsf_1150_spares,hold_slack_ns,0.005321
   -vsf_1150_spares,setup_slack_ns,0.02116  +vsf_1150_spares,setup_slack_ns,0.02113
   -vsf_eco2,hold_slack_ns,0.009912         +vsf_eco2,hold_slack_ns,0.005321
   -vsf_1150_power,hold_slack_ns,0.008386   +vsf_1150_power,hold_slack_ns,0.006429

Figures
-------

The timing figures equal those of run signoff-12 for every release, and every other figure that the README gives for 1.1 and 1.5 equals that of run signoff-11 (cells, port skew, clock targets, SLVT share, utilization, straps, shapes, DRC with 258 rules, drop, power, throughput, coverage, mutants, gate-level runs, scan chains, start states, views, spares and ECO 1's 61 rerouted nets), so the README now names this run for them:

.. list-table::
   :header-rows: 1

   * - release
     - setup ``func`` SS, TT, FF
     - hold ``func`` FF, SS
     - power at TT
     - drop VDD, VSS
     - own checks' ``clk`` at SS
   * - 1.0
     - +24.6, +150.1, +189.8 ps
     - +2.7, +27.1 ps
     - 114.78 mW
     - 2.38%, 2.74%
     - 367.2 ps, skew 34.1 ps
   * - 1.1
     - +24.6, +149.9, +190.0 ps
     - +2.9, +27.4 ps
     - 114.78 mW
     - 2.38%, 2.74%
     - 367.2 ps, skew 34.1 ps
   * - 1.2
     - +26.4, +85.2, +120.0 ps
     - +7.8, +26.4 ps
     - 122.89 mW
     - 2.50%, 2.83%
     - 321.9 ps, skew 18.2 ps
   * - 1.3
     - +21.1, +85.9, +120.9 ps
     - +5.3, +30.4 ps
     - 123.42 mW
     - 2.33%, 2.86%
     - 342.5 ps, skew 34.6 ps
   * - 1.4
     - +20.2, +84.3, +120.6 ps
     - +5.3, +30.4 ps
     - 123.42 mW
     - 2.33%, 2.86%
     - 342.5 ps, skew 34.6 ps
   * - 1.5
     - +17.5, +79.1, +112.7 ps
     - +6.4, +27.0 ps
     - 102.36 mW
     - 1.79%, 2.50%
     - 344.2 ps, skew 32.5 ps

The router tool item
--------------------

In all six sign-offs the router check's rules item stopped as before while reading the derived technology (``[ERROR DRT-0233] V9 does not have any vias.``, signoff 1.6d), and its other five items passed. It is the only open item of every release, and the reasons of its rows in ``signoff/pending`` name this run.

Excerpts
--------

``runs/signoff-13/`` holds for each configuration the summary of the main checks and the worst setup and hold paths of both modes at SS and FF, written by ``make excerpts`` (``flow/report_excerpts.py``).
