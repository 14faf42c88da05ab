macro-1: the macros' setup and hold checks with the 10% derate
================================================================

The macro ``fakeregfile_128x64`` has only a typical Liberty view, and the constraints gave it twice the cells' derate with ``set_timing_derate -cell_delay``. That scales its delay arcs (clock to read data) only. The timer derates a timing check only with ``-cell_check``, so the setup and hold times at ``ren_in``, ``wen_in``, the addresses and the write data entered every corner as the view gives them, 50 ps each, with no guard.

Cause
-----

Release 1.0's final database was timed at FF on its own extracted parasitics with the functional constraints, and with each of three check derates read after them (``flow/macro_paths.tcl`` in the layout tool, one thread). The worst hold path to a macro input runs from ``m_spl_tready`` to ``u_spill.u_ram_low.u_macro/ren_in``:

.. code-block:: text

   check derate                        library setup time   library hold time   hold slack
   none (as released)                  -50.0                 50.0                +8.8 ps
   -cell_check -early 0.90 -late 1.10  -55.0                 45.0                +13.8 ps
   -cell_check -early 1.10 -late 1.10  -55.0                 55.0                +3.8 ps

The timer scales a setup time by the late factor and a hold time by the early one, so an early factor below one makes hold easier. Both check factors are therefore 1.10, and each macro input needs 55 ps of setup and of hold at every corner.

The released layouts against the guard
--------------------------------------

``make macro-paths`` (``flow/macro_paths.tcl``) gives the worst setup and hold slack to any input of the 18 macros in one mode and corner, on a routed database with the parasitics that sign-off extracted from it (``parasitics/CORNER.spef`` of a sign-off run), the mode's constraints and propagated clocks. Each released database was timed with the former constraints (before) and with the two check derates added (after). The ``func`` mode binds: in ``shift`` setup has over 5 ns and hold is that of ``func``.

.. list-table::
   :header-rows: 1

   * - release
     - setup SS, before / after
     - hold FF, before / after
     - worst macro paths
   * - 1.0
     - +82.9 / +77.9 ps
     - +7.8 / +2.8 ps
     - ``m_spl_tready`` to the spill macros' ``ren_in`` (both)
   * - 1.1
     - +83.1 / +78.1 ps
     - +7.5 / +2.5 ps
     - as 1.0
   * - 1.2
     - +30.9 / +25.9 ps
     - +13.6 / +8.6 ps
     - ``ren_in`` (setup), ``g_bank[6].u_bank.u_ram_low.u_macro/wdata_in[35]`` (hold)
   * - 1.3
     - +28.1 / +23.1 ps
     - +11.2 / +6.2 ps
     - ``ren_in`` (setup), ``g_bank[0].u_bank.u_ram_low.u_macro/raddr_in[3]`` (hold)
   * - 1.4
     - +26.1 / +21.1 ps
     - +11.2 / +6.2 ps
     - as 1.3
   * - 1.5
     - +24.0 / +19.0 ps
     - +12.2 / +7.2 ps
     - ``ren_in`` (setup), ``g_bank[2].u_bank.u_ram_low.u_macro/waddr_in[6]`` (hold)

Every released database meets the derate, with at least 2.5 ps of hold and 19.0 ps of setup to spare. The derate takes 5 ps from each check and moves nothing else.

Laid out once more
------------------

With the check derates in ``constraints/vsf_env.sdc``, which synthesis and every layout stage read, every release was synthesized and laid out once more (commit ad001c2). Synthesis of 1.0 changed (84,877 cells); that of the grade came out byte for byte as before. ECO 1 added 20 cells and routed 60 nets again, as on the released base. ECO 2's gate list named nets of the released 1.3; ``eco/eco2/map_nets.py`` (commit 3c042a8) found them in the new netlist by simulating both on the same random values at the ports and at the outputs of registers, macros and clock gates. Two names had changed, one more spare had its pins under a tie trunk, and the pruning of a lost load had to keep the metal that a held via's landing needs; the metal stage then routed clean and the patched netlist was proved equal to its RTL. Sign-off's constraint check passed all 21 of its items with the check derates on the new 1.0 (``--only sdc``, 2,024 s).

