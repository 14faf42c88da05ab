release-1: the release run of 1.0
=================================

``signoff run signoff/vsf.toml --release --out build/signoff/release`` was run on commit ae3df9e, in the clone of run signoff-4 with its layout and with the record that run wrote. A release run allows no open item, so the router check's tool item fails it. It took 2,048 s::

    ERROR routing      5 of 6 items passed, 375 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias. [open: tool: ...]
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF FAIL vsf (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed with the figures of run signoff-4, and the record check passed all 34 items against ``runs/signoff.csv``. The one failing item is the rules item of the router check, which stops while reading the derived technology before it reads a wire (run routing-1). Its other five items (inside, opens, shorts and both top-layer items) passed. Nothing else failed.
