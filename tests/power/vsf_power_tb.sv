`include "vsf_model_pkg.sv"

module vsf_power_tb;
  import vsf_model_pkg::*;

  localparam int DEPTH = 14;
  localparam int EMIT_LEVEL = DEPTH / 2;
  localparam int RESET_CLK_CYCLES = 24;
  localparam int FRAME_LIMIT = 30000;

  // Every spilled voxel comes from SPILL_BANK, whose evictions leave in a known
  // order: collisions in arrival order, then the flush in set order. The
  // codes of VOX_BANK lie above all of them and raise last_emitted first.
  localparam int SPILL_BANK = 5;
  localparam int VOX_BANK = 2;
  localparam int VOX_SET = 3;

  // clocks
  real clk_period;
  real pclk_period = 5.0;
  real pclk_offset = 1.3;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    clk_period = 0.952;
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      $display("clk period %0.3f ns", clk_period);
    end
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(pclk_offset);
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // ports
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [255:0] s_pts_tdata = '0;
  logic [31:0]  s_pts_tkeep = '0;
  logic         s_pts_tlast = 1'b0;
  logic         s_pts_tvalid = 1'b0;
  logic         s_pts_tready;
  logic [255:0] m_vox_tdata;
  logic [31:0]  m_vox_tkeep;
  logic         m_vox_tlast;
  logic         m_vox_tvalid;
  logic         m_vox_tready = 1'b1;
  logic [127:0] m_spl_tdata;
  logic [15:0]  m_spl_tkeep;
  logic         m_spl_tlast;
  logic         m_spl_tvalid;
  logic         m_spl_tready = 1'b1;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  vsf dut (.*);

  // run state
  string  test_name;
  string  case_name;
  int     errors;
  longint cycle;
  int     frames_checked;
  int     spill_words_checked;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("%0t ERROR %s: %s", $time, case_name, message);
  endfunction

  task automatic finish_run();
    if (errors == 0 && frames_checked == 0) fail("no frame was checked");
    $display("frames checked %0d, spill words checked %0d, errors %0d", frames_checked, spill_words_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    longint limit_us;
    limit_us = 2000;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: still running after %0d us", limit_us));
    finish_run();
  end

  // random numbers
  longint unsigned rng_state = 64'h2545f4914f6cdd1d;

  function automatic int unsigned draw(int unsigned range);
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return int'((rng_state >> 11) % longint'(range));
  endfunction

  // A code of one bank and set. Bits 0 to 2 set the bank, then bits 3, 7, 11,
  // 15, 19, 23 and 27 set the set without moving the bank.
  function automatic logic [41:0] code_at(int bank, int set, logic [41:0] base);
    logic [41:0] code;
    logic [2:0] bank_error;
    logic [6:0] set_error;
    int set_bit [7] = '{7, 15, 23, 3, 11, 19, 27};
    code = base;
    bank_error = bank_of(code) ^ 3'(bank);
    code[2:0] ^= bank_error;
    set_error = set_of(code) ^ 7'(set);
    for (int j = 0; j < 7; j++) begin
      if (set_error[set_bit[j] % 7]) code[set_bit[j]] ^= 1'b1;
    end
    return code;
  endfunction

  function automatic logic [41:0] low_code(int set);
    return code_at(SPILL_BANK, set, {12'd0, 30'(draw(32'h3fffffff))});
  endfunction

  // serial order model of the evictions, beside the reference model's multiset
  typedef struct {
    bit          valid;
    logic [41:0] code;
    int          sum;
    int          count;
    logic [7:0]  flags;
  } slot_t;

  slot_t       slot [8][128];
  logic [63:0] spill_expect[$];
  logic [63:0] vox_expect[$];

  function automatic void order_evict(int b, int j);
    logic [63:0] word;
    word = voxel_word(slot[b][j].code, slot[b][j].sum, slot[b][j].count, slot[b][j].flags);
    if (b == SPILL_BANK) spill_expect.push_back(word);
    else vox_expect.push_back(word);
    slot[b][j].valid = 1'b0;
  endfunction

  function automatic void order_update(logic [41:0] code, int sum, int count, logic [7:0] flags);
    int b;
    int j;
    b = int'(bank_of(code));
    j = int'(set_of(code));
    if (slot[b][j].valid && slot[b][j].code == code && slot[b][j].count + count <= 1023) begin
      slot[b][j].sum += sum;
      slot[b][j].count += count;
      slot[b][j].flags |= flags;
    end else begin
      if (slot[b][j].valid) order_evict(b, j);
      slot[b][j] = '{1'b1, code, sum, count, flags};
    end
  endfunction

  // frame under construction
  typedef struct {
    logic [255:0] data;
    logic [31:0]  keep;
    bit           last;
    int           idle;
  } beat_t;

  beat_t     lead_beats[$];
  beat_t     body_beats[$];
  logic [63:0] body_points[$];
  int        lead_evictions;

  function automatic void new_frame();
    lead_beats.delete();
    body_beats.delete();
    body_points.delete();
    spill_expect.delete();
    vox_expect.delete();
    foreach (slot[b, j]) slot[b][j].valid = 1'b0;
    lead_evictions = 0;
  endfunction

  // ascending codes in one set of VOX_BANK, each evicting the one before
  function automatic void add_lead(int count);
    logic [41:0] code;
    for (int i = 0; i < count; i++) begin
      beat_t beat;
      code = code_at(VOX_BANK, VOX_SET, {2'b10, 6'(i), 34'(draw(32'hffffffff))});
      beat.data = {192'd0, point_at(code, 8'(draw(256)), 8'(1 + draw(63)))};
      beat.keep = 32'h000000ff;
      beat.last = 1'b0;
      beat.idle = 0;
      lead_beats.push_back(beat);
    end
    lead_evictions = count - 1;
  endfunction

  function automatic void add_point(logic [41:0] code);
    body_points.push_back(point_at(code, 8'(draw(256)), 8'(1 + draw(63))));
  endfunction

  // points packed four to a beat, or one a beat with idle cycles between
  function automatic void pack_body(int per_beat, int idle);
    beat_t beat;
    int lane;
    lane = 0;
    beat = '{default: '0};
    foreach (body_points[i]) begin
      beat.data[64*lane +: 64] = body_points[i];
      beat.keep[8*lane +: 8] = 8'hff;
      lane++;
      if (lane == per_beat || i == body_points.size() - 1) begin
        beat.idle = idle;
        body_beats.push_back(beat);
        beat = '{default: '0};
        lane = 0;
      end
    end
  endfunction

  function automatic void close_frame_plan();
    logic [63:0] point;
    if (body_beats.size() > 0) body_beats[body_beats.size()-1].last = 1'b1;
    else if (lead_beats.size() > 0) lead_beats[lead_beats.size()-1].last = 1'b1;
    else body_beats.push_back('{data: '0, keep: '0, last: 1'b1, idle: 0});

    // the order model takes the beats as the banks do
    foreach (lead_beats[i]) begin
      point = lead_beats[i].data[63:0];
      order_update(interleave(point[13:0], point[29:16], point[45:32]), int'(point[55:48]), 1, point[63:56]);
    end
    foreach (body_beats[i]) begin
      for (int k = 0; k < 4; k++) begin
        if (body_beats[i].keep[8*k +: 8] == 8'hff) begin
          point = body_beats[i].data[64*k +: 64];
          order_update(interleave(point[13:0], point[29:16], point[45:32]), int'(point[55:48]), 1, point[63:56]);
        end
      end
    end
    foreach (slot[b, j]) begin
      if (slot[b][j].valid) order_evict(b, j);
    end
    vox_expect.sort() with (item[41:0]);
  endfunction

  // input and output engine
  beat_t     send_queue[$];
  bit        sending;
  beat_t     current;
  int        idle_left;
  longint    input_last_cycle;
  bit        input_last_seen;

  typedef enum int {ALWAYS, TOGGLE, LOW, RANDOM} ready_mode_t;
  ready_mode_t spl_mode;
  int        toggle_phase;
  int        ready_percent;

  vsf_model  model;
  bit        scoring;
  logic [63:0] spl_got[$];
  logic [63:0] vox_got[$];
  int        spl_index;
  int        spl_words;
  bit        spl_done;
  bit        spl_empty_end;
  bit        spl_late_word;
  bit        spl_showing;
  logic [127:0] spl_shown_data;
  logic [15:0]  spl_shown_keep;
  logic         spl_shown_last;
  bit        vox_done;
  bit        vox_last_shown;
  longint    vox_last_shown_cycle;
  longint    spl_first_word_cycle;
  longint    spl_last_word_cycle;
  int        vox_count;
  longint    reset_fall;
  longint    reset_rise;
  int        burst;
  int        longest_burst;
  int        stalled_input;

  function automatic logic [127:0] kept(logic [127:0] data, logic [15:0] keep);
    logic [127:0] mask;
    for (int b = 0; b < 16; b++) mask[8*b +: 8] = {8{keep[b]}};
    return data & mask;
  endfunction

  function automatic void spill_beat();
    logic [127:0] want;
    logic [15:0] want_keep;
    int words;
    words = (spill_expect.size() + 1) / 2;
    if (spl_done) begin
      fail("spill beat after the frame's tlast beat");
      return;
    end
    if (m_spl_tkeep == 16'h0000) begin
      if (!m_spl_tlast) fail("spill beat with no voxel and no tlast");
      if (spl_index != words) fail($sformatf("empty spill beat after %0d of %0d words", spl_index, words));
      if (spl_late_word) fail("empty spill beat, although a word was still in the block when the frame ended");
      spl_empty_end = 1'b1;
      spl_done = 1'b1;
      return;
    end
    if (spl_index >= words) begin
      fail($sformatf("spill word %0d beyond the %0d expected", spl_index, words));
      return;
    end
    if (2 * spl_index + 1 < spill_expect.size()) begin
      want = {spill_expect[2*spl_index+1], spill_expect[2*spl_index]};
      want_keep = 16'hffff;
    end else begin
      want = {64'd0, spill_expect[2*spl_index]};
      want_keep = 16'h00ff;
    end
    if (m_spl_tkeep != want_keep || kept(m_spl_tdata, m_spl_tkeep) != want) begin
      fail($sformatf("spill word %0d: keep %h data %h, expected keep %h data %h (order of spilling)",
                     spl_index, m_spl_tkeep, kept(m_spl_tdata, m_spl_tkeep), want_keep, want));
    end
    spl_got.push_back(m_spl_tdata[63:0]);
    if (m_spl_tkeep[8]) spl_got.push_back(m_spl_tdata[127:64]);
    spill_words_checked++;
    spl_index++;
    if (m_spl_tlast) begin
      if (spl_index != words) fail($sformatf("spill tlast on word %0d of %0d", spl_index, words));
      if (!input_last_seen) fail("spill tlast before the input frame ended");
      spl_done = 1'b1;
    end else if (spl_index == words && want_keep == 16'h00ff) begin
      fail("the lone last voxel came without tlast");
    end else if (spl_index == words && spl_late_word) begin
      fail("the last spill word came without tlast, though it was still in the block when the frame ended");
    end
  endfunction

  function automatic void vox_beat();
    if (vox_done) begin
      fail("voxel beat after the frame's tlast beat");
      return;
    end
    for (int k = 0; k < 4; k++) begin
      if (m_vox_tkeep[8*k +: 8] == 8'hff) begin
        if (vox_count >= vox_expect.size() || m_vox_tdata[64*k +: 64] != vox_expect[vox_count]) begin
          fail($sformatf("voxel %0d: %h, expected %h", vox_count, m_vox_tdata[64*k +: 64],
                         vox_count < vox_expect.size() ? vox_expect[vox_count] : 64'd0));
        end
        vox_got.push_back(m_vox_tdata[64*k +: 64]);
        vox_count++;
      end
    end
    if (m_vox_tlast) vox_done = 1'b1;
  endfunction

  always @(negedge clk) begin
    cycle++;

    // port rules around a core reset
    if (reset_fall >= 0 && cycle >= reset_fall + 2 && (reset_rise < 0 || cycle <= reset_rise + 3)) begin
      if (m_spl_tvalid || m_vox_tvalid || s_pts_tready) fail("transfer offered while the core is in reset");
    end

    // beats as shown, before the next rising edge
    if (m_vox_tvalid && m_vox_tlast && !vox_last_shown && scoring) begin
      vox_last_shown = 1'b1;
      vox_last_shown_cycle = cycle;
    end
    if (m_spl_tvalid && !spl_showing) begin
      spl_showing = 1'b1;
      spl_shown_data = kept(m_spl_tdata, m_spl_tkeep);
      spl_shown_keep = m_spl_tkeep;
      spl_shown_last = m_spl_tlast;
      if (scoring && m_spl_tkeep != 16'h0000) begin
        if (spl_first_word_cycle < 0) spl_first_word_cycle = cycle;
        spl_last_word_cycle = cycle;
        // shown after the voxel stream's tlast, so inside the block when the frame ended
        if (vox_last_shown) spl_late_word = 1'b1;
      end
    end else if (m_spl_tvalid && (spl_shown_keep != m_spl_tkeep || spl_shown_last != m_spl_tlast
                                  || spl_shown_data != kept(m_spl_tdata, m_spl_tkeep))) begin
      fail("spill beat changed while waiting");
    end

    // inputs for the next rising edge
    if (!sending && send_queue.size() > 0) begin
      current = send_queue.pop_front();
      idle_left = current.idle;
      sending = 1'b1;
    end
    if (sending && idle_left > 0) begin
      idle_left--;
      s_pts_tvalid = 1'b0;
    end else if (sending) begin
      s_pts_tvalid = 1'b1;
      s_pts_tdata = current.data;
      s_pts_tkeep = current.keep;
      s_pts_tlast = current.last;
    end else begin
      s_pts_tvalid = 1'b0;
    end
    case (spl_mode)
      ALWAYS: m_spl_tready = 1'b1;
      TOGGLE: m_spl_tready = 1'(cycle + longint'(toggle_phase));
      RANDOM: m_spl_tready = draw(100) < ready_percent;
      default: m_spl_tready = 1'b0;
    endcase

    // handshakes on that edge
    if (s_pts_tvalid && s_pts_tready) begin
      if (scoring) model.beat(s_pts_tdata, s_pts_tkeep);
      if (s_pts_tlast) begin
        input_last_seen = 1'b1;
        input_last_cycle = cycle;
      end
      sending = 1'b0;
    end
    if (!scoring && ((m_spl_tvalid && m_spl_tready) || (m_vox_tvalid && m_vox_tready))
        && !(reset_rise < reset_fall && cycle < reset_fall + 2)) begin
      fail("output beat with no frame in flight");
    end
    if (s_pts_tvalid && !s_pts_tready && spl_mode == LOW) stalled_input++;
    if (m_spl_tvalid && m_spl_tready) begin
      spl_showing = 1'b0;
      burst++;
      if (scoring) spill_beat();
    end else begin
      if (burst > longest_burst) longest_burst = burst;
      burst = 0;
    end
    if (m_vox_tvalid && m_vox_tready && scoring) vox_beat();
  end

  // a frame, sent and checked
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_for(string what, ref bit flag, input int limit);
    int waited;
    waited = 0;
    while (!flag && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!flag) fail($sformatf("timed out waiting for %s", what));
  endtask

  task automatic start_scoring();
    setting_t setting;
    // The setting goes through a variable because Verilator passes a
    // function result to the constructor as zero.
    setting = reset_setting(DEPTH);
    model = new(setting);
    spl_got.delete();
    vox_got.delete();
    spl_index = 0;
    spl_done = 1'b0;
    spl_empty_end = 1'b0;
    spl_late_word = 1'b0;
    vox_done = 1'b0;
    vox_last_shown = 1'b0;
    vox_count = 0;
    input_last_seen = 1'b0;
    spl_first_word_cycle = -1;
    spl_last_word_cycle = -1;
    scoring = 1'b1;
  endtask

  task automatic send_lead();
    bit lead_out;
    int waited;
    foreach (lead_beats[i]) send_queue.push_back(lead_beats[i]);
    // the window must have sent its first voxels before anything may spill
    waited = 0;
    while (vox_count < lead_evictions - EMIT_LEVEL && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (lead_evictions > EMIT_LEVEL && vox_count < lead_evictions - EMIT_LEVEL) fail("the window sent nothing");
  endtask

  task automatic check_frame();
    frame_result result;
    int expected[logic [63:0]];
    string ending;
    wait_for("the spill tlast", spl_done, FRAME_LIMIT);
    wait_for("the voxel tlast", vox_done, FRAME_LIMIT);
    wait_cycles(20);
    scoring = 1'b0;
    result = model.finish();

    // every word shown before the input tlast left before the frame ended
    if (!spl_empty_end && spill_expect.size() > 0 && spl_last_word_cycle >= 0 && spl_last_word_cycle < input_last_cycle) begin
      fail("every spill word was shown before the frame ended, yet no empty beat closed it");
    end
    if (spl_index != (spill_expect.size() + 1) / 2) fail($sformatf("%0d spill words, expected %0d", spl_index, (spill_expect.size() + 1) / 2));
    if (vox_count != vox_expect.size()) fail($sformatf("%0d voxels, expected %0d", vox_count, vox_expect.size()));

    // both streams against the reference model
    foreach (result.voxels[word]) expected[word] = result.voxels[word];
    foreach (spl_got[i]) begin
      if (expected.exists(spl_got[i]) && expected[spl_got[i]] > 0) expected[spl_got[i]]--;
      else fail($sformatf("spilled voxel %h is not in the model's frame", spl_got[i]));
    end
    foreach (vox_got[i]) begin
      if (expected.exists(vox_got[i]) && expected[vox_got[i]] > 0) expected[vox_got[i]]--;
      else fail($sformatf("voxel %h is not in the model's frame", vox_got[i]));
    end
    foreach (expected[word]) begin
      if (expected[word] != 0) fail($sformatf("voxel %h of the model was never sent", word));
    end
    if (spill_expect.size() + vox_expect.size() != result.voxel_total) begin
      fail($sformatf("order model has %0d voxels, reference model %0d", spill_expect.size() + vox_expect.size(), result.voxel_total));
    end
    frames_checked++;
    ending = "tlast on the last word";
    if (spl_empty_end) ending = "an empty beat";
    $display("%s: frame %0d, %0d voxels spilled in %0d words ending in %s, %0d voxels sent",
             case_name, frames_checked, spill_expect.size(), spl_index, ending, vox_count);
  endtask

  task automatic run_frame(int lead, int per_beat, int idle);
    add_lead(lead);
    pack_body(per_beat, idle);
    close_frame_plan();
    start_scoring();
    send_lead();
    foreach (body_beats[i]) send_queue.push_back(body_beats[i]);
  endtask

  // core reset, with its edges placed off every clock edge
  task automatic safe_instant();
    real phase;
    @(negedge clk);
    #(clk_period * 0.125);
    phase = $realtime - pclk_offset;
    while (phase >= pclk_period / 2.0) phase -= pclk_period / 2.0;
    if (phase < 0.05 || phase > pclk_period / 2.0 - 0.05) #(0.1);
  endtask

  task automatic core_reset();
    safe_instant();
    rst_n = 1'b0;
    reset_fall = cycle;
    reset_rise = -1;
    scoring = 1'b0;
    send_queue.delete();
    sending = 1'b0;
    wait_cycles(RESET_CLK_CYCLES + 2);
    safe_instant();
    rst_n = 1'b1;
    reset_rise = cycle;
    wait_cycles(8);
    spl_showing = 1'b0;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!s_pts_tready && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (!s_pts_tready) fail("s_pts_tready never rose");
  endtask

  // cases
  task automatic case_toggle();
    for (int phase = 0; phase < 2; phase++) begin
      new_frame();
      for (int i = 0; i < 140 + phase; i++) add_point(low_code(i % 12));
      spl_mode = TOGGLE;
      toggle_phase = phase;
      run_frame(12, 4, 0);
      check_frame();
    end
  endtask

  // The output ready at random, so that the spill unit moves between the
  // bypass stage and the fifo in every way while words keep arriving.
  task automatic case_random_ready();
    for (int frame = 0; frame < 24; frame++) begin
      new_frame();
      for (int i = 0; i < 100 + int'(draw(200)); i++) add_point(low_code(int'(draw(24))));
      spl_mode = RANDOM;
      ready_percent = 20 + 15 * (frame % 5);
      run_frame(12, 1 + frame % 4, 0);
      check_frame();
    end
  endtask

  task automatic case_fill();
    // filled behind a stall, then drained with the output ready or toggling
    for (int drain = 0; drain < 2; drain++) begin
      new_frame();
      for (int i = 0; i < 420; i++) add_point(low_code(i % 40));
      spl_mode = ALWAYS;
      longest_burst = 0;
      add_lead(12);
      pack_body(4, 0);
      close_frame_plan();
      start_scoring();
      send_lead();
      spl_mode = LOW;
      stalled_input = 0;
      foreach (body_beats[i]) send_queue.push_back(body_beats[i]);
      wait_cycles(3000);
      spl_mode = drain == 0 ? ALWAYS : TOGGLE;
      toggle_phase = 0;
      // only a full spill unit holds the input back this long
      if (stalled_input < 1000) fail($sformatf("the input was held back for only %0d cycles of the stall", stalled_input));
      $display("%s: input held back for %0d of 3000 stalled cycles", case_name, stalled_input);
      check_frame();
      $display("%s: longest run of spill beats on consecutive cycles %0d", case_name, longest_burst);
    end

    // then steady through the bypass, one and four points a beat
    for (int per_beat = 1; per_beat <= 4; per_beat += 3) begin
      new_frame();
      for (int i = 0; i < 200; i++) add_point(low_code(i % 16));
      spl_mode = ALWAYS;
      run_frame(12, per_beat, per_beat == 1 ? 1 : 0);
      check_frame();
    end
  endtask

  // The last spilled voxels sit in the highest sets, so the flush reaches
  // them last and the last word enters the spill unit just before the frame
  // ends. The spill output is ready, toggling, or stalled over the frame end.
  task automatic case_bypass_end();
    for (int count = 1; count <= 6; count++) begin
      for (int mode = 0; mode < 4; mode++) begin
        new_frame();
        for (int i = 0; i < count; i++) add_point(low_code(128 - count + i));
        spl_mode = mode == 0 ? ALWAYS : TOGGLE;
        toggle_phase = mode;
        add_lead(12);
        pack_body(4, 0);
        close_frame_plan();
        start_scoring();
        send_lead();
        if (mode == 3) spl_mode = LOW;
        foreach (body_beats[i]) send_queue.push_back(body_beats[i]);
        if (mode == 3) begin
          wait_for("the voxel tlast", vox_last_shown, FRAME_LIMIT);
          wait_cycles(4);
          spl_mode = ALWAYS;
        end
        check_frame();
        if (mode == 3 && count > 1 && spl_empty_end) fail("stalled over the frame end, the frame still ended in an empty beat");
      end
    end
  endtask

  // Words spilled during the frame wait in the bypass stage and the fifo
  // behind a stalled output, and the flush adds one word about 30 cycles
  // before its end. The output then takes a few single-cycle pulses,
  // started at every offset around the frame end, so that the frame ends
  // with its last word in each place inside the spill unit.
  task automatic case_end_sweep();
    for (int early = 3; early <= 5; early += 2) begin
      for (int offset = 100; offset < 172; offset++) begin
        for (int extra = 0; extra < 2; extra++) begin
          int words;
          new_frame();
          for (int i = 0; i < 8 + 2 * early; i++) add_point(low_code(i % 8));
          add_point(low_code(96));
          add_point(low_code(97));
          words = early + 4 + 1;
          spl_mode = ALWAYS;
          add_lead(12);
          pack_body(4, 0);
          close_frame_plan();
          start_scoring();
          send_lead();
          spl_mode = LOW;
          foreach (body_beats[i]) send_queue.push_back(body_beats[i]);
          while (!input_last_seen) @(negedge clk);
          wait_cycles(offset);
          for (int p = 0; p < words - 2 + extra; p++) begin
            spl_mode = ALWAYS;
            wait_cycles(1);
            spl_mode = LOW;
            wait_cycles(1);
          end
          wait_for("the voxel tlast", vox_last_shown, FRAME_LIMIT);
          wait_cycles(4);
          spl_mode = ALWAYS;
          check_frame();
        end
      end
    end
  endtask

  task automatic case_lone();
    int counts [4] = '{1, 3, 7, 131};
    foreach (counts[c]) begin
      new_frame();
      for (int i = 0; i < counts[c]; i++) add_point(low_code(i % 128));
      spl_mode = c == 3 ? TOGGLE : ALWAYS;
      toggle_phase = 0;
      run_frame(12, 2, 0);
      check_frame();
      if (spill_expect.size() % 2 != 1) fail("the case did not spill an odd number of voxels");
    end
    // no spill at all
    new_frame();
    spl_mode = ALWAYS;
    run_frame(12, 1, 0);
    check_frame();
  endtask

  // A core reset while the spill output is stalled with words in the output
  // register, the bypass stage and the fifo, in a frame left open. The next
  // frame must show none of them.
  task automatic case_reset();
    int waiting [3] = '{2, 3, 6};
    foreach (waiting[w]) begin
      new_frame();
      for (int i = 0; i < 8 + 2 * waiting[w]; i++) add_point(low_code(i % 8));
      spl_mode = ALWAYS;
      add_lead(12);
      pack_body(1, 0);
      close_frame_plan();
      body_beats[body_beats.size()-1].last = 1'b0;
      start_scoring();
      send_lead();
      spl_mode = LOW;
      foreach (body_beats[i]) send_queue.push_back(body_beats[i]);
      wait_cycles(200);
      if (!m_spl_tvalid) fail("no spill word was waiting when the reset came");
      core_reset();
      spl_mode = ALWAYS;
      wait_ready();

      new_frame();
      for (int i = 0; i < 60; i++) add_point(low_code(i % 10));
      run_frame(12, 4, 0);
      check_frame();
    end
  endtask

  // A merge and then an install on one set, at one to five operations apart
  // in the bank, so that forwarding and the macros both serve the second.
  task automatic case_merge_install();
    for (int distance = 1; distance <= 5; distance++) begin
      logic [41:0] code_a;
      logic [41:0] code_b;
      logic [41:0] code_c;
      new_frame();
      code_a = low_code(9);
      code_b = low_code(9);
      code_c = low_code(9);
      add_point(code_a);
      for (int k = 1; k < distance; k++) add_point(low_code(20 + k));
      add_point(code_a);
      for (int k = 1; k < distance; k++) add_point(low_code(40 + k));
      add_point(code_b);
      for (int k = 1; k < distance; k++) add_point(low_code(60 + k));
      add_point(code_b);
      add_point(code_b);
      for (int k = 1; k < distance; k++) add_point(low_code(80 + k));
      add_point(code_c);
      add_point(code_a);
      spl_mode = distance % 2 == 0 ? TOGGLE : ALWAYS;
      toggle_phase = 0;
      run_frame(12, 1, 0);
      check_frame();
    end
  endtask

  initial begin
    string names[$];
    int start;

    errors = 0;
    cycle = 0;
    frames_checked = 0;
    spill_words_checked = 0;
    reset_fall = -1;
    reset_rise = -1;
    scoring = 1'b0;
    sending = 1'b0;
    spl_showing = 1'b0;
    spl_mode = ALWAYS;
    longest_burst = 0;
    burst = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "toggle";
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end

    // both resets from time 0, released off the clock edges
    reset_fall = 0;
    wait_cycles(RESET_CLK_CYCLES + 2);
    safe_instant();
    presetn = 1'b1;
    rst_n = 1'b1;
    reset_rise = cycle;
    wait_ready();

    foreach (names[n]) begin
      case_name = names[n];
      case (case_name)
        "toggle": case_toggle();
        "fill": case_fill();
        "random_ready": case_random_ready();
        "bypass_end": case_bypass_end();
        "lone": case_lone();
        "end_sweep": case_end_sweep();
        "reset": case_reset();
        "merge_install": case_merge_install();
        default: fail($sformatf("unknown case %s", case_name));
      endcase
      wait_ready();
    end
    finish_run();
  end

endmodule