``make signoff`` on these layouts (from a fresh clone of ad001c2, two lanes) was stopped after 1 h 24 min, once the new layouts had failed own targets that the released ones meet:

.. code-block:: text

   1.0  SIGNOFF OPEN vsf (not signed off): 26 passed; open: routing
        clk_skew_ps 82.4 (at most 60, register latencies from 277.8 to 360.2) FAIL
        view_points_setup_ss_ps -5.54 (s_pts_tlast slack 56.59 in the top against 62.13 in the block, within 5) FAIL
   1.1  clk_skew_ps 82.4 (at most 60, register latencies from 277.8 to 360.3) FAIL
   1.3  scan_chain_list 8/9 (build/flow/scan_chains.txt matches the traced chains, chain 0 inverting is 0, listed 1) FAIL

In 1.0 the clock-net repair after the tree put a ``BUFx2`` (``wire11877``) on the trunk's branch to one leaf buffer, 64 ps with an 84 ps output slew, so about 7,300 registers were clocked 50 to 80 ps after the other 10,200. 1.2's tree, timed on the flow's own parasitics, had 63.8 ps of skew. In 1.5, hold repair at the spill macros' ``ren_in`` put three hold buffers (76 ps at SS) on the path from ``m_spl_tready``, whose setup slack at SS fell to +1.2 ps against +19.0 ps on the released layout with the guard, while its hold at FF kept 14.6 ps.

The released databases therefore stay. The check derates stand in ``constraints/vsf_macro.sdc``, which every sign-off configuration, the hand-off views and the views' check read after a mode's constraints. Synthesis and the flow keep the constraints that each release was laid out with, and every final DEF keeps its release's hash.

After
-----

Sign-off's timing checks with the derate passed for every release (run signoff-12), and so did the check of each release's views, which are now written with it. Sign-off's worst slack of each corner in ``func``:

.. list-table::
   :header-rows: 1

   * - release
     - setup SS, TT, FF
     - hold FF, SS
     - worst hold at FF ends on
   * - 1.0
     - +24.6, +150.1, +189.8 ps
     - +2.7, +27.1 ps
     - ``u_spill.u_ram_low.u_macro/ren_in``
   * - 1.1
     - +24.6, +149.9, +190.0 ps
     - +2.9, +27.4 ps
     - ``u_spill.u_ram_low.u_macro/ren_in``
   * - 1.2
     - +26.4, +85.2, +120.0 ps
     - +7.8, +26.4 ps
     - ``g_bank[6].u_bank.u_ram_low.u_macro/wdata_in[35]``
   * - 1.3
     - +21.1, +85.9, +120.9 ps
     - +5.3, +30.4 ps
     - ``g_bank[0].u_bank.u_ram_low.u_macro/raddr_in[3]``
   * - 1.4
     - +20.2, +84.3, +120.6 ps
     - +5.3, +30.4 ps
     - ``g_bank[0].u_bank.u_ram_low.u_macro/raddr_in[3]``
   * - 1.5
     - +17.5, +79.1, +112.7 ps
     - +6.4, +27.0 ps
     - ``g_bank[2].u_bank.u_ram_low.u_macro/waddr_in[6]``

The worst setup path at TT and FF ends on a spill macro's ``ren_in`` in every release, up to 5 ps below run signoff-11, and so does the worst at SS in 1.2 and 1.3. Where sign-off's worst path of a corner ends at a macro input, ``flow/macro_paths.tcl`` on the same parasitics read within 2.0 ps of it (1.3's setup at SS: +23.1 against +21.1 ps; the hold figures within 0.9 ps), since sign-off reads Liberty files of its own (the RVT libraries too, and its own copies of the sequential ones), so the figures of the first table are estimates of the same paths.

Not checked
-----------

The released layouts were not laid out again with the derate in their flow, so their repair never saw it. The other sign-off checks were not run again (run signoff-12). The trial layouts' sign-off was stopped after 1.0's, so only 1.0 of them has a verdict.
