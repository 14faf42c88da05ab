reset-1: RTL assertions and port rules from an unknown start
============================================================

Before this run, 12 of the 36 runs of ``make sim-starts`` failed, and so did ``make sim-x``, on the assertions of the banks and the crossbar. The runs were repeated with Verilator's error limit raised (``+verilator+error+limit+100000``) and with each assertion printing its time, so that every firing shows and not only the first. Both pins are driven low at time 0, and the first ``clk`` edge is at 0.476 ns, so edge n lies at 0.476 + 0.952 (n - 1) ns.

Cause
-----

The assertions were disabled only by the core's synchronized reset. That reset comes from two plain flip-flops behind the catch flip-flops, and those keep their start value until the caught reset reaches them on the second edge. From all ones the reset is therefore still high on ``clk`` edges 1 and 2, and the core's registers are first reset on edge 3 (2.380 ns), as the Interface specification (section Resets) gives it. The assertions judged the all-ones start state on the two edges before. In four states the reset is unknown before edges 1 and 2, and an unknown disable term does not disable. The four-state simulator takes the disable term after the edge, when the reset has already fallen on edge 2, so the banks' assertions failed on edge 1 only. The crossbar's assertion had no disable term and took the reset into its expression, so it failed on both edges.

Every firing came before the first reset edge of its run. No assertion fired at or after it in any of the 36 runs or in the four-state run, so no design fault was found.

.. list-table::
   :header-rows: 1

   * - run
     - assertion (line before the change)
     - time (ns)
     - ``clk`` edge
     - first reset edge
     - after the fix
   * - each of the 12 runs from all ones
     - ``vsf_bank.sv`` 386 (banks 0 to 2 and 4 to 7), 387 (all 8), 388 (all 8), 389 (banks 3 to 6)
     - 0.476
     - 1
     - 3
     - none
   * - each of the 12 runs from all ones
     - ``vsf_bank.sv`` 386 (7 banks, as above), 387 (all 8), 388 (all 8)
     - 1.428
     - 2
     - 3
     - none
   * - four-state ``test=reset``
     - ``vsf_bank.sv`` 386 to 390, all 8 banks
     - 0.476
     - 1
     - 3
     - none
   * - four-state ``test=reset``
     - ``vsf_crossbar.sv`` 85
     - 0.476, 1.428
     - 1, 2
     - 3
     - none
   * - random start, seed 11 or 12, each of the 12 runs
     - none
     -
     -
     - 1
     - none
   * - random start, seed 18, ``test=workload``
     - ``vsf_bank.sv`` 386, 387, 388 and 389, 36 in all
     - 0.476, 1.428, 2.380
     - 1, 2, 3
     - 4
     - none

That is 50 firings in each run from all ones and 42 in the four-state run. In the normal target, Verilator stopped each run from all ones at the first of them (``vsf_bank.sv:388`` in bank 0). Seed 18 is not one of the target's starts. There the pin is low from time 0 with no edge, so the catch flip-flops clear only on the first ``clk`` edge and the core is first reset on edge 4, which the specification allows.

Fix
---

Each module with assertions (``vsf_bank``, ``vsf_crossbar``) now sets a flag on the first ``clk`` edge with its synchronized reset low, in code that synthesis does not read. Every assertion is disabled until the flag, as sampled before the edge, is set, and the banks' assertions keep their reset term. The elaborated design that the synthesis front end writes is the same, 5,529 lines, before and after the change. The rule is in the Verification document (section Start state and assertion enabling).

The port rules now hold from any start in ``tb/vsf_reset_checks.sv``, which the bench instantiates. It requires ``s_pts_tready``, ``m_vox_tvalid`` and ``m_spl_tvalid`` low on each ``clk`` edge, and ``apb_pready`` on each ``pclk`` edge, on which the domain is surely in reset, and it fails a run whose reset pins rise before the minimum length. The start counts as a fall within the catch window, so the third edge after time 0 is not judged. In a scratch copy that counted them, the module judged 35 ``clk`` and 7 ``pclk`` edges in ``workload``, 1,466 and 130 in ``reset`` and 3,554 and 707 in ``sweep_both``. ``tools/sim.mk`` needed no change.

