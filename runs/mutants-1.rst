mutants-1: the surviving mutants of the bench
=============================================

Run ``mutants-1`` judged the bench of commit 9ad03c7 with the function checks of sign-off::

    taskset -c 11-14 signoff run signoff/vsf.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/mutants-1

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 1 of 1 locked files are missing or changed: signoff/vsf.limits.toml
    PASS  design       14 of 14 items passed, 21 s
    PASS  bench        16 of 16 items passed, 106 s
    PASS  coverage     3 of 3 items passed, 106 s
    PASS  mutants      2 of 2 items passed, 424 s

The lock failed because the limits file of that commit still lacked the die area goal, which commit 875b2e4 added. The mutant check caught 28 of 30 over all modules and 17 of 20 in control logic, where one more was proved equivalent, and left the five survivors of the sign-off run ``final2``. Sign-off names only the line of a mutant, so the loop instance of each was read from the run's mutated netlist (``mutants/mutated.v``) by following the net that the mutant's select gates.

.. list-table::
   :header-rows: 1

   * - number
     - line
     - change
     - instance
   * - 0
     - ``vsf_window.sv:80``
     - ``key_valid[1]`` stuck at 0 in the key-before term
     - entry 11
   * - 28
     - ``vsf_window.sv:193``
     - bit 59 (count bit 1) of an entry's term of the output select stuck at 0
     - entry 6 into slot 2
   * - 103
     - ``vsf_window.sv:220``
     - term of the ready look-ahead stuck at 0
     - shift 6
   * - 108
     - ``vsf_spill.sv:60``
     - ``popped == 1`` stuck at 1 as the condition of the shift by one
     - lane 2
   * - 110
     - ``vsf_evict_collect.sv:109``
     - ``tick[1]`` stuck at 0
     - the multiplexer input that keeps the count while aging is off or a bank holds

Tests added
-----------

The bench already has twelve runs, the most that sign-off takes, so the new tests are tasks of the ``window`` and ``backpressure`` runs. Each is judged by the scoreboard against the model, and two of them also by a bound.

.. list-table::
   :header-rows: 1

   * - task
     - run
     - stimulus
     - target
   * - ``every_order``
     - ``window``
     - At ``EMIT_LEVEL`` 4, every key a voxel of two or three points. First 128 groups of four keys, one a cycle with ``m_vox_*`` always ready, each placed just above ``last_emitted``, just above the smallest entry or above every entry, so that entries 0 and 1 leave in slot 3 and the other orders occur. Then two, three and four keys a cycle with a jitter of four groups, with ``m_vox_*`` ready one cycle in two and one in three.
     - 28, and entries 0 and 1 into slot 3 from ``final2``
   * - ``deep_ranks``
     - ``window``
     - At ``EMIT_LEVEL`` ``WINDOW_DEPTH - 4`` behind a stalled ``m_vox_*``, twelve single keys and one group of four fill the window to 14 entries. Keys that rank among its four largest entries then follow, one a beat and four in one beat.
     - 0
   * - ``skid_holds``
     - ``window``
     - After five high codes have raised ``last_emitted``, 150 beats of two and of three spilled keys in lanes 1 to 3 alone, while ``m_spl_*`` takes one word in sixteen cycles, so that the skid holds two and three voxels behind a full spill FIFO.
     - 108
   * - ``split_rate``
     - ``window``
     - Two spilled and two kept keys a beat, 640 beats, with ``m_vox_*`` ready one cycle in two. Both streams together can then carry four voxels a cycle, and the input must keep 3.0 points a cycle from beat 192 on (``FIGURE split_points_per_cycle``).
     - 103
   * - ``age_under_holds``
     - ``backpressure``
     - Aging at ``TICK`` 64 and ``LIMIT`` 200. One low code in each of the 768 sets of banks 0, 1, 3, 4, 5 and 7, then rising high codes that collide in banks 2 and 6 while ``m_vox_*`` takes a beat every sixth cycle. No low code may leave before (``LIMIT`` - 1) ``TICK`` cycles after the first was accepted, because the epoch only pauses in a hold (``FIGURE hold_age_first_out_cycles``).
     - 110

