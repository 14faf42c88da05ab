power-3: power of release 1.4, of each measure and of release 1.5
==================================================================

Each measure of release 1.5 was built into a routed layout of its own with the final flow of 1.5 (``make power-gds P_STEP=N``, CPUs 8 to 14) and judged by sign-off's power and drop checks alone (``signoff run signoff/vsf_1150_power.toml -D base=build/power_stepN --only power,ir``). Step 0 is 1.4's RTL laid out anew with that flow, which shows what the new layout alone moves. Release 1.4's column is run power-1, and 1.5's is the whole sign-off from a clean clone of the release commit (run signoff-9). Every run used the same workload run and window. The table comes from ``power/power_table.py``; sign-off's groups include their leakage, and the instance rows leave out the 1.5 mW that the specification adds to each macro.

.. code-block:: text

   sign-off's groups, mW              1.4  1.4 anew   +bypass    +split       1.5
   macros                           78.46     78.46     69.51     64.04     64.05
   sequential                       25.39     25.46     25.70     25.56     20.86
   clock tree                       10.75     10.37     10.61     11.27      8.80
   combinational                     8.82      8.75      8.85      8.96      8.65
   total                           123.42    123.04    114.67    109.84    102.36
   of it leakage                     2.52      2.48      2.49      2.49      2.54
   static drop VDD, %                2.33      2.49      2.03      1.87      1.79
   static drop VSS, %                2.86      2.90      2.76      2.61      2.50
   by kind                            1.4  1.4 anew   +bypass    +split       1.5
   macro ports                      51.46     51.46     42.51     37.04     37.05
   registers                        25.39     25.46     25.70     25.56     20.86
   clock gates                       0.45      0.44      0.38      0.39      0.45
   clock buffers                    10.31      9.93     10.22     10.89      8.35
   logic                             8.82      8.75      8.85      8.96      8.65

   instances                        96.42     96.04     87.67     82.84     75.36
   with 18 x 1.5 mW                123.42    123.04    114.67    109.84    102.36

.. list-table::
   :header-rows: 1

   * - measure
     - expected (run power-1)
     - measured
     - where
   * - spill FIFO bypass
     - 8.6 mW
     - 8.37 mW
     - spill macro ports 9.21 to 0.26 mW (leakage alone: no word was written into the FIFO on the workload), the bypass stage 0.20 mW of registers
   * - bank write split
     - 5.5 mW
     - 4.83 mW
     - bank macro ports 42.25 to 36.79 mW; counted in a simulation of the workload, each bank's code macro was written 1,913 to 1,950 times against 4,248 in 1.4
   * - register clock gates
     - 4.8 mW
     - 7.48 mW
     - registers 25.56 to 20.86 mW and the clock tree's buffers 10.89 to 8.35 mW, since about 3,700 registers left the open clock and the tree that drove them shrank
   * - all three
     - 18.9 mW
     - 20.68 mW against step 0, 21.06 mW against 1.4
     - 102.36 mW, 8.64 mW under the goal of 111.0 mW

The write split saved less than expected because the expected count of code writes took every merge, flush and age as a saving, while each bank still writes its code macro on about 45% of its writes. The clock gates saved more than expected because their estimate counted only the registers' clock pins, not the tree's buffers behind them. Static drop fell with the power, from 2.33% and 2.86% to 1.79% on VDD and 2.50% on VSS. Each step's figures rest on the macros' typical-only Liberty view and on the 1.5 mW a macro that the specification adds, so they are estimates, as 1.4's were.

The layouts of the steps differ from each other and from 1.5 by placement, and the clock tree's buffers move by up to 0.7 mW from that alone (steps 1 and 2, whose measures change no register's clock). Earlier builds of the steps and of 1.5, with the flow and RTL of mid-development (run power-2), gave figures within 0.8 mW of these. Those layouts were replaced, and their runs are not kept.
