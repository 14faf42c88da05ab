// Sorter and window as vsf connects them, with the averagers' outputs, the
// spill unit's ready, the drain, the emit level and the output's ready free.
// The properties show that survivors 0 and 28 of the mutant check change no
// signal that the window drives.
module vsf_window_proof
  import vsf_pkg::*;
#(
  parameter int DEPTH = 14,
  parameter int ENTRY_0 = 11,
  parameter int ENTRY_28 = 6
) (
  input logic       clk,
  input logic       rst_n,
  input logic [5:0] emit_level,
  input logic [3:0] avg_valid,
  input voxel_t     avg_voxel [4],
  input logic       spill_ready,
  input logic       drain,
  input logic       m_ready
);

  logic [3:0]   sort_valid;
  voxel_t       sort_voxel [4];
  logic         window_ready;
  logic         back_advance;
  logic [3:0]   spill_valid;
  voxel_t       spill_voxel [4];
  logic         m_valid;
  logic [288:0] m_data;
  logic         sort_empty;

  assign back_advance = window_ready & spill_ready;

  vsf_bitonic4 u_sorter (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (back_advance),
    .in_valid  (avg_valid),
    .in_voxel  (avg_voxel),
    .out_valid (sort_valid),
    .out_voxel (sort_voxel),
    .empty     (sort_empty)
  );

  vsf_window #(
    .DEPTH (DEPTH)
  ) u_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .emit_level  (emit_level),
    .in_valid    (sort_valid),
    .in_voxel    (sort_voxel),
    .advance     (back_advance),
    .ready       (window_ready),
    .drain       (drain),
    .spill_valid (spill_valid),
    .spill_voxel (spill_voxel),
    .m_valid     (m_valid),
    .m_ready     (m_ready),
    .m_data      (m_data)
  );

  // checked from the first edge in reset on
  logic initialized = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) initialized <= 1'b1;
  end

  // order of the sorter's registers: an empty slot sorts after every key,
  // and the order of two empty slots is free
  function automatic logic after(input logic valid_a, input logic [CODE_W-1:0] code_a,
                                 input logic valid_b, input logic [CODE_W-1:0] code_b);
    return valid_b && (!valid_a || code_a > code_b);
  endfunction

  // survivor 0: key_valid[1] stuck at 0 in the key_before term of entry
  // ENTRY_0; keys_ahead of that entry as the mutant computes it
  logic [4:0] ahead_mutant;

  always_comb begin
    ahead_mutant = u_window.keys_ahead[ENTRY_0];
    ahead_mutant[1] = u_window.entry_valid[ENTRY_0] && u_window.key_before[ENTRY_0][0];
    ahead_mutant[2] = 1'b0;
  end

  // survivor 28: bit 59 of entry ENTRY_28's term in output slot 2 stuck at 0;
  // the term's select, from the slot loop for o = 2 and m = ENTRY_28
  logic pick_28;

  always_comb begin
    pick_28 = 1'b0;
    for (int t = 0; t < 5; t++) begin
      if (ENTRY_28 + t - 2 >= 0 && ENTRY_28 + t - 2 < 5) begin
        pick_28 = pick_28 || (u_window.keys_ahead[ENTRY_28][t] && u_window.spill_onehot[ENTRY_28 + t - 2]);
      end
    end
  end

  always_comb begin
    if (initialized) begin
      // the mutants
      survivor_0: assert (ahead_mutant == u_window.keys_ahead[ENTRY_0]);
      survivor_28: assert (!(pick_28 && u_window.entry[ENTRY_28][59]));
      // lemmas: occupancy and ready
      occupancy: assert (u_window.occupancy <= 6'(DEPTH));
      ready_room: assert (!window_ready || int'(u_window.occupancy) + 4 <= DEPTH);
      // lemmas: sorter stages
      pair_low: assert (!after(u_sorter.pair_valid[0], u_sorter.pair_voxel[0].code,
                               u_sorter.pair_valid[1], u_sorter.pair_voxel[1].code));
      pair_high: assert (!after(u_sorter.pair_valid[3], u_sorter.pair_voxel[3].code,
                                u_sorter.pair_valid[2], u_sorter.pair_voxel[2].code));
      for (int i = 0; i < 3; i++) begin
        assert (!after(sort_valid[i], sort_voxel[i].code, sort_valid[i+1], sort_voxel[i+1].code));
      end
      // lemmas: the entries are in order and at or above the last code sent
      for (int m = 0; m < DEPTH; m++) begin
        if (u_window.entry_valid[m]) begin
          assert (u_window.entry[m].code >= u_window.last_emitted);
        end
        if (m + 1 < DEPTH && u_window.entry_valid[m+1]) begin
          assert (u_window.entry[m].code <= u_window.entry[m+1].code);
        end
      end
    end
  end

`ifdef COVER
  // the states that the two mutants need are reached or come close: key 1
  // taken with ten entries, and four keys spilled with entry 6 held
  always_comb begin
    if (initialized) begin
      key_at_ten: cover (u_window.key_valid[1] && u_window.occupancy == 6'd10);
      four_spilled: cover (u_window.spill_onehot[4] && u_window.entry_valid[ENTRY_28]);
    end
  end
`endif

endmodule