The ready drivers of ``m_vox_*`` and ``m_spl_*`` gained a period for these tasks, beside the ready percentage. A scratch copy of the bench that reads the window and spill unit, used only to see what the stimuli reach, showed entry 0 leaving in slot 3 with count bit 1 set 14 times and entry 1 53 times in ``every_order``, the window at 14 entries in ``deep_ranks`` with no key in lane 1 while it held more than 10, and the FIFO full with two voxels in the skid for 1,742 cycles and with three for 1,791 in ``skid_holds``. In ``age_under_holds`` the eviction queues were full for one cycle in every six.

Each mutant alone
-----------------

Each mutant was written into a copy of the RTL of commit 9ad03c7, whose logic is that of 89a1260, as a condition on the loop index, for example for number 103::

    ready_next = ready_next || (x == 6 ? 1'b0 : (shift_onehot[x] && int'(occupancy_plus) - x + 4 <= DEPTH));

and the bench was built against it and run as ``make sim-build`` and ``make sim`` do, with four threads::

    m=build/scratch_mutants/m103
    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module vsf_tb -Itb -Imodel -j 4 -Mdir $m/obj -o vsf_tb \
      $m/rtl/vsf_pkg.sv $(ls $m/rtl/*.sv | grep -v vsf_pkg) sim/*.sv tb/vsf_tb.sv
    $m/obj/vsf_tb +test=window +period_ns=0.952

.. list-table::
   :header-rows: 1

   * - mutant
     - result
   * - 103
     - killed: ``window`` fails with "beats of two spilled and two kept keys took 2.675 points a cycle, below 3.0", against 3.206 on the real RTL
   * - bit 59 of entry 0 into slot 3 (``final2``)
     - killed: ``window`` fails in the first frame of ``every_order``, where voxels of count 2 arrive with count 0
   * - bit 59 of entry 1 into slot 3 (``final2``)
     - killed in the same frame
   * - 0
     - survives, all twelve runs pass
   * - 28
     - survives, all twelve runs pass
   * - 108
     - survives, all twelve runs pass
   * - 110
     - survives, all twelve runs pass; the first low code left under holds 12,832 cycles after the first was accepted, against 12,736 for the earliest legal time and 15,381 on the real RTL

Equivalence
-----------

None of survivors 0, 28 and 108 could be proved equivalent. Each proof took the mutated RTL as the reference of the equivalence checker against the synthesized netlist of the real RTL, in its mode ``reset``, which compares the two from a reset on. The same netlist against the real RTL is the control. The whole block against number 0 ended undecided after 1,618 s. The sorter, window and spill unit were then taken out in wrappers that connect them as ``vsf`` does, with the rest of the block as free inputs, which can only add input sequences. Each wrapper was synthesized with ``tools/synth.tcl``, and the jobs ran in ``build/eq_mutants``.

.. list-table::
   :header-rows: 1

   * - unit
     - reference
     - result
   * - whole block
     - real RTL, mode ``replace``
     - equivalent, 23 s
   * - whole block
     - number 0
     - undecided (exit 2) after 1,618 s
   * - sorter, window and spill unit
     - real RTL, modes ``replace`` and ``reset``
     - equivalent
   * - sorter, window and spill unit
     - number 103
     - not equivalent (exit 1), difference at ``back_advance``
   * - sorter, window and spill unit
     - number 0
     - undecided (exit 2) after 951 s
   * - sorter and window, the spill unit's ready free
     - real RTL, mode ``reset``
     - equivalent
   * - sorter and window, the spill unit's ready free
     - number 103
     - not equivalent (exit 1)
   * - sorter and window, the spill unit's ready free
     - number 0, with ``unset_registers: chosen_after_reset``
     - undecided (exit 2) after 835 s: no run parts the designs, and no relation between the registers was found
   * - sorter and window, the spill unit's ready free
     - number 28, with ``unset_registers: chosen_after_reset``
     - undecided (exit 2) after 724 s, as for number 0
   * - spill unit, the window's ready free
     - real RTL, modes ``replace`` and ``reset``
     - equivalent
   * - spill unit, the window's ready free
     - number 108, with and without ``unset_registers: chosen_after_reset``
     - undecided (exit 2): no run parts the designs, and no relation between the registers was found

The undecided proofs need an invariant that the checker did not find. For number 0, a key enters only with ``advance``, which needs the window's ``ready``, and ``ready`` is registered from ``occupancy_next + 4 <= WINDOW_DEPTH``, so entries 10 to 13 are empty whenever key 1 is valid. For number 28, entry 6 would reach slot 2 only behind four spilled keys with key 0 not ahead of it, but a spilled key lies below ``last_emitted`` and no entry does. For number 108, the changed shift counts only when no word is written while the skid holds two voxels or more, which means a full FIFO, and ``ready`` is then low, so no key is taken and the skid's clock gate stays off. These are arguments, not proofs, and the three stay listed as survivors.

Number 110 is not equivalent. It clears bit 1 of the tick count in every hold, which gains up to two cycles of the epoch. A one-cycle hold after every run of 2, 6, 10 or 14 unheld cycles would make its epoch faster than the unpaused rate, so that a voxel could age out before the earliest legal time. The port stimuli tried, colliding codes in one to four banks with ``m_vox_*`` or ``m_spl_*`` ready one cycle in 2 to 12, gave runs of four cycles with three or four banks, five with two and seven or more with one. After runs of five, as in ``age_under_holds``, the mutant's epoch ran exactly at the unpaused rate. It stays listed as a weakness.

Second run
----------

Run ``mutants-2`` judged the new bench on the RTL of commit 89a1260::

    taskset -c 11-14 signoff run signoff/vsf.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/mutants-2

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 23 s
    PASS  bench        16 of 16 items passed, 181 s
    PASS  coverage     3 of 3 items passed, 183 s
    PASS  mutants      2 of 2 items passed, 742 s
            note: survivor 0 (all): rtl/vsf_window.sv:80: u_window.key_valid[1] stuck at 0 in 'key_valid[j] && key_lower[m][j]' ...
            note: survivor 28 (all): rtl/vsf_window.sv:193: bit 59 of '{64{pick}} & entry[m]' stuck at 0 ...
            note: survivor 108 (control): rtl/vsf_spill.sv:60: 'popped == 3'd1' stuck at 1 as the condition of 'shifted[k] = held[k+1];' ...
            note: survivor 110 (control): rtl/vsf_evict_collect.sv:109: u_evict_collect.tick[1] stuck at 0 in 'if (tick[15:1] == '0) begin' ...
    SIGNOFF PARTIAL vsf (not signed off): 5 passed

Mutant 103 was caught by ``test=window`` at 2.667 points a cycle. The draw and the four other survivors are those of ``mutants-1``.

.. list-table::
   :header-rows: 1

   * - item
     - mutants-1
     - mutants-2
   * - mutants caught, all modules
     - 28 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 17 of 20
     - 18 of 20
   * - survivors
     - 0, 28, 103, 108, 110
     - 0, 28, 108, 110
   * - lines covered
     - 920 of 920
     - 926 of 926
   * - branches covered
     - 331 of 331
     - 335 of 335
   * - cycles of ``window``
     - 58,919
     - 79,303
   * - cycles of ``backpressure``
     - 74,156
     - 94,702

Run time
--------

``make sim`` with ``SIM_BUILD=build/tb_mutants``, one run at a time, passed all twelve runs in 7.48 s together. ``window`` took 1.11 s and ``backpressure`` 1.21 s. In ``mutants-2`` the bench check shared the four cores with the scratch builds, and the wall times in its run logs add up to 14.7 s, within the 40 s of sign-off.