Bad inputs
----------

Each fault below was made in a scratch copy of the RTL or bench outside the repository, selected by a plusarg, and built for the runs from random and all-ones starts. Line numbers in the messages are those of the copy.

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - first failure
   * - bank ``credits`` reset to 7
     - all ones, ``test=workload``
     - ``vsf_bank.sv:401: Assertion failed in vsf_tb.dut.g_bank[0].u_bank`` at 36.652 ns, the first edge with the core's reset high
   * - the same
     - seed 12, ``test=workload``
     - the same assertion at 2.380 ns (edge 3). The core's reset was low on edges 1 and 2 and high on edge 3, so the check applied on the first edge after the first reset edge.
   * - crossbar ``advance`` without its room test
     - all ones, ``test=workload``
     - ``vsf_crossbar.sv:95: Assertion failed in vsf_tb.dut.u_crossbar`` at 1,590.316 ns
   * - core synchronizer output held high
     - all ones, ``test=workload``
     - ``ERROR s_pts_tready is 1 on clk edge 4 after rst_n fell, while the core is in reset`` at 3.332 ns. In four states the same line reads ``is x``.
   * - a third plain stage in the core synchronizer
     - all ones, ``test=reset``
     - ``ERROR s_pts_tready is 1 on clk edge 3 after rst_n fell, while the core is in reset`` at 459.34 ns, on the bench's mid-run reset
   * - resets held for 1 ``clk`` and 1 ``pclk`` edge
     - all ones, ``test=workload``
     - ``ERROR presetn rose after 2 pclk and 11 clk edges, below the minimum of 4 and 24``

With the ``credits`` fault written into a copy of this change, ``make sim-x`` failed on the ``credits`` assertion (``rtl/vsf_bank.sv`` line 398) and ``make sim-starts`` failed all 36 runs on the same assertion, at 2.380 ns from seed 12 and at 36.652 ns from the other starts, so both targets still fail on an assertion.

Before the length rule was added, the short resets passed ``workload``, ``reset`` and ``sweep_core`` with no port or assertion failure, because the synchronizer stretches any pulse of the pin to the timing of the Resets section. A short reset is therefore caught by the length rule alone. The bank and crossbar assertions cannot see a fault of the synchronizer, because every register of the core takes the same reset. When the core's reset never falls, they stay disabled, and the port rules catch it.

Results
-------

On commit 9ad03c7 with this change alone:

::

    make sim          12 of 12 PASS, 8.9 s of runs
    make sim-starts   36 of 36 PASS
    make sim-x        four-state run PASS

The targets also passed on the shared working tree with the bench edits in progress at the time, and so did sign-off's ``design`` check (14 of 14 items) and ``bench`` check (16 of 16 items, in 68 s).

Not checked and open
--------------------

* The bench's own port check takes the third ``clk`` edge after time 0 as exact. From a random start that first resets the core on edge 4 it fails at 2.380 ns (``s_pts_tready high while the core is in reset``), as with seed 18, one of 24 seeds tried with ``workload`` and ``reset``. The target's seeds 11 and 12 reset the core on edge 1, so ``make sim-starts`` passes.
* The four-state simulator evaluates the disable term after the edge, as the language defines it, so the banks' assertions there also check the reset values on the edge at which the reset rises. Verilator takes the term before the edge.
* Sign-off's coverage, mutants, gate-level, ``rtl`` and ``equiv`` checks were not run on this change.

Commands
--------

::

    make sim SIM_BUILD=build/tb_reset
    make sim-starts SIM_BUILD=build/tb_reset
    make sim-x SIM_BUILD=build/tb_reset
    signoff run signoff/vsf.toml --only design --out build/signoff/reset-design
    signoff run signoff/vsf.toml --only bench --out build/signoff/reset-bench
    build/tb_reset/obj_start/vsf_tb +verilator+rand+reset+2 +verilator+seed+18 +test=workload +period_ns=0.952
