// The spill unit as vsf connects it, with the window's ready, the spilled
// keys, the frame end and the output's ready free. The properties show that
// survivor 108 of the mutant check never changes what the skid loads.
module vsf_spill_proof
  import vsf_pkg::*;
#(
  parameter int LANE_108 = 2
) (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] spill_valid,
  input voxel_t     spill_voxel [4],
  input logic       window_ready,
  input logic       end_frame,
  input logic       m_spl_tready
);

  logic         spill_ready;
  logic         back_advance;
  logic [127:0] m_spl_tdata;
  logic [15:0]  m_spl_tkeep;
  logic         m_spl_tlast;
  logic         m_spl_tvalid;

  assign back_advance = window_ready & spill_ready;

  vsf_spill u_spill (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (1'b0),
    .in_valid     (spill_valid),
    .in_voxel     (spill_voxel),
    .advance      (back_advance),
    .ready        (spill_ready),
    .end_frame    (end_frame),
    .m_spl_tdata  (m_spl_tdata),
    .m_spl_tkeep  (m_spl_tkeep),
    .m_spl_tlast  (m_spl_tlast),
    .m_spl_tvalid (m_spl_tvalid),
    .m_spl_tready (m_spl_tready)
  );

  logic initialized = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) initialized <= 1'b1;
  end

  // survivor 108: 'popped == 1' stuck at 1 in lane LANE_108's shift, so that
  // with nothing popped the lane takes held[LANE_108 + 1]. The skid loads the
  // shifted lane when its gate is open and the lane is not refilled from the
  // keys: two voxels or more remain, or one remains in lane 0, or none in
  // lane 4.
  logic differs;
  logic kept;

  assign differs = u_spill.popped == 3'd0 && LANE_108 < 4
                   && u_spill.held[LANE_108] != u_spill.held[LANE_108 + 1];
  assign kept = u_spill.remain >= 3'd2 || (u_spill.remain == 3'd1 && LANE_108 == 0)
                || (u_spill.remain == 3'd0 && LANE_108 == 4);

  always_comb begin
    if (initialized) begin
      survivor_108: assert (!(differs && kept && (u_spill.write || u_spill.take[0])));
      // lemmas
      skid: assert (u_spill.held_count <= 3'd5);
      fifo: assert (u_spill.fifo_count <= 8'd128);
      ready_room: assert (!spill_ready || u_spill.held_count <= 3'd1
                          || (u_spill.held_count <= 3'd3 && u_spill.fifo_count != 8'd128));
    end
  end

`ifdef COVER
  // the skid holds three voxels after a pair is written and four keys taken
  always_comb begin
    if (initialized) begin
      three_held: cover (u_spill.take[0] && u_spill.held_count == 3'd3);
    end
  end
`endif

endmodule
