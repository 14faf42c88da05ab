power-1: where release 1.4's power goes
========================================

Sign-off's power and drop checks ran alone on release 1.4 (``signoff run signoff/vsf_eco2.toml --only power,ir``, on the development build, whose final DEF is that of the release, SHA-256 eecbb5f3…6756). The run took 798 s on CPUs 0 to 7 and gave 123.42 mW, with the same per-instance table as run release-5 and the same total as run signoff-8. Sign-off's groups, each with its leakage inside it:

.. code-block:: text

   power_mw=123.42  macro_power_mw=78.46  sequential_power_mw=25.39
   clock_power_mw=10.75  combinational_power_mw=8.82  leakage_power_mw=2.52
   ir_drop_pct=2.86

The table below comes from ``power/power_table.py``, which sorts ``power/instances.tsv`` by unit and by kind. Sign-off's per-instance table leaves out the 1.5 mW that the specification adds to each macro (27.0 mW in all), so the macro rows hold only the macros' own port power and leakage.

.. code-block:: text

   power in mW at TT on the workload, sign-off's per-instance power

   by unit                            1.4
   lanes                             2.97
   input slice and beat merge        1.95
   crossbar                          3.84
   bank 0                            6.90
   bank 1                            6.86
   bank 2                            6.76
   bank 3                            6.99
   bank 4                            6.85
   bank 5                            6.91
   bank 6                            6.81
   bank 7                            6.97
   collector                         0.98
   averaging                         2.39
   sorter                            1.20
   window                            1.01
   output slice                      0.82
   spill                            10.25
   frame control                     0.01
   APB and configuration             1.28
   core reset                        0.01
   spares                            0.15
   clock tree                       10.31
   top-level buffers                 4.19

   by kind                            1.4
   macro ports                      51.46
   registers                        25.39
   clock gates                       0.45
   clock buffers                    10.31
   logic                             8.82

   instances                        96.42
   with 18 x 1.5 mW                123.42

   spill and banks by kind            1.4
   spill, macro ports                9.21
   spill, registers                  0.72
   spill, clock gates                0.06
   spill, logic                      0.26
   bank 0, macro ports               5.29
   bank 0, registers                 1.39
   bank 0, clock gates               0.04
   bank 0, logic                     0.18
   bank 1, macro ports               5.27
   bank 1, registers                 1.38
   bank 1, clock gates               0.04
   bank 1, logic                     0.18
   bank 2, macro ports               5.19
   bank 2, registers                 1.37
   bank 2, clock gates               0.04
   bank 2, logic                     0.17
   bank 3, macro ports               5.38
   bank 3, registers                 1.39
   bank 3, clock gates               0.04
   bank 3, logic                     0.18
   bank 4, macro ports               5.25
   bank 4, registers                 1.38
   bank 4, clock gates               0.04
   bank 4, logic                     0.18
   bank 5, macro ports               5.30
   bank 5, registers                 1.38
   bank 5, clock gates               0.04
   bank 5, logic                     0.19
   bank 6, macro ports               5.22
   bank 6, registers                 1.38
   bank 6, clock gates               0.04
   bank 6, logic                     0.18
   bank 7, macro ports               5.35
   bank 7, registers                 1.40
   bank 7, clock gates               0.04
   bank 7, logic                     0.17

   register groups of 1.4, the banks and lanes folded
   g_bank[*].u_bank.queue_data                           2496 bits   3.28 mW  1.31 uW a bit
   g_bank[*].u_bank.valid_bits                           1024 bits   1.28 mW  1.25 uW a bit
   g_bank[*].u_bank.write_slot                            704 bits   1.06 mW  1.51 uW a bit
   g_bank[*].u_bank.recent_slot                           704 bits   1.06 mW  1.50 uW a bit
   g_bank[*].u_bank.update_old                            704 bits   1.03 mW  1.46 uW a bit
   g_bank[*].u_bank.update_input                          504 bits   0.80 mW  1.58 uW a bit
   g_bank[*].u_bank.read_input                            504 bits   0.78 mW  1.55 uW a bit
   g_bank[*].u_bank.issue_input                           504 bits   0.78 mW  1.54 uW a bit
   u_in_slice.m_data                                      289 bits   0.56 mW  1.95 uW a bit
   u_in_slice.skid_data                                   289 bits   0.55 mW  1.89 uW a bit
   u_sorter.out_voxel                                     256 bits   0.53 mW  2.05 uW a bit
   u_evict_collect.out_evict                              312 bits   0.52 mW  1.66 uW a bit

The spill macros draw 9.21 mW, of which 0.26 mW is leakage, which matches about 0.72 words a cycle written and read back on the workload (15,149 spilled voxels in 10,531 cycles). Each bank macro draws about 2.64 mW, or about 0.81 port clocks a cycle at 2.69 pJ for each clocked port, which gives about 4,270 reads and as many writes a bank, or about one bank operation per point (32,768 points, 15,457 voxels). The registers that cost most sit in the banks: the eviction queue alone is 3.28 mW, although each of its four slots loads in at most a quarter of the bank's operations. The bank's clock gate is nearly always open on the workload, since one of the bank's four stages almost always holds an operation, so every register behind it pays its clock pin in nearly every cycle (about 1.3 to 1.6 uW a bit, as for a register on the open clock).

Expected savings, set from this table before each measure was built:

.. list-table::
   :header-rows: 1

   * - measure
     - from
     - expected saving
   * - spill FIFO bypass
     - spill macro ports 8.95 mW; every word of a steady stream bypasses, and the bypass stage costs about 0.3 mW
     - 8.6 mW
   * - bank write split
     - about 18,700 of the 34,100 bank writes are merges, flushes or ages, which no longer write the code macro, at 2.69 pJ each over the 9,141 ns window
     - 5.5 mW
   * - register clock gates
     - the eviction queue's slots (3.28 mW, each loaded in at most a quarter of the operations), the write stage's slot and the recent slot (2.12 mW, loaded in about 40% of the cycles), and the core's copies of the configuration and the counter snapshot (0.93 mW, loaded only on an apply or a snapshot); about 0.2 mW for the new gates
     - 4.8 mW
   * - bank read skip
     - reads of the code macro for an empty set (about 2,000 on the workload, after each flush) and forwarded reads (rare on scan-ordered input)
     - about 0.6 mW; not built, since its enable would add the valid bit's 128-way select to the read clock gates' enables
   * - clock tree sizing
     - 10.31 mW in the tree's buffers, within 52.2 ps of 60 ps slew and 342.5 ps of 380 ps insertion
     - not built; the tree is left to its builder

Together the three measures are expected to bring release 1.5 to about 104.5 mW, 6.5 mW under the goal of 111.0 mW.
