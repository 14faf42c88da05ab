signoff-12: every release's timing checks and views with the macros' check derate
===================================================================================

Commit 435fdc6 adds the macros' setup and hold derate (``constraints/vsf_macro.sdc``) to every sign-off configuration and to the hand-off views, and leaves synthesis and the flow as each release was laid out. In the development tree every release was built again with ``make`` (the layout stages ran again, since the constraint files changed, and each final DEF came out byte for byte as its release's), then judged by sign-off's timing checks (``signoff run CONFIGURATION --only timing``) and by the own check of its hand-off views (``make handoff-check`` and its counterparts), which wrote the views again with the derate. The parts ran side by side on pinned CPU sets with eight threads, from 05:34 to 08:10 UTC.

Only the timing checks and the views depend on the check derate, which changes no delay, clock, netlist or layout. The other checks of each release read the same databases, netlists and benches as in run signoff-11, so their results there stand; they were not run again.

.. list-table::
   :header-rows: 1

   * - release
     - final DEF against its hash
     - timing checks
     - setup ``func`` SS, TT, FF
     - hold FF, SS
     - views
   * - 1.0
     - ``frozen-check`` PASS
     - 8 of 8 passed
     - +24.6, +150.1, +189.8 ps
     - +2.7, +27.1 ps
     - ``handoff-check``: every check passed
   * - 1.1
     - ``eco1-check`` PASS
     - 8 of 8 passed
     - +24.6, +149.9, +190.0 ps
     - +2.9, +27.4 ps
     - ``eco1-handoff-check``: every check passed
   * - 1.2
     - ``g1150-check`` PASS
     - 8 of 8 passed
     - +26.4, +85.2, +120.0 ps
     - +7.8, +26.4 ps
     - ``g1150-handoff-check``: every check passed
   * - 1.3
     - ``spares-check`` PASS
     - 8 of 8 passed
     - +21.1, +85.9, +120.9 ps
     - +5.3, +30.4 ps
     - ``spares-handoff-check``: every check passed
   * - 1.4
     - ``eco2-check`` PASS
     - 8 of 8 passed
     - +20.2, +84.3, +120.6 ps
     - +5.3, +30.4 ps
     - ``eco2-handoff-check``: every check passed
   * - 1.5
     - ``power-check`` PASS
     - 8 of 8 passed
     - +17.5, +79.1, +112.7 ps
     - +6.4, +27.0 ps
     - ``power-handoff-check``: every check passed

Every timing check passed for every release: corners, parasitics, slack, clocks, electrical, sdc, constrained and exceptions (8 of 8, SIGNOFF PARTIAL as ``--only`` leaves the rest out). The constraint check passed the derates as given: the delay derates of 0.90 and 1.10 and the check derates of 1.10 on the macro. Where the worst path of a corner now ends at a macro input, it lies up to 5 ps below run signoff-11; elsewhere the figures are those of run signoff-11.

1.4's first timing run was killed by the kernel for memory, when four timing runs ran side by side (its timing sessions exited with -9); it ran again beside three view checks and passed. Excerpts of each run's timing summary and worst paths are in ``runs/signoff-12/``, written by ``flow/report_excerpts.py --checks slack clocks sdc``.

Not run
-------

The function, logic, layout, deck and project checks were not run again (run signoff-11 holds them for the same databases). ``--record`` was not given, so ``runs/signoff.csv`` keeps the figures of the whole runs; its hold figures of 1.0, 1.1, 1.3 and 1.4 now lie more than 2% from these runs, so the next whole run must write them again with ``--record``.
