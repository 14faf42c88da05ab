module bank_compare_tb;
  import vsf_pkg::*;

  localparam int BANK = 5;
  localparam int RESET_MIN = 24;
  localparam int HOT_SETS = 4;
  localparam int CODES_PER_SET = 4;

  longint unsigned rng_state;

  function automatic int unsigned draw(int unsigned range);
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return range == 0 ? 0 : int'((rng_state >> 11) % longint'(range));
  endfunction

  function automatic logic [CODE_W-1:0] draw_code();
    return {10'(draw(1024)), 32'(draw(32'hffffffff))};
  endfunction

  // clock and ports
  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic       rst_n;
  config_t    cfg;
  logic [7:0] epoch;
  logic       q_valid;
  update_t    q_update;
  logic       flush_start;
  logic       ev_take;

  logic       q_take [2];
  logic       idle [2];
  logic       hold [2];
  logic       drop [2];
  logic       ev_valid [2];
  evict_t     ev_data [2];

  vsf_bank_r14 #(
    .BANK (BANK)
  ) u_old (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .cfg         (cfg),
    .epoch       (epoch),
    .q_valid     (q_valid),
    .q_update    (q_update),
    .q_take      (q_take[0]),
    .flush_start (flush_start),
    .idle        (idle[0]),
    .hold        (hold[0]),
    .drop        (drop[0]),
    .ev_valid    (ev_valid[0]),
    .ev_data     (ev_data[0]),
    .ev_take     (ev_take)
  );

  vsf_bank #(
    .BANK (BANK)
  ) u_new (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .cfg         (cfg),
    .epoch       (epoch),
    .q_valid     (q_valid),
    .q_update    (q_update),
    .q_take      (q_take[1]),
    .flush_start (flush_start),
    .idle        (idle[1]),
    .hold        (hold[1]),
    .drop        (drop[1]),
    .ev_valid    (ev_valid[1]),
    .ev_data     (ev_data[1]),
    .ev_take     (ev_take)
  );

  // code pool: a few sets with several codes each, so updates collide
  logic [CODE_W-1:0] hot_code [HOT_SETS * CODES_PER_SET];

  function automatic logic [CODE_W-1:0] code_in_set(logic [6:0] set);
    logic [CODE_W-1:0] code;
    do begin
      code = draw_code();
    end while (bank_of(code) != 3'(BANK) || set_of(code) != set);
    return code;
  endfunction

  function automatic logic [CODE_W-1:0] code_in_bank();
    logic [CODE_W-1:0] code;
    do begin
      code = draw_code();
    end while (bank_of(code) != 3'(BANK));
    return code;
  endfunction

  // stimulus state
  int     segment_left;
  int     take_percent;
  int     update_percent;
  int     hot_percent;
  int     repeat_left;
  int     repeat_index;
  int     epoch_tick;
  int     epoch_count;
  int     updates_left;
  int     reset_left;
  int     wait_idle;
  bit     flush_pending;
  bit     taken;

  // results
  longint cycle;
  int     errors;
  longint cycles_compared;
  int     merges;
  int     installs;
  int     evictions;
  int     limit_evictions;
  int     scrub_evictions;
  int     scrubs;
  int     flush_evictions;
  int     flushes;
  int     resets;
  int     drops;
  int     holds;
  int     takes;
  int     forwards [3];

  function automatic void fail(string text);
    if (errors == 0) begin
      $display("COMPARE FAIL cycle %0d: %s", cycle, text);
    end
    errors++;
  endfunction

  function automatic void new_update();
    int index;
    if (repeat_left > 0) begin
      repeat_left--;
      q_update.code = hot_code[repeat_index];
      q_update.count = 3'd4;
    end else if (int'(draw(100)) < hot_percent) begin
      index = int'(draw(HOT_SETS * CODES_PER_SET));
      q_update.code = hot_code[index];
      q_update.count = 3'(1 + draw(4));
      if (draw(400) == 0) begin
        repeat_left = 260 + int'(draw(40));
        repeat_index = index;
      end
    end else begin
      q_update.code = code_in_bank();
      q_update.count = 3'(1 + draw(4));
    end
    q_update.sum = 10'(draw(256 * int'(q_update.count)));
    q_update.flags = 8'(draw(256));
  endfunction

  function automatic void new_segment();
    segment_left = 50 + int'(draw(600));
    case (draw(5))
      0: take_percent = 0;
      1: take_percent = 10;
      2: take_percent = 50;
      default: take_percent = 100;
    endcase
    update_percent = draw(3) == 0 ? 30 : 100;
    hot_percent = draw(2) == 0 ? 90 : 50;
  endfunction

  function automatic void new_config();
    cfg = '0;
    cfg.age_enable = draw(2) == 0;
    cfg.age_limit = draw(2) == 0 ? 8'(1 + draw(3)) : 8'(1 + draw(200));
    cfg.min_count = draw(3) == 0 ? 10'(draw(5)) : 10'd1;
    cfg.age_tick = 16'(64 + draw(64));
    epoch_tick = draw(2) == 0 ? 2 + int'(draw(6)) : 64 + int'(draw(64));
    updates_left = 200 + int'(draw(3000));
  endfunction

  // outputs, compared every cycle
  function automatic void compare();
    if (q_take[0] !== q_take[1]) fail($sformatf("q_take 1.4 %b 1.5 %b", q_take[0], q_take[1]));
    if (idle[0] !== idle[1]) fail($sformatf("idle 1.4 %b 1.5 %b", idle[0], idle[1]));
    if (hold[0] !== hold[1]) fail($sformatf("hold 1.4 %b 1.5 %b", hold[0], hold[1]));
    if (drop[0] !== drop[1]) fail($sformatf("drop 1.4 %b 1.5 %b", drop[0], drop[1]));
    if (ev_valid[0] !== ev_valid[1]) fail($sformatf("ev_valid 1.4 %b 1.5 %b", ev_valid[0], ev_valid[1]));
    if ((ev_valid[0] || ev_valid[1]) && ev_data[0] !== ev_data[1]) begin
      fail($sformatf("ev_data 1.4 %h 1.5 %h", ev_data[0], ev_data[1]));
    end
    cycles_compared++;
  endfunction

  // operations of the 1.4 bank, counted for coverage only
  always @(negedge clk) begin
    if (rst_n && u_old.read_valid) begin
      if (u_old.read_from_update) forwards[0]++;
      else if (u_old.read_from_write) forwards[1]++;
      else if (u_old.read_from_recent) forwards[2]++;
    end
    if (rst_n && u_old.update_valid) begin
      if (u_old.update_flush) begin
        if (u_old.evict) flush_evictions++;
      end else if (u_old.update_scrub) begin
        scrubs++;
        if (u_old.evict) scrub_evictions++;
      end else if (u_old.merge) begin
        merges++;
      end else begin
        installs++;
        if (u_old.evict) evictions++;
        if (u_old.same_code) limit_evictions++;
      end
    end
  end

  initial begin
    int seed;
    int frames;
    int frame;
    string summary;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("frames=%d", frames)) frames = 40;
    rng_state = 64'h9e3779b97f4a7c15 ^ longint'(seed) * 64'd2654435761;
    void'(draw(1));

    for (int s = 0; s < HOT_SETS; s++) begin
      logic [6:0] set;
      set = 7'(draw(128));
      for (int k = 0; k < CODES_PER_SET; k++) begin
        hot_code[s * CODES_PER_SET + k] = code_in_set(set);
      end
    end

    rst_n = 1'b0;
    q_valid = 1'b0;
    q_update = '0;
    flush_start = 1'b0;
    ev_take = 1'b0;
    epoch = 8'(draw(256));
    epoch_count = 0;
    repeat_left = 0;
    reset_left = RESET_MIN;
    wait_idle = 1;
    flush_pending = 1'b0;
    frame = 0;
    cycle = 0;
    taken = 1'b0;
    new_config();
    new_segment();

    while (frame < frames && errors == 0 && cycle < 2000000) begin
      @(negedge clk);
      cycle++;

      // handshakes of the rising edge just passed
      if (taken) begin
        takes++;
        q_valid = 1'b0;
        updates_left--;
      end
      flush_start = 1'b0;

      // reset
      if (reset_left > 0) begin
        reset_left--;
        rst_n = 1'b0;
        q_valid = 1'b0;
        wait_idle = 1;
      end else begin
        rst_n = 1'b1;
        if (draw(20000) == 0) begin
          reset_left = RESET_MIN + int'(draw(16));
          resets++;
          rst_n = 1'b0;
          q_valid = 1'b0;
        end
      end

      // epoch, paused while the queue is full
      if (!hold[0]) begin
        epoch_count++;
        if (epoch_count >= epoch_tick) begin
          epoch_count = 0;
          epoch++;
        end
      end
      if (hold[0]) holds++;
      if (drop[0]) drops++;

      if (segment_left-- == 0) new_segment();

      // updates, then the flush; nothing new until the bank is idle again
      if (rst_n) begin
        if (wait_idle > 0) begin
          if (idle[0] && !q_valid) begin
            wait_idle = 0;
            if (flush_pending) begin
              flush_pending = 1'b0;
              frame++;
              new_config();
            end
          end
        end else if (updates_left <= 0 && !q_valid) begin
          flush_start = 1'b1;
          flushes++;
          flush_pending = 1'b1;
          wait_idle = 1;
        end else if (!q_valid && int'(draw(100)) < update_percent) begin
          q_valid = 1'b1;
          new_update();
        end
      end
      if (!q_valid) q_update = {draw_code(), 10'(draw(1024)), 3'(draw(8)), 8'(draw(256))};
      ev_take = ev_valid[0] && int'(draw(100)) < take_percent;

      #0.5;
      taken = rst_n && q_valid && q_take[0];
      if (rst_n) compare();
    end

    if (frame < frames) fail($sformatf("only %0d of %0d frames finished in %0d cycles", frame, frames, cycle));
    if (errors == 0 && (merges == 0 || installs == 0 || evictions == 0 || limit_evictions == 0 || scrub_evictions == 0
                        || flush_evictions == 0 || resets == 0 || drops == 0 || holds == 0)) begin
      fail($sformatf("an operation kind never happened: merges %0d installs %0d evictions %0d limit %0d scrub %0d flush %0d resets %0d drops %0d holds %0d",
                     merges, installs, evictions, limit_evictions, scrub_evictions, flush_evictions, resets, drops, holds));
    end
    summary = $sformatf("%0d cycles, %0d updates taken, %0d evictions, %0d at the count limit, %0d scrubs with %0d evictions, %0d flushes with %0d evictions, %0d drops, %0d cycles held, %0d resets, forwarded from update/write/recent %0d/%0d/%0d",
                        cycles_compared, takes, evictions, limit_evictions, scrubs, scrub_evictions, flushes,
                        flush_evictions, drops, holds, resets, forwards[0], forwards[1], forwards[2]);
    if (errors == 0) begin
      $display("COMPARE PASS bank seed %0d: %0d merges, %0d installs compared (%s)", seed, merges, installs, summary);
      $finish;
    end else begin
      $display("COMPARE FAIL bank seed %0d: %0d errors (%s)", seed, errors, summary);
      $fatal(1, "bank comparison failed");
    end
  end

endmodule
