signoff-5: the frozen design after ECO 1 was added
==================================================

Commit d2d9397, which adds ECO 1 beside the frozen design, was cloned into an empty folder with an empty build folder. ``make all`` built the layout there (at commit fb89b67, whose flow inputs are the same), the clone was brought to d2d9397, and ``make signoff-frozen`` rebuilt the hand-off views, ran every own check of the frozen design and then the whole sign-off of ``signoff/vsf.toml``. The sign-off part took 4,236 s, longer than in run signoff-4 because the machine also ran the ECO's checks.

The final DEF is byte for byte that of run signoff-4 (``frozen-check``, SHA-256 2a6d95f8...5945), so the 1.0 database is rebuilt unchanged and the ECO's scripts do not reach the frozen flow. The verdict is that of release 1.0, with the router check's rules item as the only open item, again stopped at ``DRT-0233`` by signoff 1.6d::

    OPEN  routing      5 of 6 items passed, 847 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    PASS  drc          3 of 3 items passed, 1245 s
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF OPEN vsf (not signed off): 28 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of run signoff-4: setup +24.6 ps (``func``, SS), hold +7.7 ps (FF), IR drop 2.738% (19.2 mV), power 114.8 mW, and every own check passed. ``runs/signoff-5`` holds the excerpts written by ``make excerpts``.
