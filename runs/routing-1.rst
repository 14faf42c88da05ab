routing-1: sign-off's router check on the layout of run flow-7
================================================================

Sign-off's routing check was run alone on the final DEF of run flow-7 (``signoff run signoff/vsf.toml --only routing,antenna``). It has six items. Five ran and passed, and the rules item stopped while reading the technology:

.. list-table::
   :header-rows: 1

   * - item
     - result
     - report line
   * - inside
     - pass
     - 0 signal nets have a wire or pin wholly outside the die
   * - opens
     - pass
     - 0 of 102283 signal nets open
   * - shorts
     - pass
     - 0 shorts
   * - top_layer
     - pass
     - 0 nets above M7
   * - top_supply_layer
     - pass
     - 0 nets above M7
   * - rules
     - did not run
     - openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.

The rules item loads the design with every routing layer of the technology enabled, the pad layer included. The derived technology keeps V9 and the pad layer as the kit has them, because the requirements remove only M8, M9, V7 and V8 and change nothing else, and after that removal no via definition names V9. The check therefore stops before it reads a wire. The item stays open as a tool item in ``signoff/pending``, as in runs signoff-2 and signoff-3.

Two checks stand in for the spacing and width rules:

* The router's own markers on the final database. The second detailed route of ``flow/droute.tcl`` ends with ``Number of violations = 0`` and writes an empty ``5_2_droute.drc.rpt``. The final stage only connects the supplies and writes views, so the wires that it saves are those that the router checked.
* Sign-off's DRC deck on the merged GDS, which passes in every whole run (runs signoff-2 and signoff-3).

The antenna check is not applicable, since the kit has no antenna rules. The check took 98 s.
