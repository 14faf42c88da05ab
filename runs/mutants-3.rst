mutants-3: proofs of three surviving mutants
============================================

Survivors 0, 28 and 108 of sign-off's mutant check pass every run of the bench, and the equivalence tool left each undecided (run mutants-1). This run proves with the open property checker (SymbiYosys 0.68 with Yices 2.7.0) that none of them changes a signal of its unit, so they are equivalent mutants. The window and sorter are the same in all six releases; the spill unit is 1.0's up to 1.4, and 1.5's no longer carries survivor 108. ``make mutant-proofs`` ran on the files that commit 2ec89b8 holds, beside the two-lane ``make signoff`` of run signoff-13, at nice 19::

    python3 tests/mutants/run_proofs.py --out build/mutant_proofs --jobs 4

    window_proof   proved     412 s  PASS
    window_bad0    fails      275 s  PASS
    window_bad28   fails      115 s  PASS
    window_cover   covered     91 s  PASS
    spill_proof    proved       0 s  PASS
    spill_bad      fails        0 s  PASS
    spill_cover    covered      0 s  PASS
    mutant-proofs: every proof held, every bad case failed, every cover was reached

Set-up
------

Each proof reads the real RTL of its units (``tests/mutants/window_proof.sv``: ``vsf_bitonic4`` and ``vsf_window`` at depth 14; ``tests/mutants/spill_proof.sv``: ``vsf_spill``) and connects them as ``vsf`` does, ``advance`` being the window's ``ready`` and the spill unit's ``ready``. The ports that the neighbours drive are free in every step: the averagers' outputs, the spill unit's or the window's ``ready``, the drain, the frame end, the emit level and both outputs' ``ready``. The clock is free, with the clock gates' latches as in the simulation model of the gate cell, and the core reset is free after the first edge in reset. These only add input sequences to those of the block. ``scan_en`` is held low, as in the bench's runs. The spill unit's macros are replaced by a stand-in whose read data is free, since no control signal depends on it.

The mutants are those of run mutants-1, whose loop instances were read from the mutated netlist there. Each property states that the signal that the mutant changes equals the mutated one wherever the unit uses it:

* 0: ``key_valid[1]`` stuck at 0 in ``key_before`` of entry 11. ``key_before`` feeds only ``keys_ahead``, so the property is that ``keys_ahead[11]`` equals the mutant's value in every state.
* 28: bit 59 (count bit 1) of entry 6's term in output slot 2 stuck at 0. The property is that the term's select (``keys_ahead[6][0]`` and ``spill_onehot[4]``) is never high while bit 59 of entry 6 is set.
* 108: ``popped == 1`` stuck at 1 in lane 2 of the skid's shift, which takes ``held[3]`` when nothing is popped. The property is that the skid is never loaded with lane 2 kept, nothing popped and ``held[2]`` unlike ``held[3]``.

The induction needed lemmas, proved with the properties: in the sorter, each pair of the first stage and the output in order, an empty slot after every key; in the window, occupancy at most 14, ``ready`` only with room for four keys, the valid entries in order and each at or above ``last_emitted``; in the spill unit, at most five voxels held, at most 128 words in the FIFO, and ``ready`` only with at most one voxel held, or at most three and a FIFO that is not full. The first try of the spill proof failed its induction on the skid bound with the weaker lemma that ``ready`` and two voxels held mean a FIFO that is not full, and passed with the lemma above. The window proof passed at an induction depth of ten steps.

Bad cases and covers
--------------------

Each property also runs on a reachable instance of its mutant, where the bounded check must find a failure: entry 3 in place of 11 (``survivor_0`` fails in step 9), entry 2 in place of 6 (``survivor_28`` fails in step 9) and lane 0 in place of 2 (``survivor_108`` fails in step 5). The covers show that the states near each mutant are reached: key 1 taken with ten entries (step 13), four keys spilled while entry 6 is held (step 11) and three voxels in the skid as keys are taken (step 5). ``run_proofs.py`` fails a proof that does not end in k-induction, a bad case that does not fail on its own assertion, a cover not reached, an error or a time-out.

Result
------

Survivors 0, 28 and 108 are equivalent mutants in functional mode, and no test can catch them. They stay on sign-off's list of survivors, since its mutant check does not take a proof. Survivor 110, on the age tick, is not equivalent (run mutants-1) and stays a weakness. ``make test`` runs the proofs in CI beside ECO 2's function checks.
