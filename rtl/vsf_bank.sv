module vsf_bank
  import vsf_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_en,
  // verilator lint_off UNUSEDSIGNAL
  input  config_t    cfg,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0] epoch,
  input  logic       q_valid,
  input  update_t    q_update,
  output logic       q_take,
  input  logic       flush_start,
  output logic       idle,
  output logic       hold,
  output logic       drop,
  output logic       ev_valid,
  output evict_t     ev_data,
  input  logic       ev_take
);

  localparam int CREDITS = 4;
  localparam int QUEUE_DEPTH = 4;

  // Codes of one bank and one set that agree in bits 31:0 agree in bits 41:32 too,
  // because the bank and set folds fix those ten bits, so the tag compare uses 31:0.
  localparam int TAG_W = 32;

  typedef struct packed {
    logic   valid;
    logic   split;
    entry_t entry;
  } slot_t;

  logic         gclk;
  logic         clock_enable;

  logic [2:0]   credits;
  logic         credit_ok;
  logic         credit_return;
  logic         flushing;
  logic [6:0]   flush_set;
  logic [6:0]   scrub_set;
  logic [3:0]   scrub_wait;
  logic         scrub_on;
  logic         scrub_go;
  logic         issue;
  logic [6:0]   next_set;

  logic [SETS-1:0] valid_bits;
  logic         any_valid;

  logic         issue_valid;
  logic         issue_flush;
  logic         issue_scrub;
  logic [6:0]   issue_set;
  update_t      issue_input;

  logic         read_valid;
  logic         read_flush;
  logic         read_scrub;
  logic [6:0]   read_set;
  update_t      read_input;
  logic         read_entry_valid;
  logic         read_from_update;
  logic         read_from_write;
  logic         read_from_recent;
  logic [63:0]  ram_low_data;
  logic [63:0]  ram_high_data;
  logic [40:0]  ram_high_unused;
  slot_t        read_slot;

  logic         update_valid;
  logic         update_flush;
  logic         update_scrub;
  logic [6:0]   update_set;
  update_t      update_input;
  slot_t        update_old;
  slot_t        update_new;
  logic         same_code;
  logic [10:0]  merged_count;
  logic [17:0]  merged_sum;
  logic         merge;
  logic [7:0]   age;
  logic         aged;
  logic         evict;
  logic         whole;
  logic         keep;

  logic         write_valid;
  logic         write_queued;
  logic         write_enable;
  logic [6:0]   write_set;
  slot_t        write_slot;
  logic         drop_pulse;

  slot_t        recent_slot;

  logic [QUEUE_DEPTH-1:0] queue_used;
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  evict_t       queue_data [QUEUE_DEPTH];
  evict_t       queue_in;
  logic         push;
  logic         pop;

  // clock gate
  assign clock_enable = ~rst_n | q_valid | flush_start | flushing
                      | (cfg.age_enable & any_valid)
                      | issue_valid | read_valid | update_valid | write_valid
                      | queue_used[0];

  vsf_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // issue decision
  assign credit_return = write_valid & ~write_queued;
  assign credit_ok = (credits != 3'd0) | credit_return;
  assign hold = queue_used[QUEUE_DEPTH-1];
  assign any_valid = |valid_bits;
  assign scrub_on = cfg.age_enable & any_valid & ~flushing;
  assign scrub_go = scrub_on & credit_ok & scrub_wait[3] & (scrub_wait[2] | ~q_valid);
  assign q_take = q_valid & credit_ok & ~scrub_go;
  assign issue = credit_ok & (flushing | scrub_go | q_valid);

  always_comb begin
    if (flushing) begin
      next_set = flush_set;
    end else if (scrub_go) begin
      next_set = scrub_set;
    end else begin
      next_set = set_of(q_update.code);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      credits <= 3'(CREDITS);
    end else begin
      credits <= credits - 3'(issue) + 3'(credit_return) + 3'(ev_take);
    end
  end

  // flush walk
  // A reset starts a walk too, which clears the split marks in the macros.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      flushing <= 1'b1;
      flush_set <= '0;
    end else if (flush_start) begin
      flushing <= 1'b1;
    end else if (flushing && credit_ok) begin
      flushing <= ~&flush_set;
      flush_set <= flush_set + 7'd1;
    end
  end

  // scrub walk
  // A scrub takes a free slot from eight cycles after the last one and a granted
  // slot from twelve, which leaves up to four cycles of waiting for a credit
  // within the sixteen allowed.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      scrub_set <= '0;
      scrub_wait <= '0;
    end else if (scrub_go) begin
      scrub_set <= scrub_set + 7'd1;
      scrub_wait <= '0;
    end else if (!(&scrub_wait)) begin
      scrub_wait <= scrub_wait + 4'd1;
    end
  end

  // issue stage
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge gclk) begin
    issue_flush <= flushing;
    issue_scrub <= scrub_go;
    issue_set <= next_set;
    issue_input <= q_update;
  end

  // read stage
  // The forwarding matches are taken one cycle early so that the macro data
  // passes a single select on its way into the update stage.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge gclk) begin
    read_flush <= issue_flush;
    read_scrub <= issue_scrub;
    read_set <= issue_set;
    read_input <= issue_input;
    read_entry_valid <= valid_bits[issue_set];
    read_from_update <= read_valid & (issue_set == read_set);
    read_from_write <= update_valid & (issue_set == update_set);
    read_from_recent <= write_valid & (issue_set == write_set);
  end

  assign ram_high_unused = ram_high_data[63:23];

  always_comb begin
    if (read_from_update) begin
      read_slot = update_new;
    end else if (read_from_write) begin
      read_slot = write_slot;
    end else if (read_from_recent) begin
      read_slot = recent_slot;
    end else begin
      read_slot = {read_entry_valid, ram_high_data[22:0], ram_low_data};
    end
  end

  // update stage
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= read_valid;
    end
  end

  always_ff @(posedge gclk) begin
    update_flush <= read_flush;
    update_scrub <= read_scrub;
    update_set <= read_set;
    update_input <= read_input;
    update_old <= read_slot;
  end

  assign same_code = update_old.valid & (update_old.entry.code[TAG_W-1:0] == update_input.code[TAG_W-1:0]);
  assign merged_count = 11'(update_old.entry.count) + 11'(update_input.count);
  assign merged_sum = update_old.entry.sum + 18'(update_input.sum);
  assign merge = same_code & (merged_count <= 11'(MAX_COUNT));
  assign age = epoch - update_old.entry.age;
  assign aged = age >= cfg.age_limit;

  always_comb begin
    update_new = update_old;
    if (update_flush) begin
      update_new.valid = 1'b0;
      evict = update_old.valid;
    end else if (update_scrub) begin
      update_new.valid = update_old.valid & ~aged;
      evict = update_old.valid & aged;
    end else begin
      update_new.valid = 1'b1;
      update_new.entry.code = update_input.code;
      update_new.entry.age = epoch;
      evict = update_old.valid & ~merge;
      if (merge) begin
        update_new.entry.sum = merged_sum;
        update_new.entry.count = merged_count[9:0];
        update_new.entry.flags = update_old.entry.flags | update_input.flags;
      end else begin
        update_new.entry.sum = 18'(update_input.sum);
        update_new.entry.count = 10'(update_input.count);
        update_new.entry.flags = update_input.flags;
      end
    end
    update_new.split = ~update_flush & (update_old.split | evict);
  end

  // only a flushed entry of a set that never evicted holds the whole voxel
  assign whole = update_flush & ~update_old.split;
  assign keep = evict & (~whole | (update_old.entry.count >= cfg.min_count));

  // write stage
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_enable <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      write_valid <= update_valid;
      write_enable <= update_valid & ~(update_scrub & ~evict);
      drop_pulse <= update_valid & evict & ~keep;
    end
  end

  always_ff @(posedge gclk) begin
    write_queued <= keep;
    write_set <= update_set;
    write_slot <= update_new;
  end

  assign drop = drop_pulse;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid_bits <= '0;
    end else if (write_valid) begin
      valid_bits[write_set] <= write_slot.valid;
    end
  end

  // The macro read on the edge that writes the same word returns X, so the
  // last write is held one more cycle as the oldest forwarding source.
  always_ff @(posedge gclk) begin
    recent_slot <= write_slot;
  end

  // accumulator macros
  vsf_ram_128x64 u_ram_low (
    .clk     (clk),
    .test_en (test_en),
    .rd_en   (issue_valid),
    .rd_addr (issue_set),
    .rd_data (ram_low_data),
    .wr_en   (write_enable),
    .wr_addr (write_set),
    .wr_data (write_slot.entry[63:0])
  );

  vsf_ram_128x64 u_ram_high (
    .clk     (clk),
    .test_en (test_en),
    .rd_en   (issue_valid),
    .rd_addr (issue_set),
    .rd_data (ram_high_data),
    .wr_en   (write_enable),
    .wr_addr (write_set),
    .wr_data ({41'd0, write_slot.split, write_slot.entry[85:64]})
  );

  // eviction queue
  // Every operation leaving the update stage writes its old entry into the tail
  // slot, which the credits keep free, and only the tail pointer waits for the
  // eviction decision. A take moves the head pointer alone, so neither the
  // decision nor ev_take reaches the wide data enables.
  assign push = update_valid & keep;
  assign pop = ev_take;
  assign queue_in = {update_old.entry.code, update_old.entry.sum, update_old.entry.count, update_old.entry.flags};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      queue_used <= '0;
    end else if (push && !pop) begin
      queue_used <= {queue_used[QUEUE_DEPTH-2:0], 1'b1};
    end else if (pop && !push) begin
      queue_used <= {1'b0, queue_used[QUEUE_DEPTH-1:1]};
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      queue_head <= queue_head + 2'(pop);
      queue_tail <= queue_tail + 2'(push);
    end
  end

  always_ff @(posedge gclk) begin
    if (update_valid) begin
      queue_data[queue_tail] <= queue_in;
    end
  end

  assign ev_valid = queue_used[0];
  assign ev_data = queue_data[queue_head];

  assign idle = ~(flushing | issue_valid | read_valid | update_valid | write_valid | ev_valid);

  // checks
`ifndef SYNTHESIS
  // The checks are enabled by the first edge with rst_n low, because from an
  // unknown start rst_n can be high on the first edges while the state is
  // still undefined. The flag is taken as sampled before each edge.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!rst_n || !$sampled(reset_seen)) !q_valid || bank_of(q_update.code) == 3'(BANK));
  assert property (@(posedge clk) disable iff (!rst_n || !$sampled(reset_seen)) !(flushing && q_valid));
  assert property (@(posedge clk) disable iff (!rst_n || !$sampled(reset_seen)) credits <= 3'(CREDITS));
  assert property (@(posedge clk) disable iff (!rst_n || !$sampled(reset_seen)) !(push && !pop && queue_used[QUEUE_DEPTH-1]));
  assert property (@(posedge clk) disable iff (!rst_n || !$sampled(reset_seen)) !(pop && !ev_valid));
`endif

endmodule
