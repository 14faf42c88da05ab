flow-3: the whole flow again, timed on extracted parasitics after routing
=========================================================================

After run flow-2, the routed stages write the extracted parasitics to a SPEF file and read it back, and the detailed route stage repairs on them. ``make gds pictures`` then ran every stage again on the same netlist, since the shared settings had changed. Every stage up to the global route gave the same figures as in run flow-2, to the tenth of a picosecond.

On extracted parasitics, the first detailed route had 32.5 ps of setup slack at SS and 4.4 ps of hold slack at FF. The repair found two endpoints under the 5 ps hold margin and padded every endpoint under it, with 1,150 hold buffers, and the changed nets routed clean in three more rounds::

    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1150 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - detailed route, before repair
     - after repair (final)
   * - setup WNS at SS
     - +32.5 ps
     - +32.5 ps
   * - setup TNS at SS
     - 0
     - 0
   * - hold WNS at FF
     - +4.4 ps
     - +6.4 ps
   * - hold WNS at SS
     - +16.7 ps
     - +18.7 ps
   * - router violations
     - 0
     - 0
   * - standard cells
     - 123,188
     - 124,338
   * - SLVT share
     - 8.6%
     - 8.5%
   * - design area (cells, taps, macros)
     - 23,362 um², 62%
     - 23,452 um², 62%

The final stage wrote the database, the DEF, the netlists with and without supplies, the SDC and the SPEF, and the GDS was merged from the DEF and the kit's cell layouts. The macros stay empty cells in the GDS, since the kit ships no layout for them.

The 5 ps hold margin costs about a thousand buffers that pad endpoints which already meet hold. It is kept because hold inside a block has read a few ps worse in flat timing at the top than alone.

Two later rebuilds of every stage, after edits that changed no command, gave the same summary figures to the tenth of a picosecond.

Not checked in this run: the sign-off command (timing with its own extraction, IR drop, DRC and LVS), the register-to-register skew, and the early sign-off run.
