module vsf_crossbar
  import vsf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  input  logic             in_slot,
  input  logic             in_last,
  input  logic [LANES-1:0] in_valid,
  input  update_t          in_update [LANES],
  input  logic [2:0]       in_bank [LANES],
  output logic             advance,

  output logic [BANKS-1:0] bank_valid,
  output update_t          bank_update [BANKS],
  input  logic [BANKS-1:0] bank_take,

  output logic             last_seen,
  output logic             empty
);

  localparam int DEPTH = 4;
  localparam int GROUPS = 2;
  localparam int GROUP_BANKS = BANKS / GROUPS;

  // held beat
  logic             held_slot;
  logic             held_last;
  logic [LANES-1:0] pending;
  update_t          held_update [LANES];
  logic [BANKS-1:0] held_target [LANES];

  // queue occupancy as a thermometer, entry 0 is the head
  logic [DEPTH-1:0] filled [BANKS];

  // advance
  // The beat leaves when every bank has room for the updates that wait for it.
  // The counts are registered and the pop of this cycle is not counted, so
  // advance stays a few gates deep from flops.
  logic [DEPTH-1:0] waiting [BANKS];
  logic [BANKS-1:0] room;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      room[b] = 1'b1;
      for (int k = 0; k < DEPTH; k++) begin
        if (waiting[b][k] && filled[b][DEPTH-1-k]) begin
          room[b] = 1'b0;
        end
      end
    end
  end

  assign advance = room == '1;

  // lanes pushed this cycle, in lane order within each bank
  logic [LANES-1:0] wants [BANKS];
  logic [1:0]       ahead [BANKS][LANES];
  logic [LANES-1:0] fits [BANKS];
  logic [LANES-1:0] pushed;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < LANES; i++) begin
        wants[b][i] = pending[i] && held_target[i][b];
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < LANES; i++) begin
        ahead[b][i] = '0;
        for (int j = 0; j < i; j++) begin
          ahead[b][i] = ahead[b][i] + 2'(wants[b][j]);
        end
        fits[b][i] = wants[b][i] && !filled[b][DEPTH-1-int'(ahead[b][i])];
      end
    end
    pushed = '0;
    for (int b = 0; b < BANKS; b++) begin
      pushed = pushed | fits[b];
    end
  end

  // the waiting counts must agree with the lanes still to push, once rst_n
  // has been low on an edge
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!$sampled(reset_seen)) !rst_n || !advance || (pushed | ~pending) == '1);
`endif

  // waiting counts of the next cycle
  logic [DEPTH-1:0] waiting_next [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [2:0] arriving;
      logic [3:0] demand;
      arriving = '0;
      demand = '0;
      for (int i = 0; i < LANES; i++) begin
        arriving = arriving + 3'(in_valid[i] && in_bank[i] == 3'(b));
      end
      for (int k = 0; k < DEPTH; k++) begin
        demand = demand + 4'(waiting[b][k]) + 4'(filled[b][k]);
      end
      for (int k = 0; k < DEPTH; k++) begin
        if (advance) begin
          waiting_next[b][k] = arriving > 3'(k);
        end else begin
          waiting_next[b][k] = demand > 4'(DEPTH + k);
        end
      end
    end
  end

  // held beat
  logic gclk_held;

  vsf_clock_gate u_gate_held (
    .clk     (clk),
    .enable  (advance || !rst_n),
    .test_en (test_en),
    .gclk    (gclk_held)
  );

  always_ff @(posedge gclk_held) begin
    if (!rst_n) begin
      held_slot <= 1'b0;
      held_last <= 1'b0;
    end else begin
      held_slot <= in_slot;
      held_last <= in_last;
    end
  end

  always_ff @(posedge gclk_held) begin
    for (int i = 0; i < LANES; i++) begin
      held_update[i] <= in_update[i];
      for (int b = 0; b < BANKS; b++) begin
        held_target[i][b] <= in_bank[i] == 3'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      waiting <= '{default: '0};
    end else begin
      waiting <= waiting_next;
      if (advance) begin
        pending <= in_valid;
      end else begin
        pending <= pending & ~pushed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_seen <= 1'b0;
    end else begin
      last_seen <= held_slot && held_last && advance;
    end
  end

  // queue storage, clocked by groups of banks
  logic [GROUPS-1:0] group_busy;
  logic              gclk_group [GROUPS];

  always_comb begin
    group_busy = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (filled[b][0] || waiting[b][0]) begin
        group_busy[b / GROUP_BANKS] = 1'b1;
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    vsf_clock_gate u_gate (
      .clk     (clk),
      .enable  (group_busy[g] || !rst_n),
      .test_en (test_en),
      .gclk    (gclk_group[g])
    );
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    logic [DEPTH-1:0] used;
    update_t          entry [DEPTH];
    logic             pop;
    logic [2:0]       occupied;
    logic [2:0]       place [LANES];
    logic [2:0]       total;
    logic [LANES-1:0] write [DEPTH];
    update_t          incoming [DEPTH];
    logic [DEPTH-1:0] used_next;

    // Pushed lanes land behind the entries that stay after the pop. The slots
    // are worked out from flops for both outcomes, and bank_take only selects
    // between them, because it arrives late from the bank's issue logic.
    always_comb begin
      pop = bank_take[b] && used[0];
      occupied = '0;
      for (int e = 0; e < DEPTH; e++) begin
        occupied = occupied + 3'(used[e]);
      end
      total = occupied;
      for (int i = 0; i < LANES; i++) begin
        place[i] = occupied + 3'(ahead[b][i]);
        total = total + 3'(fits[b][i]);
      end
      for (int e = 0; e < DEPTH; e++) begin
        for (int i = 0; i < LANES; i++) begin
          if (pop) begin
            write[e][i] = fits[b][i] && place[i] == 3'(e + 1);
          end else begin
            write[e][i] = fits[b][i] && place[i] == 3'(e);
          end
        end
        if (pop) begin
          used_next[e] = total > 3'(e + 1);
        end else begin
          used_next[e] = total > 3'(e);
        end
      end
      for (int e = 0; e < DEPTH; e++) begin
        incoming[e] = '0;
        for (int i = 0; i < LANES; i++) begin
          incoming[e] = incoming[e] | (write[e][i] ? held_update[i] : '0);
        end
      end
    end

    always_ff @(posedge gclk_group[b / GROUP_BANKS]) begin
      if (!rst_n) begin
        used <= '0;
      end else begin
        used <= used_next;
      end
    end

    // every entry bit is a one-hot select of a lane, the next entry or itself
    logic [DEPTH-1:0] written;
    logic [DEPTH-2:0] shift;
    logic [DEPTH-1:0] hold;

    always_comb begin
      for (int e = 0; e < DEPTH; e++) begin
        written[e] = write[e] != '0;
      end
      shift = {(DEPTH-1){pop}} & ~written[DEPTH-2:0];
      hold = ~written & ~{1'b0, shift};
    end

    always_ff @(posedge gclk_group[b / GROUP_BANKS]) begin
      for (int e = 0; e < DEPTH - 1; e++) begin
        entry[e] <= incoming[e]
                  | (shift[e] ? entry[e+1] : '0)
                  | (hold[e] ? entry[e] : '0);
      end
      entry[DEPTH-1] <= incoming[DEPTH-1] | (hold[DEPTH-1] ? entry[DEPTH-1] : '0);
    end

    assign filled[b] = used;
    assign bank_valid[b] = used[0];
    assign bank_update[b] = entry[0];
  end

  // beats still in the lanes are not seen here
  assign empty = !in_slot && !held_slot && bank_valid == '0;

endmodule
