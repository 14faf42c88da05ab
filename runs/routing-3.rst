routing-3: the router tool item tried again
===========================================

Sign-off's router check ran alone on release 1.4 (``signoff run signoff/vsf_eco2.toml --only routing``, on the development build, CPUs 0 to 7, signoff 1.6d) and stopped in its rules item as in runs routing-1, routing-2 and eco2-7:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 100 s
           error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.

The check reads the database that sign-off builds from the DEF and the technology LEF of ``[platform]``. As the requirements ask, that technology drops M8, M9, V7 and V8 and every via that names them, VIA9Pad among them, and changes nothing else, so it keeps the cut layer V9 and the layer Pad above it. V9 is then a legal cut layer with no via, which the router's checker refuses.

To see whether anything else stood behind the item, a copy of the derivation that drops V9 and Pad as well was tried outside the flow:

.. code-block:: text

   1.4's DEF with its two Pad tracks and two Pad lines of the clock rules taken out
   PASS  routing      6 of 6 items passed, 459 s

   1.4's DEF as released
   ERROR placement, macros, routing, grid
           [WARNING ODB-0165] error: undefined layer (Pad) referenced
           [ERROR ODB-0421] DEF parser returns an error!

The router check passes on 1.4's wiring once V9 has no place in the technology, so the rules item has no cause in the layout. That technology is not the product's, since the requirements allow only M8, M9, V7 and V8 to be removed, and the released DEFs name Pad. The tool rows of ``signoff/pending`` stand, with this run added, and no release uses the trial derivation.
