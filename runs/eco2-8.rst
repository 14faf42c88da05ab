eco2-8: the four-state run on the ECO netlist
=============================================

The checks of release 1.4 ran the four-state run and the start-state runs on the patched RTL (run eco2-6), and sign-off's gate-level check ran every bench run on the ECO netlist from three random starts and from all ones (run eco2-7). The four-state run was not yet run on the netlist, so ``make eco2-gates-x`` was added after release commit 777e401: the reset run of ECO 2's bench in four states on the final netlist of 1.4, with the kit's cells and clock gates as the scan shift models them, no delays, and the macro's model. It is one of the ECO's own checks in ``make signoff-eco2`` and in CI.

.. code-block:: text

   four-state run on the ECO netlist PASS
   frames checked 15, errors 0

It takes about 7 s. The same run on release 1.3's final netlist fails, as it should, on the ``ID`` read (``ID reads 5646000e``, where 1.4 reads 0x5646010E). No control output was unknown after the first reset on the ECO netlist.
