`include "vsf_model_pkg.sv"
`include "vsf_stimulus_pkg.sv"
`include "vsf_reset_checks.sv"

module vsf_tb;
  import vsf_model_pkg::*;
  import vsf_stimulus_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ORIGIN_X = 12'h010;
  localparam logic [11:0] REG_SCALE_X = 12'h01c;
  localparam logic [11:0] REG_BOX_X = 12'h028;
  localparam logic [11:0] REG_MIN_COUNT = 12'h034;
  localparam logic [11:0] REG_AGE = 12'h038;
  localparam logic [11:0] REG_EMIT_LEVEL = 12'h03c;
  localparam logic [11:0] REG_COUNT_POINTS = 12'h040;
  localparam logic [11:0] REG_COUNT_CLIPPED = 12'h044;
  localparam logic [11:0] REG_COUNT_EMITTED = 12'h048;
  localparam logic [11:0] REG_COUNT_SPILLED = 12'h04c;
  localparam logic [11:0] REG_COUNT_DROPPED = 12'h050;
  localparam logic [11:0] REG_COUNT_FRAMES = 12'h054;

  localparam int RESET_CLK_CYCLES = 24;
  localparam int RESET_PCLK_CYCLES = 4;

  // each bank clears the split marks of its 128 sets after a core reset
  localparam int CLEAR_CYCLES = 128;

  // clocks
  real clk_period;
  real pclk_period;
  real pclk_offset;
  logic clk;
  logic pclk;

  // ports
  logic         rst_n;
  logic         presetn;
  logic [255:0] s_pts_tdata;
  logic [31:0]  s_pts_tkeep;
  logic         s_pts_tlast;
  logic         s_pts_tvalid;
  logic         s_pts_tready;
  logic [255:0] m_vox_tdata;
  logic [31:0]  m_vox_tkeep;
  logic         m_vox_tlast;
  logic         m_vox_tvalid;
  logic         m_vox_tready;
  logic [127:0] m_spl_tdata;
  logic [15:0]  m_spl_tkeep;
  logic         m_spl_tlast;
  logic         m_spl_tvalid;
  logic         m_spl_tready;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  vsf dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_pts_tdata  (s_pts_tdata),
    .s_pts_tkeep  (s_pts_tkeep),
    .s_pts_tlast  (s_pts_tlast),
    .s_pts_tvalid (s_pts_tvalid),
    .s_pts_tready (s_pts_tready),
    .m_vox_tdata  (m_vox_tdata),
    .m_vox_tkeep  (m_vox_tkeep),
    .m_vox_tlast  (m_vox_tlast),
    .m_vox_tvalid (m_vox_tvalid),
    .m_vox_tready (m_vox_tready),
    .m_spl_tdata  (m_spl_tdata),
    .m_spl_tkeep  (m_spl_tkeep),
    .m_spl_tlast  (m_spl_tlast),
    .m_spl_tvalid (m_spl_tvalid),
    .m_spl_tready (m_spl_tready),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  vsf_reset_checks reset_checks (.*);

  // run state
  string test_name;
  int errors;
  longint cycle;
  longint pclk_cycle;
  bit judging;
  bit apb_judging;
  bit x_judging;
  int depth;

  // random sources, kept apart so that ready and noise patterns leave the stimulus alone
  vsf_stimulus stim = new(1);
  longint unsigned noise_state;
  longint unsigned ready_state;

  // configuration mirrors
  setting_t shadow;
  setting_t applied;
  setting_t in_use[$];
  setting_t matched;
  bit apply_flight;
  setting_t flight_set;

  // input side
  int gap_percent;
  bit pts_taken;
  longint beats_accepted;

  // output side
  int vox_ready_percent;
  int spl_ready_percent;
  int vox_ready_period;
  int spl_ready_period;
  bit vox_stall;
  bit spl_stall;
  int burst_length;
  bit vox_burst_on;
  bit spl_burst_on;
  int vox_burst_left;
  int spl_burst_left;
  bit vox_hold;
  bit spl_hold;
  logic [255:0] vox_held_data;
  logic [31:0] vox_held_keep;
  logic vox_held_last;
  logic [127:0] spl_held_data;
  logic [15:0] spl_held_keep;
  logic spl_held_last;

  // scoreboard
  vsf_model frame_models[$];
  frame_expect expected[$];
  voxel_list vox_frame;
  voxel_list spl_frame;
  voxel_list vox_closed[$];
  voxel_list spl_closed[$];
  voxel_list last_vox;
  voxel_list last_spl;
  bit frame_open;
  bit frame_closing;
  int frames_in;
  int vox_frames_out;
  int spl_frames_out;
  int frames_checked;
  int odd_spill_frames;

  // reset pin edges, each stored as the number of the last clock edge before it
  longint core_edge_clk[$];
  longint core_edge_pclk[$];
  bit core_edge_level[$];
  longint apb_edge_pclk[$];
  bit apb_edge_level[$];
  int core_state;
  int apb_state;
  bit fall_ready[8];
  bit fall_vox_valid[8];
  bit fall_spl_valid[8];
  longint ready_after_reset;

  // counters as the core must report them since its last reset
  longint count_points;
  longint count_clipped;
  longint count_dropped;
  longint count_voxels;
  longint count_emitted;
  longint count_spilled;
  longint count_frames;
  bit counters_exact;

  // throughput window
  longint window_first;
  longint window_last;
  longint window_points;
  longint window_emitted;
  longint window_spilled;

  // clock generation
  initial begin
    clk_period = 0.952;
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      $display("clk period %0.3f ns", clk_period);
    end
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // pclk starts off the clk grid and never returns to a fixed phase with it
  initial begin
    pclk_period = 5.0;
    pclk_offset = 1.3;
    pclk = 1'b0;
    #(pclk_offset);
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // The number of the pclk rising edge at this instant, taken from the time because a process woken
  // by the edge may run before the monitor counts it
  function automatic longint pclk_edge_now();
    return longint'($rtoi(($realtime - pclk_offset - pclk_period / 2.0) / pclk_period + 0.5)) + 1;
  endfunction

  // random numbers

  function automatic longint unsigned xorshift(longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction




  function automatic longint unsigned next_noise();
    noise_state = xorshift(noise_state);
    return noise_state;
  endfunction

  function automatic logic [255:0] noise_word();
    logic [255:0] word;
    for (int i = 0; i < 4; i++) word[64*i +: 64] = next_noise();
    return word;
  endfunction

  function automatic int ready_percent_draw();
    ready_state = xorshift(ready_state);
    return int'(ready_state % 100);
  endfunction

  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("%0t ERROR %s", $time, message);
    if (errors == 40) $display("further errors are counted but not shown");
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && frames_checked == 0) fail("no frame was checked");
    $display("frames checked %0d, errors %0d", frames_checked, errors);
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
    limit_us = 3000;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
    finish_run();
  end

  // counting helpers

  function automatic int points_in(logic [31:0] keep);
    int n;
    n = 0;
    for (int i = 0; i < 4; i++) begin
      if (keep[8*i +: 8] == 8'hff) n++;
    end
    return n;
  endfunction

  function automatic int vox_groups(logic [31:0] keep);
    case (keep)
      32'h0000_0000: return 0;
      32'h0000_00ff: return 1;
      32'h0000_ffff: return 2;
      32'h00ff_ffff: return 3;
      32'hffff_ffff: return 4;
      default: return -1;
    endcase
  endfunction

  function automatic int spl_groups(logic [15:0] keep);
    case (keep)
      16'h0000: return 0;
      16'h00ff: return 1;
      16'hffff: return 2;
      default: return -1;
    endcase
  endfunction

  function automatic logic [255:0] kept_vox(logic [255:0] data, logic [31:0] keep);
    logic [255:0] word;
    for (int i = 0; i < 32; i++) word[8*i +: 8] = keep[i] ? data[8*i +: 8] : 8'h00;
    return word;
  endfunction

  function automatic logic [127:0] kept_spl(logic [127:0] data, logic [15:0] keep);
    logic [127:0] word;
    for (int i = 0; i < 16; i++) word[8*i +: 8] = keep[i] ? data[8*i +: 8] : 8'h00;
    return word;
  endfunction

  // scoreboard

  function automatic void start_frame_models();
    setting_t candidates[$];
    candidates = in_use;
    if (apply_flight) begin
      bit known;
      known = 1'b0;
      foreach (in_use[i]) if (in_use[i] == flight_set) known = 1'b1;
      if (!known) candidates.push_back(flight_set);
    end
    frame_models.delete();
    foreach (candidates[i]) begin
      vsf_model model;
      model = new(candidates[i]);
      frame_models.push_back(model);
    end
  endfunction

  function automatic void accept_beat();
    beats_accepted++;
    count_points += points_in(s_pts_tkeep);
    if (frame_closing) fail("a beat was accepted before both tlast beats of the previous frame had left");
    if (!frame_open) begin
      start_frame_models();
      frame_open = 1'b1;
    end
    foreach (frame_models[i]) frame_models[i].beat(s_pts_tdata, s_pts_tkeep);

    if (window_first < 0) window_first = cycle;
    window_last = cycle;
    window_points += points_in(s_pts_tkeep);

    if (s_pts_tlast) begin
      frame_expect entry;
      entry = new();
      foreach (frame_models[i]) entry.alternative.push_back(frame_models[i].finish());
      entry.aging = frame_models[0].cfg.age_enable;
      expected.push_back(entry);
      frame_models.delete();
      frame_open = 1'b0;
      frame_closing = 1'b1;
      frames_in++;
    end
  endfunction

  function automatic string voxel_text(logic [63:0] word);
    return $sformatf("code %011h mean %0d flags %02h count %0d", word[41:0], word[49:42], word[57:50], word[63:58]);
  endfunction

  function automatic bit same_multiset(frame_result result, int seen[logic [63:0]]);
    if (result.voxels.size() != seen.size()) return 0;
    foreach (seen[word]) begin
      if (!result.voxels.exists(word)) return 0;
      if (result.voxels[word] != seen[word]) return 0;
    end
    return 1;
  endfunction

  function automatic void report_difference(frame_result result, int seen[logic [63:0]]);
    int shown;
    shown = 0;
    foreach (result.voxels[word]) begin
      int have;
      have = seen.exists(word) ? seen[word] : 0;
      if (have < result.voxels[word] && shown < 6) begin
        $display("  missing %0d x %s", result.voxels[word] - have, voxel_text(word));
        shown++;
      end
    end
    foreach (seen[word]) begin
      int want;
      want = result.voxels.exists(word) ? result.voxels[word] : 0;
      if (seen[word] > want && shown < 12) begin
        $display("  extra   %0d x %s", seen[word] - want, voxel_text(word));
        shown++;
      end
    end
  endfunction

  // With aging on, a voxel may leave in parts, but every point must still be there once. Only a
  // whole voxel below MIN_COUNT leaves nothing, and the count of such codes is returned.
  function automatic int check_conservation(frame_result result, int frame, voxel_list vox, voxel_list spl);
    int dropped;
    int points_seen[logic [41:0]];
    logic [7:0] flags_seen[logic [41:0]];
    logic [63:0] words[$];
    dropped = 0;
    words = {vox.item, spl.item};
    foreach (words[i]) begin
      logic [41:0] code;
      int count;
      int mean;
      code = words[i][41:0];
      count = int'(words[i][63:58]);
      mean = int'(words[i][49:42]);
      if (!result.code_points.exists(code)) begin
        fail($sformatf("frame %0d: voxel with no points: %s", frame, voxel_text(words[i])));
        continue;
      end
      if (count == 0) fail($sformatf("frame %0d: voxel with count 0: %s", frame, voxel_text(words[i])));
      if (mean < result.code_low[code] || mean > result.code_high[code]) begin
        fail($sformatf("frame %0d: mean outside the intensities of its points: %s", frame, voxel_text(words[i])));
      end
      if (points_seen.exists(code)) begin
        points_seen[code] += count;
        flags_seen[code] |= words[i][57:50];
      end else begin
        points_seen[code] = count;
        flags_seen[code] = words[i][57:50];
      end
    end
    foreach (result.code_points[code]) begin
      if (result.code_points[code] >= 63) begin
        fail($sformatf("frame %0d: stimulus puts %0d points in one voxel, too many for the aging check", frame, result.code_points[code]));
      end else if (!points_seen.exists(code)) begin
        if (result.code_points[code] < int'(result.cfg.min_count)) begin
          dropped++;
        end else begin
          fail($sformatf("frame %0d: code %011h lost all its %0d points", frame, code, result.code_points[code]));
        end
      end else if (points_seen[code] != result.code_points[code]) begin
        fail($sformatf("frame %0d: code %011h carries %0d points, expected %0d", frame, code, points_seen[code], result.code_points[code]));
      end else if (flags_seen[code] != result.code_flags[code]) begin
        fail($sformatf("frame %0d: code %011h flags %02h, expected %02h", frame, code, flags_seen[code], result.code_flags[code]));
      end
    end
    return dropped;
  endfunction

  function automatic void check_frame(frame_expect entry, voxel_list vox, voxel_list spl);
    int seen[logic [63:0]];
    int frame;
    logic [41:0] top;
    bit found;
    frame = frames_checked;

    // spilled voxels lie below a code sent on m_vox
    top = '0;
    foreach (vox.item[i]) begin
      if (vox.item[i][41:0] > top) top = vox.item[i][41:0];
    end
    foreach (spl.item[i]) begin
      if (vox.item.size() == 0 || spl.item[i][41:0] >= top) begin
        fail($sformatf("frame %0d: spilled %s is not below a code sent on m_vox", frame, voxel_text(spl.item[i])));
      end
    end
    if (spl.item.size() % 2 == 1) odd_spill_frames++;
    last_vox = vox;
    last_spl = spl;

    foreach (vox.item[i]) begin
      if (seen.exists(vox.item[i])) seen[vox.item[i]]++;
      else seen[vox.item[i]] = 1;
    end
    foreach (spl.item[i]) begin
      if (seen.exists(spl.item[i])) seen[spl.item[i]]++;
      else seen[spl.item[i]] = 1;
    end

    if (entry.aging) begin
      count_dropped += check_conservation(entry.alternative[0], frame, vox, spl);
      matched = entry.alternative[0].cfg;
      count_clipped += entry.alternative[0].clipped;
      count_voxels += vox.item.size() + spl.item.size();
    end else begin
      found = 1'b0;
      foreach (entry.alternative[i]) begin
        if (!found && same_multiset(entry.alternative[i], seen)) begin
          found = 1'b1;
          matched = entry.alternative[i].cfg;
          count_clipped += entry.alternative[i].clipped;
          count_dropped += entry.alternative[i].dropped;
          count_voxels += entry.alternative[i].voxel_total;
        end
      end
      if (!found) begin
        fail($sformatf("frame %0d: %0d voxels on m_vox and %0d on m_spl do not match the model (%0d voxels expected, %0d alternatives)",
                       frame, vox.item.size(), spl.item.size(), entry.alternative[0].voxel_total, entry.alternative.size()));
        report_difference(entry.alternative[0], seen);
        counters_exact = 1'b0;
      end
    end
    frames_checked++;
  endfunction

  function automatic void settle_frames();
    while (vox_closed.size() > 0 && spl_closed.size() > 0) begin
      voxel_list vox;
      voxel_list spl;
      vox = vox_closed.pop_front();
      spl = spl_closed.pop_front();
      if (expected.size() == 0) begin
        fail("a frame left both outputs with no frame at the input");
      end else begin
        check_frame(expected.pop_front(), vox, spl);
      end
    end
    if (frame_closing && vox_frames_out >= frames_in && spl_frames_out >= frames_in) frame_closing = 1'b0;
  endfunction

  function automatic void clear_scoreboard();
    frame_models.delete();
    expected.delete();
    vox_closed.delete();
    spl_closed.delete();
    vox_frame = new();
    spl_frame = new();
    frame_open = 1'b0;
    frame_closing = 1'b0;
    frames_in = 0;
    vox_frames_out = 0;
    spl_frames_out = 0;
    count_points = 0;
    count_clipped = 0;
    count_dropped = 0;
    count_voxels = 0;
    count_emitted = 0;
    count_spilled = 0;
    count_frames = 0;
    counters_exact = 1'b1;
  endfunction

  // a core reset loses the frame in flight and clears the counters. Beats that pass on the two or
  // three edges before the core enters reset belong to that frame, so they are not scored.
  always @(negedge rst_n) begin
    if (judging) clear_scoreboard();
  end

  // Every pin driver calls this as it releases a reset. The APB registers return to their reset
  // values, and after its own reset the core takes the applied set.
  function automatic void note_release(bit core, bit apb);
    if (apb) begin
      shadow = reset_setting(depth);
      applied = reset_setting(depth);
    end
    if (core) in_use = {applied};
  endfunction

  // reset windows

  always @(rst_n) begin
    if (core_edge_level.size() == 0 || core_edge_level[$] != rst_n) begin
      core_edge_clk.push_back(cycle);
      core_edge_pclk.push_back(pclk_cycle);
      core_edge_level.push_back(rst_n);
      if (core_edge_level.size() > 8) begin
        void'(core_edge_clk.pop_front());
        void'(core_edge_pclk.pop_front());
        void'(core_edge_level.pop_front());
      end
    end
  end

  always @(presetn) begin
    if (apb_edge_level.size() == 0 || apb_edge_level[$] != presetn) begin
      apb_edge_pclk.push_back(pclk_cycle);
      apb_edge_level.push_back(presetn);
      if (apb_edge_level.size() > 8) begin
        void'(apb_edge_pclk.pop_front());
        void'(apb_edge_level.pop_front());
      end
    end
  end

  // State of a domain as seen on its sample edge, with 1 in reset, 0 out of it and 2 either. A pin
  // edge is seen on edges from first to sure after it, and surely from sure on. Both pins are low
  // from time 0 and the start state is unknown.
  function automatic int window_state(longint at[$], bit level[$], longint sample, int fall_first, int fall_sure,
                                      int rise_first, int rise_sure);
    int state;
    state = 2;
    foreach (at[i]) begin
      longint distance;
      int after;
      if (at[i] >= sample) break;
      distance = sample - at[i];
      after = level[i] ? 0 : 1;
      // a pin low from time 0 gives the synchronizer no edge, so its catch
      // flip-flops clear on the first clock edge and the reset may come one
      // edge later, as for a fall inside the catch window
      if (distance >= longint'(level[i] ? rise_sure : (at[i] == 0 ? fall_sure + 1 : fall_sure))) state = after;
      else if (distance >= longint'(level[i] ? rise_first : fall_first)) state = (state == after) ? after : 2;
    end
    return state;
  endfunction

  // A domain's reset falls just after the second edge after its pin falls and rises just after the
  // fourth edge after the pin rises. The third and fifth apply only to a pin edge within a setup or
  // recovery window, and the bench places none there.
  function automatic int core_reset_state(longint sample);
    return window_state(core_edge_clk, core_edge_level, sample, 3, 3, 5, 5);
  endfunction

  function automatic int apb_reset_state(longint sample);
    return window_state(apb_edge_pclk, apb_edge_level, sample, 3, 3, 5, 5);
  endfunction

  // STATUS.CORE_RESET changes two to four pclk cycles after rst_n at both ends
  function automatic int core_status_state(longint sample);
    return window_state(core_edge_pclk, core_edge_level, sample, 3, 5, 3, 5);
  endfunction

  function automatic longint last_edge(longint at[$], bit level[$], bit rise);
    longint found;
    found = -1;
    foreach (at[i]) if (level[i] == rise) found = at[i];
    return found;
  endfunction

  // input driver
  always @(negedge clk) begin
    if (!s_pts_tvalid || pts_taken) begin
      pts_taken = 1'b0;
      s_pts_tvalid = 1'b0;
      s_pts_tdata = noise_word();
      s_pts_tkeep = 32'(next_noise());
      s_pts_tlast = next_noise() % 2 == 1;
      if (stim.beats.size() > 0) begin
        if (stim.beats[0].pause > 0) begin
          stim.beats[0].pause = stim.beats[0].pause - 16'd1;
        end else if (gap_percent == 0 || int'(next_noise() % 100) >= gap_percent) begin
          beat_t beat;
          beat = stim.beats.pop_front();
          s_pts_tdata = beat.data;
          s_pts_tkeep = beat.keep;
          s_pts_tlast = beat.last;
          s_pts_tvalid = 1'b1;
        end
      end
    end
  end

  // output ready drivers, with optional runs of ready and stall on each output
  always @(negedge clk) begin
    if (burst_length > 0) begin
      if (vox_burst_left <= 0) begin
        vox_burst_on = !vox_burst_on;
        vox_burst_left = 1 + ready_percent_draw() * burst_length / 100;
      end
      if (spl_burst_left <= 0) begin
        spl_burst_on = !spl_burst_on;
        spl_burst_left = 1 + ready_percent_draw() * burst_length / 100;
      end
      vox_burst_left--;
      spl_burst_left--;
    end
    m_vox_tready = !vox_stall && (burst_length == 0 || vox_burst_on) && ready_percent_draw() < vox_ready_percent
                   && (vox_ready_period == 0 || cycle % vox_ready_period == 0);
    m_spl_tready = !spl_stall && (burst_length == 0 || spl_burst_on) && ready_percent_draw() < spl_ready_percent
                   && (spl_ready_period == 0 || cycle % spl_ready_period == 0);
  end

  // transfers and port rules on clk
  always @(posedge clk) begin
    longint since_fall;
    longint since_rise;
    cycle++;
    core_state = core_reset_state(cycle);
    since_fall = cycle - last_edge(core_edge_clk, core_edge_level, 1'b0);
    since_rise = cycle - last_edge(core_edge_clk, core_edge_level, 1'b1);

    if (!rst_n && since_fall < 8) begin
      fall_ready[since_fall] = s_pts_tready;
      fall_vox_valid[since_fall] = m_vox_tvalid;
      fall_spl_valid[since_fall] = m_spl_tvalid;
    end

    if (judging && core_state == 1) begin
      if (s_pts_tready) fail("s_pts_tready high while the core is in reset");
      if (m_vox_tvalid) fail("m_vox_tvalid high while the core is in reset");
      if (m_spl_tvalid) fail("m_spl_tvalid high while the core is in reset");
    end

    // the banks clear their split marks before the core opens
    if (judging && rst_n && since_rise <= longint'(4 + CLEAR_CYCLES) && s_pts_tready) begin
      fail($sformatf("s_pts_tready rose %0d cycles after rst_n, before the split marks can be clear", since_rise));
    end
    if (rst_n && s_pts_tready && ready_after_reset < 0) ready_after_reset = since_rise;

    if (x_judging) begin
      if ($isunknown(s_pts_tready)) fail("s_pts_tready is unknown");
      if ($isunknown(m_vox_tvalid)) fail("m_vox_tvalid is unknown");
      if ($isunknown(m_spl_tvalid)) fail("m_spl_tvalid is unknown");
      if ($isunknown(m_vox_tlast)) fail("m_vox_tlast is unknown");
      if ($isunknown(m_spl_tlast)) fail("m_spl_tlast is unknown");
    end

    if (s_pts_tvalid && s_pts_tready) pts_taken = 1'b1;
    if (judging && core_state == 0) begin
      if (rst_n && s_pts_tvalid && s_pts_tready) accept_beat();
      watch_vox(rst_n);
      watch_spl(rst_n);
      if (rst_n) settle_frames();
    end else begin
      vox_hold = 1'b0;
      spl_hold = 1'b0;
    end
  end

  always @(posedge rst_n) ready_after_reset = -1;

  // with score clear, only the handshake rules are checked: the frame is being lost to a reset
  function automatic void watch_vox(bit score);
    int n;
    if (vox_hold) begin
      if (!m_vox_tvalid) begin
        fail("m_vox_tvalid fell before its beat was taken");
      end else if (m_vox_tkeep != vox_held_keep || m_vox_tlast != vox_held_last
                   || kept_vox(m_vox_tdata, m_vox_tkeep) != vox_held_data) begin
        fail("m_vox beat changed while it waited for m_vox_tready");
      end
    end
    vox_hold = 1'b0;
    if (!m_vox_tvalid) return;

    n = vox_groups(m_vox_tkeep);
    if (n < 0) fail($sformatf("m_vox_tkeep %08h is not packed from the low end", m_vox_tkeep));
    if (n == 0 && !m_vox_tlast) fail("m_vox beat with no voxel and no tlast");

    if (!m_vox_tready) begin
      vox_hold = 1'b1;
      vox_held_keep = m_vox_tkeep;
      vox_held_last = m_vox_tlast;
      vox_held_data = kept_vox(m_vox_tdata, m_vox_tkeep);
      return;
    end
    if (!score) return;

    for (int i = 0; i < n; i++) begin
      logic [63:0] word;
      word = m_vox_tdata[64*i +: 64];
      if (vox_frame.item.size() > 0 && word[41:0] < vox_frame.item[$][41:0]) begin
        fail($sformatf("m_vox code fell: %011h after %011h", word[41:0], vox_frame.item[$][41:0]));
      end
      vox_frame.item.push_back(word);
    end
    if (n > 0) begin
      count_emitted += n;
      window_emitted += n;
    end
    if (m_vox_tlast) begin
      vox_frames_out++;
      count_frames++;
      if (vox_frames_out > frames_in) fail("m_vox_tlast with no frame ended at the input");
      vox_closed.push_back(vox_frame);
      vox_frame = new();
    end
  endfunction

  function automatic void watch_spl(bit score);
    int n;
    if (spl_hold) begin
      if (!m_spl_tvalid) begin
        fail("m_spl_tvalid fell before its beat was taken");
      end else if (m_spl_tkeep != spl_held_keep || m_spl_tlast != spl_held_last
                   || kept_spl(m_spl_tdata, m_spl_tkeep) != spl_held_data) begin
        fail("m_spl beat changed while it waited for m_spl_tready");
      end
    end
    spl_hold = 1'b0;
    if (!m_spl_tvalid) return;

    n = spl_groups(m_spl_tkeep);
    if (n < 0) fail($sformatf("m_spl_tkeep %04h is not packed from the low end", m_spl_tkeep));
    if (n == 0 && !m_spl_tlast) fail("m_spl beat with no voxel and no tlast");

    if (!m_spl_tready) begin
      spl_hold = 1'b1;
      spl_held_keep = m_spl_tkeep;
      spl_held_last = m_spl_tlast;
      spl_held_data = kept_spl(m_spl_tdata, m_spl_tkeep);
      return;
    end
    if (!score) return;

    for (int i = 0; i < n; i++) spl_frame.item.push_back(m_spl_tdata[64*i +: 64]);
    if (n > 0) begin
      count_spilled += n;
      window_spilled += n;
    end
    if (m_spl_tlast) begin
      spl_frames_out++;
      if (spl_frames_out > frames_in) fail("m_spl_tlast with no frame ended at the input");
      spl_closed.push_back(spl_frame);
      spl_frame = new();
    end
  endfunction

  // port rules on pclk
  always @(posedge pclk) begin
    pclk_cycle++;
    apb_state = apb_reset_state(pclk_cycle);
    if (apb_judging && apb_state == 1 && apb_pready) fail("apb_pready high while the APB registers are in reset");
    if (x_judging) begin
      if ($isunknown(apb_pready)) fail("apb_pready is unknown");
      if ($isunknown(apb_pslverr)) fail("apb_pslverr is unknown");
    end
  end

  // apb master

  // one process performs every APB access, and a call only posts a request and waits for it,
  // so that the simulator inlines little at each of the many call sites
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_reply_data;
  bit apb_reply_error;
  int apb_reply_waits;
  bit apb_reply_lost;
  longint apb_reply_setup;
  longint apb_reply_done;
  int apb_issued;
  int apb_served;

  // an access set up before the APB registers can be in reset is lost when it has not completed by
  // the third edge after presetn falls; one set up later waits for the reset to end
  function automatic bit access_lost(longint setup);
    longint fall;
    fall = last_edge(apb_edge_pclk, apb_edge_level, 1'b0);
    return !presetn && setup - fall <= 2 && pclk_edge_now() - fall >= 3;
  endfunction

  // rules that every completed access obeys, whoever drove it
  function automatic void judge_access(bit write, logic [11:0] address, longint setup, longint done,
                                       logic [31:0] data, bit error);
    int status;
    bit reset_seen;
    bit reset_sure;

    // an access that starts while the APB registers are in reset completes on the sixth edge after presetn rises
    if (apb_reset_state(setup) == 1) begin
      longint rise;
      rise = last_edge(apb_edge_pclk, apb_edge_level, 1'b1);
      if (done != rise + 6) begin
        fail($sformatf("access to %03h set up in reset ended %0d pclk edges after presetn rose, expected 6",
                       address, done - rise));
      end
    end else if (apb_reset_state(setup) == 0 && is_shadow(address) && done != setup + 1) begin
      fail($sformatf("APB %s of shadow %03h waited %0d cycles", write ? "write" : "read", address, done - setup - 1));
    end

    if (!write && address[11:2] == REG_STATUS[11:2] && !error) begin
      status = core_status_state(done);
      if (status != 2 && int'(data[1]) != status) begin
        fail($sformatf("STATUS.CORE_RESET read %0d on pclk edge %0d, expected %0d", data[1], done, status));
      end
    end

    // the COUNT_POINTS error follows STATUS.CORE_RESET
    if (!write && address[11:2] == REG_COUNT_POINTS[11:2]) begin
      reset_seen = 1'b0;
      reset_sure = 1'b0;
      for (longint e = setup + 1; e <= done; e++) begin
        status = core_status_state(e);
        if (status != 0) reset_seen = 1'b1;
        if (status == 1) reset_sure = 1'b1;
      end
      if (core_status_state(setup + 1) == 1 && !(error && done == setup + 1)) begin
        fail("COUNT_POINTS read while the core is in reset did not end at once with pslverr");
      end else if (error && !reset_seen) begin
        fail("COUNT_POINTS read ended with pslverr while the core was out of reset");
      end else if (!error && reset_sure) begin
        fail("COUNT_POINTS read waiting when the core reset was seen ended without pslverr");
      end
    end
  endfunction

  initial begin
    apb_issued = 0;
    apb_served = 0;
    forever begin
      wait (apb_issued != apb_served);
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_write ? apb_request_data : 32'(next_noise());
      @(posedge pclk);
      apb_reply_setup = pclk_edge_now();
      @(negedge pclk);
      apb_penable = 1'b1;
      apb_reply_waits = 0;
      apb_reply_lost = 1'b0;
      apb_reply_error = 1'b0;
      apb_reply_data = '0;
      forever begin
        @(posedge pclk);
        if (apb_pready) begin
          apb_reply_data = apb_prdata;
          apb_reply_error = apb_pslverr;
          apb_reply_done = pclk_edge_now();
          judge_access(apb_request_write, apb_request_address, apb_reply_setup, apb_reply_done, apb_reply_data,
                       apb_reply_error);
          break;
        end
        if (access_lost(apb_reply_setup)) begin
          apb_reply_lost = 1'b1;
          break;
        end
        apb_reply_waits++;
        if (apb_reply_waits > 4000) begin
          fail($sformatf("APB access to %03h never completed", apb_request_address));
          apb_reply_lost = 1'b1;
          break;
        end
      end
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = next_noise() % 2 == 1;
      apb_paddr = 12'(next_noise());
      apb_pwdata = 32'(next_noise());
      apb_served = apb_issued;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int waits, output bit lost);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_issued++;
    wait (apb_served == apb_issued);
    read_data = apb_reply_data;
    error = apb_reply_error;
    waits = apb_reply_waits;
    lost = apb_reply_lost;
  endtask

  // One access driven onto the pins, with its setup phase on pclk edge setup and at most patience
  // edges of access phase. The caller starts it at least two edges ahead, while the master is idle.
  task automatic access_at(input bit write, input logic [11:0] address, input logic [31:0] data, input longint setup,
                           input int patience, output bit done, output longint done_edge,
                           output logic [31:0] read_data, output bit error);
    done = 1'b0;
    done_edge = -1;
    read_data = '0;
    error = 1'b0;
    if (pclk_cycle > setup - 2) fail($sformatf("access set up for pclk edge %0d started at edge %0d", setup, pclk_cycle));
    while (pclk_cycle < setup - 1) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'(next_noise());
    @(posedge pclk);
    if (pclk_edge_now() != setup) fail($sformatf("setup phase on pclk edge %0d, planned for %0d", pclk_edge_now(), setup));
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int i = 0; i < patience; i++) begin
      @(posedge pclk);
      if (apb_pready) begin
        done = 1'b1;
        done_edge = pclk_edge_now();
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      if (access_lost(setup)) break;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (done) judge_access(write, address, setup, done_edge, read_data, error);
  endtask

  function automatic bit is_shadow(logic [11:0] address);
    return address[11:2] >= REG_ORIGIN_X[11:2] && address[11:2] <= REG_EMIT_LEVEL[11:2];
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    bit error;
    int waits;
    bit lost;
    apb_access(1'b1, address, data, unused, error, waits, lost);
    if (lost) begin
      fail($sformatf("APB write to %03h was lost", address));
    end else if (error != expect_error) begin
      fail($sformatf("APB write of %08h to %03h: pslverr %0d, expected %0d", data, address, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    int waits;
    bit lost;
    apb_access(1'b0, address, '0, data, error, waits, lost);
    if (lost) begin
      fail($sformatf("APB read of %03h was lost", address));
    end else if (error != expect_error) begin
      fail($sformatf("APB read of %03h: pslverr %0d, expected %0d", address, error, expect_error));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value) fail($sformatf("register %03h reads %08h, expected %08h", address, data, value));
  endtask

  // configuration

  function automatic logic [31:0] setting_word(setting_t s, int index);
    case (index)
      0, 1, 2: return {16'd0, s.origin[index]};
      3, 4, 5: return {16'd0, s.scale[index-3]};
      6, 7, 8: return {2'd0, s.box_max[index-6], 2'd0, s.box_min[index-6]};
      9: return {22'd0, s.min_count};
      10: return {s.age_enable, 7'd0, s.age_limit, s.age_tick};
      default: return {26'd0, s.emit_level};
    endcase
  endfunction

  task automatic write_setting(setting_t s);
    for (int i = 0; i < 12; i++) apb_write(REG_ORIGIN_X + 12'(4 * i), setting_word(s, i));
    shadow = s;
  endtask

  task automatic check_shadows(setting_t s);
    for (int i = 0; i < 12; i++) apb_expect(REG_ORIGIN_X + 12'(4 * i), setting_word(s, i));
  endtask

  task automatic apply_shadows();
    bit error;
    int waits;
    bit lost;
    logic [31:0] unused;
    apb_access(1'b1, REG_CONTROL, 32'd1, unused, error, waits, lost);
    if (lost) fail("APPLY was lost");
    else if (error) fail("APPLY ended with pslverr");
    else applied = shadow;
  endtask

  task automatic wait_apply_done();
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      apb_read(REG_STATUS, status);
      if (!status[0]) return;
    end
    fail("STATUS.APPLY_BUSY stayed set");
  endtask

  // a frame that starts while the handshake runs may use either set
  task automatic use_setting(setting_t s);
    write_setting(s);
    flight_set = s;
    apply_flight = 1'b1;
    apply_shadows();
    wait_apply_done();
    in_use = {s};
    apply_flight = 1'b0;
  endtask

  function automatic setting_t unit_setting();
    return reset_setting(depth);
  endfunction

  // the rotating scan of the workload: origin and box keep every point inside the grid
  function automatic setting_t scan_setting();
    setting_t s;
    s = reset_setting(depth);
    s.origin[0] = -16'sd4096;
    s.origin[1] = -16'sd4096;
    s.origin[2] = -16'sd2048;
    for (int a = 0; a < 3; a++) s.scale[a] = 16'h000a;
    return s;
  endfunction


  // resets

  // one process drives both resets
  bit reset_request_core;
  bit reset_request_apb;
  int reset_request_pclk_cycles;
  int reset_issued;
  int reset_served;
  bit scan_mode_during_reset;

  // move off every clk and pclk edge, so that no reset edge lands on a clock edge
  task automatic safe_instant();
    real phase;
    @(negedge clk);
    #(clk_period * 0.125);
    phase = $realtime - pclk_offset;
    while (phase >= pclk_period / 2.0) phase -= pclk_period / 2.0;
    if (phase < 0.05 || phase > pclk_period / 2.0 - 0.05) #(0.1);
  endtask

  task automatic hold_reset(int pclk_cycles);
    longint clk_start;
    longint pclk_start;
    clk_start = cycle;
    pclk_start = pclk_cycle;
    while (cycle - clk_start < RESET_CLK_CYCLES || pclk_cycle - pclk_start < pclk_cycles) begin
      @(posedge clk or posedge pclk);
    end
    safe_instant();
  endtask

  initial begin
    reset_issued = 0;
    reset_served = 0;
    forever begin
      wait (reset_issued != reset_served);
      safe_instant();
      if (reset_request_core) rst_n = 1'b0;
      if (reset_request_apb) presetn = 1'b0;
      if (scan_mode_during_reset) scan_mode = 1'b1;
      hold_reset(reset_request_pclk_cycles);
      if (scan_mode_during_reset) begin
        scan_mode = 1'b0;
        hold_reset(reset_request_pclk_cycles);
      end
      if (reset_request_core) rst_n = 1'b1;
      if (reset_request_apb) presetn = 1'b1;
      note_release(reset_request_core, reset_request_apb);
      reset_served = reset_issued;
    end
  end

  task automatic pulse_reset(bit core, bit apb, int pclk_cycles = RESET_PCLK_CYCLES);
    reset_request_core = core;
    reset_request_apb = apb;
    reset_request_pclk_cycles = pclk_cycles;
    reset_issued++;
    wait (reset_served == reset_issued);
  endtask

  // Drives reset pins between pclk edge number pclk_edge and the next, away from every clock edge.
  // The count is read on falling edges, where the rising edge's increment has surely happened.
  task automatic pins_after_edge(bit core, bit apb, bit level, longint pclk_edge);
    if (pclk_cycle >= pclk_edge) fail($sformatf("reset edge planned after pclk edge %0d, now at %0d", pclk_edge, pclk_cycle));
    while (pclk_cycle < pclk_edge) @(negedge pclk);
    safe_instant();
    if (core) rst_n = level;
    if (apb) presetn = level;
    if (level) note_release(core, apb);
  endtask

  // waiting

  function automatic bit idle();
    return stim.beats.size() == 0 && !s_pts_tvalid && !frame_open && !frame_closing && expected.size() == 0;
  endfunction

  task automatic wait_idle(int limit = 200000);
    longint deadline;
    deadline = cycle + limit;
    while (!idle() && cycle <= deadline) @(posedge clk);
    if (!idle()) begin
      fail($sformatf("frames did not finish: %0d beats queued, %0d frames in, %0d out on m_vox, %0d on m_spl",
                     stim.beats.size(), frames_in, vox_frames_out, spl_frames_out));
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic wait_beats(longint target);
    longint deadline;
    deadline = cycle + 100000;
    while (beats_accepted < target && cycle <= deadline) @(posedge clk);
    if (beats_accepted < target) fail("input stopped taking beats");
  endtask

  task automatic wait_sent();
    while (stim.beats.size() > 0 || s_pts_tvalid) @(posedge clk);
  endtask

  function automatic void measure_start();
    window_first = -1;
    window_last = -1;
    window_points = 0;
    window_emitted = 0;
    window_spilled = 0;
  endfunction

  function automatic real measured_rate();
    if (window_first < 0) return 0.0;
    return real'(window_points) / real'(window_last - window_first + 1);
  endfunction

  // counters, read when idle

  task automatic check_counters();
    logic [31:0] value;
    apb_read(REG_COUNT_POINTS, value);
    if (value != 32'(count_points)) fail($sformatf("COUNT_POINTS %0d, expected %0d", value, count_points));
    apb_read(REG_COUNT_CLIPPED, value);
    if (value != 32'(count_clipped)) fail($sformatf("COUNT_CLIPPED %0d, expected %0d", value, count_clipped));
    apb_read(REG_COUNT_EMITTED, value);
    if (value != 32'(count_emitted)) fail($sformatf("COUNT_EMITTED %0d, expected %0d", value, count_emitted));
    apb_read(REG_COUNT_SPILLED, value);
    if (value != 32'(count_spilled)) fail($sformatf("COUNT_SPILLED %0d, expected %0d", value, count_spilled));
    apb_read(REG_COUNT_FRAMES, value);
    if (value != 32'(count_frames)) fail($sformatf("COUNT_FRAMES %0d, expected %0d", value, count_frames));
    apb_read(REG_COUNT_DROPPED, value);
    if (counters_exact) begin
      if (value != 32'(count_dropped)) fail($sformatf("COUNT_DROPPED %0d, expected %0d", value, count_dropped));
      if (count_emitted + count_spilled != count_voxels) begin
        fail($sformatf("%0d voxels sent, the model made %0d", count_emitted + count_spilled, count_voxels));
      end
    end
    $display("counters: points %0d clipped %0d emitted %0d spilled %0d dropped %0d frames %0d",
             count_points, count_clipped, count_emitted, count_spilled, count_dropped, count_frames);
  endtask

  task automatic read_dropped(output logic [31:0] value);
    logic [31:0] points;
    apb_read(REG_COUNT_POINTS, points);
    apb_read(REG_COUNT_DROPPED, value);
  endtask

  // points and records of one code in the last frame checked
  function automatic int points_of(logic [41:0] code, output int records);
    int total;
    logic [63:0] words[$];
    total = 0;
    records = 0;
    words = {last_vox.item, last_spl.item};
    foreach (words[i]) begin
      if (words[i][41:0] == code) begin
        total += int'(words[i][63:58]);
        records++;
      end
    end
    return total;
  endfunction

  // tests

  task automatic test_workload();
    real rate;
    real spill_fraction;
    real per_voxel;
    use_setting(scan_setting());
    gap_percent = 0;
    vox_ready_percent = 100;
    spl_ready_percent = 100;
    measure_start();
    stim.scan(0, 512);
    stim.scan(512, 512);
    wait_idle();
    rate = measured_rate();
    spill_fraction = real'(window_spilled) / real'(window_emitted + window_spilled);
    per_voxel = real'(window_points) / real'(window_emitted + window_spilled);
    $display("workload: %0d points in %0d cycles, %0d voxels sent, %0d spilled", window_points,
             window_last - window_first + 1, window_emitted + window_spilled, window_spilled);
    $display("FIGURE points_per_cycle %0.3f", rate);
    $display("FIGURE spill_fraction %0.3f", spill_fraction);
    $display("FIGURE points_per_voxel %0.3f", per_voxel);
    if (rate < 3.0) fail($sformatf("workload sustained %0.3f points per cycle, below 3.0", rate));
    if (per_voxel < 2.0) fail($sformatf("workload has %0.3f points per voxel, below 2.0", per_voxel));
    check_counters();
  endtask

  task automatic one_bank_stream();
    real rate;

    // one operation a beat, first installs and then merges
    wait_idle();
    measure_start();
    stim.one_bank(5, 4);
    wait_idle();
    rate = measured_rate();
    $display("FIGURE one_bank_ops_per_cycle %0.3f", rate);
    if (rate < 0.95) fail($sformatf("one bank took %0.3f operations per cycle, expected one", rate));

    // four operations a beat in one bank, each evicting the last
    measure_start();
    stim.one_bank_evicting(5, 128);
    wait_idle();
    $display("FIGURE one_bank_evicting_ops_per_cycle %0.3f", measured_rate());
  endtask

  // a plane of constant z and a line along x, both spread over the eight banks by the fold
  task automatic plane_and_line();
    logic [7:0] hit;
    real rate;
    string name;
    for (int shape = 0; shape < 2; shape++) begin
      name = (shape == 0) ? "plane" : "line";
      wait_idle();
      measure_start();
      hit = stim.plane_or_line(shape);
      if (hit != 8'hff) fail($sformatf("%s stimulus reaches only banks %08b", name, hit));
      wait_idle();
      rate = measured_rate();
      $display("FIGURE %s_points_per_cycle %0.3f", name, rate);
      if (rate < 3.0) fail($sformatf("%s took %0.3f points per cycle, below 3.0", name, rate));
    end
  endtask

  // Records of a split voxel are never dropped, whatever their count, and a lone point is a whole
  // voxel that MIN_COUNT 2 drops. With aging, a voxel split by age keeps both parts.
  task automatic split_voxels();
    setting_t s;
    logic [31:0] dropped_then;
    logic [31:0] dropped_now;
    logic [41:0] code;
    int records;
    int total;
    s = unit_setting();
    s.min_count = 10'd2;
    use_setting(s);

    // two codes of bank 3, set 45 in turn, ten points each
    read_dropped(dropped_then);
    stim.alternate_pair(3, 45, 10);
    for (int k = 0; k < 2; k++) begin
      if (bank_of(stim.codes[k]) != 3'd3 || set_of(stim.codes[k]) != 7'd45) begin
        fail($sformatf("code %011h lies in bank %0d, set %0d", stim.codes[k], bank_of(stim.codes[k]), set_of(stim.codes[k])));
      end
    end
    code = stim.codes[1];
    wait_idle();
    for (int k = 0; k < 2; k++) begin
      total = points_of(k == 0 ? stim.codes[0] : code, records);
      if (total != 10 || records != 10) begin
        fail($sformatf("code %0d of the alternating pair left %0d points in %0d records, expected 10 in 10", k, total, records));
      end
    end
    read_dropped(dropped_now);
    if (dropped_now != dropped_then) fail($sformatf("COUNT_DROPPED grew by %0d for a split voxel", dropped_now - dropped_then));

    // a lone point in a set of its own
    stim.single(stim.random_point(stim.code_in(5, 99, stim.random_code())));
    stim.mark_last();
    wait_idle();
    if (last_vox.item.size() + last_spl.item.size() != 0) fail("a lone point below MIN_COUNT 2 was sent");
    read_dropped(dropped_then);
    if (dropped_then != dropped_now + 1) fail($sformatf("COUNT_DROPPED grew by %0d for a lone point, expected 1", dropped_then - dropped_now));

    // one point leaves by age, and a second point of the same code follows
    s.age_enable = 1'b1;
    s.age_tick = 16'd64;
    s.age_limit = 8'd1;
    use_setting(s);
    code = stim.code_in(6, 70, stim.random_code());
    stim.single(stim.random_point(code));
    wait_sent();
    repeat (64 + 2048 + 200) @(posedge clk);
    stim.single(stim.random_point(code));
    stim.mark_last();
    wait_idle();
    total = points_of(code, records);
    if (total != 2 || records != 2) fail($sformatf("voxel split by age left %0d points in %0d records, expected 2 in 2", total, records));
    read_dropped(dropped_now);
    if (dropped_now != dropped_then) fail($sformatf("COUNT_DROPPED grew by %0d for a voxel split by age", dropped_now - dropped_then));
  endtask

  task automatic test_banks();
    setting_t s;
    s = unit_setting();
    use_setting(s);

    // a set revisited one to three operations after its last write, with sums past bit 16
    stim.revisits(0, 800);
    wait_idle();
    stim.revisits(1, 800);
    wait_idle();

    for (int b = 0; b < 8; b++) stim.hazard(b);
    wait_idle();
    stim.crowded(1, 1500);
    stim.crowded(3, 1000);
    wait_idle();

    one_bank_stream();
    plane_and_line();

    stim.saturation();
    wait_idle();

    s.min_count = 10'd3;
    use_setting(s);
    stim.small_voxels();
    wait_idle();
    s.min_count = 10'd0;
    use_setting(s);
    stim.small_voxels();
    wait_idle();
    s.min_count = 10'd1023;
    use_setting(s);
    stim.saturation();
    stim.small_voxels();
    wait_idle();
    split_voxels();
    check_counters();
  endtask

  // evictions one at a time by collision in one slot, codes rising, with the frame left open:
  // the window holds level entries without sending and sends the smallest once it holds one more
  task automatic emit_level_probe(int level);
    stim.rising_codes(2, level + 2);
    for (int i = 0; i <= level; i++) stim.single(stim.random_point(stim.codes[i]), 4);
    wait_sent();
    repeat (300) @(posedge clk);
    if (vox_frame.item.size() != 0) begin
      fail($sformatf("window holding %0d entries at EMIT_LEVEL %0d sent %0d voxels", level, level, vox_frame.item.size()));
    end
    stim.single(stim.random_point(stim.codes[level + 1]));
    wait_sent();
    repeat (300) @(posedge clk);
    if (vox_frame.item.size() != 1) begin
      fail($sformatf("window holding %0d entries at EMIT_LEVEL %0d sent %0d voxels, expected 1", level + 1, level,
                     vox_frame.item.size()));
    end else if (vox_frame.item[0][41:0] != stim.codes[0]) begin
      fail("window did not send its smallest entry first");
    end
    stim.last_empty();
    wait_idle();
  endtask

  // One key a cycle of a voxel with two or three points, so that count bit 1 is set, at the
  // lowest and highest emit levels and with m_vox ready all, 60% and 30% of the time. The
  // window then sends one to three voxels at a time into partly filled output beats.
  task automatic single_keys();
    setting_t s;
    s = unit_setting();
    for (int level = 0; level < 2; level++) begin
      s.emit_level = (level == 0) ? 6'd4 : 6'(depth - 4);
      use_setting(s);
      for (int pass = 0; pass < 3; pass++) begin
        vox_ready_percent = (pass == 0) ? 100 : (pass == 1) ? 60 : 30;
        stim.rising_singles(400);
        wait_idle();
      end
    end
    vox_ready_percent = 100;

    // the spill FIFO filled behind a stalled m_spl, then drained
    s.emit_level = 6'd4;
    use_setting(s);
    spl_stall = 1'b1;
    stim.descending(300, 3);
    repeat (3000) @(posedge clk);
    spl_stall = 1'b0;
    wait_idle();
  endtask

  // two keys a cycle among the largest entries of a window at its highest emit level, with
  // m_vox ready all, half and a quarter of the time
  task automatic deep_window();
    setting_t s;
    s = unit_setting();
    s.emit_level = 6'(depth - 4);
    use_setting(s);
    for (int pass = 0; pass < 3; pass++) begin
      vox_ready_percent = (pass == 0) ? 100 : (pass == 1) ? 50 : 25;
      stim.deep_pairs(640);
      wait_idle();
    end
    vox_ready_percent = 100;
  endtask

  // Scan-ordered beats of four points that make one to four keys each, at the highest emit
  // level with both outputs ready, must keep three points a cycle
  task automatic window_rate();
    setting_t s;
    real rate;
    s = unit_setting();
    s.emit_level = 6'(depth - 4);
    use_setting(s);
    for (int keys = 1; keys <= 4; keys++) begin
      wait_idle();
      stim.rising_evictions(keys, 640);
      wait_beats(beats_accepted + 128);
      measure_start();
      wait_idle();
      rate = measured_rate();
      $display("FIGURE window_%0d_keys_points_per_cycle %0.3f", keys, rate);
      if (rate < 3.0) fail($sformatf("scan-ordered beats making %0d keys each took %0.3f points a cycle, below 3.0", keys, rate));
    end
  endtask

  // Keys against the smallest entries of a window at EMIT_LEVEL 4, each a voxel of two or three
  // points so that count bit 1 is set. Groups of four keys, one a cycle with m_vox always ready,
  // leave with the entries in chosen orders. Then two to four keys a cycle with a jitter of four
  // groups, with m_vox ready one cycle in two and one in three, so that the window waits with
  // entries above the level.
  task automatic every_order();
    setting_t s;
    s = unit_setting();
    s.emit_level = 6'd4;
    use_setting(s);
    stim.ordered_groups(128);
    stim.install_codes();
    for (int g = 0; g < 128; g++) stim.evict_codes(4 * g, 4);
    stim.mark_last();
    wait_idle();

    for (int period = 2; period <= 3; period++) begin
      for (int keys = 2; keys <= 4; keys++) begin
        vox_ready_period = period;
        stim.jittered_groups(128, keys);
        stim.install_codes();
        for (int g = 0; g < 128; g++) stim.evict_codes(g * keys, keys);
        stim.mark_last();
        wait_idle();
      end
    end
    vox_ready_period = 0;
  endtask

  // The window filled to its depth behind a stalled m_vox at EMIT_LEVEL WINDOW_DEPTH - 4, then
  // keys that rank among its four largest entries, one a beat and four in one beat
  task automatic deep_ranks();
    setting_t s;
    logic [41:0] values[$];
    int fill;
    s = unit_setting();
    s.emit_level = 6'(depth - 4);
    use_setting(s);

    // two single voxels leave into the output registers, and the window then holds
    // WINDOW_DEPTH - 4 entries and takes four more
    fill = depth - 2;
    for (int together = 0; together < 2; together++) begin
      values.delete();
      for (int i = 0; i < fill + 4; i++) values.push_back(42'(i + 1) << 32);
      for (int j = 0; j < 4; j++) values.push_back((42'(fill + j + 1) << 32) + (42'd1 << 31));
      stim.slot_codes(values, 0);
      vox_stall = 1'b1;
      stim.install_codes();
      for (int i = 0; i < fill; i++) stim.evict_codes(i, 1);
      stim.evict_codes(fill, 4);
      if (together == 1) begin
        stim.evict_codes(fill + 4, 4);
      end else begin
        for (int j = 0; j < 4; j++) stim.evict_codes(fill + 4 + j, 1);
      end
      stim.mark_last();
      wait_sent();
      repeat (200) @(posedge clk);
      vox_stall = 1'b0;
      wait_idle();
    end
  endtask

  // Spilled keys from lanes 1 to 3 alone, two and three a beat, while m_spl takes one word in
  // sixteen cycles, so that the skid holds two and three voxels behind a full spill FIFO
  task automatic skid_holds();
    setting_t s;
    logic [41:0] values[$];
    s = unit_setting();
    s.emit_level = 6'd4;
    use_setting(s);
    for (int keys = 2; keys <= 3; keys++) begin
      stim.rising_codes(2, 6);
      for (int i = 0; i < 6; i++) stim.single(stim.random_point(stim.codes[i]));
      values.delete();
      for (int i = 0; i < 150 * keys; i++) values.push_back({7'd0, 35'(stim.next())});
      stim.slot_codes(values, 0);
      stim.install_codes();
      spl_ready_period = 16;
      for (int g = 0; g < 150; g++) stim.evict_codes(g * keys, keys, 1 + g % (4 - keys));
      stim.mark_last();
      wait_idle();
    end
    spl_ready_period = 0;
  endtask

  // Two keys a beat spill and two enter the window while m_vox takes a beat every second cycle,
  // so that the window sends four voxels past two spills. Both streams together can carry four
  // voxels a cycle, and the input must keep three points a cycle.
  task automatic split_rate();
    setting_t s;
    real rate;
    s = unit_setting();
    s.emit_level = 6'd4;
    use_setting(s);
    vox_ready_period = 2;
    stim.split_beats(640);
    wait_beats(beats_accepted + 192);
    measure_start();
    wait_idle();
    vox_ready_period = 0;
    rate = measured_rate();
    $display("FIGURE split_points_per_cycle %0.3f", rate);
    if (rate < 3.0) fail($sformatf("beats of two spilled and two kept keys took %0.3f points a cycle, below 3.0", rate));
  endtask

  task automatic test_window();
    setting_t s;
    int spilled_before;
    int emitted_before;
    s = unit_setting();

    // empty frames, then frames whose points are all dropped or clipped
    use_setting(s);
    stim.last_empty();
    stim.last_empty();
    stim.last_empty();
    stim.last_partial();
    wait_idle();
    s.box_min[2] = 14'd2000;
    use_setting(s);
    stim.cluster(40, 8, 8, 8);
    wait_idle();

    // lowest emit level, disordered evictions
    s = unit_setting();
    s.emit_level = 6'd4;
    use_setting(s);
    emit_level_probe(4);
    stim.cluster(1500, 64, 64, 8);
    wait_idle();

    // highest emit level
    s.emit_level = 6'(depth - 4);
    use_setting(s);
    emit_level_probe(depth - 4);
    stim.cluster(1500, 64, 64, 8);
    wait_idle();

    // window filled to its depth behind a stalled m_vox
    stim.cluster(1500, 64, 64, 8);
    wait_beats(beats_accepted + 300);
    vox_stall = 1'b1;
    repeat (3000) @(posedge clk);
    vox_stall = 1'b0;
    wait_idle();

    // the flush of every accumulator sends four keys a cycle into a window whose output path is full. The
    // tiny codes leave first, one a beat, and three such beats fill the output register and skid, so the
    // window starts the flush with tiny - 3 entries and meets every fill level near its depth in four frames.
    s.emit_level = 6'd4;
    use_setting(s);
    for (int tiny = 7; tiny < 11; tiny++) begin
      vox_stall = 1'b1;
      stim.all_slots(tiny);
      wait_sent();
      repeat (1500) @(posedge clk);
      vox_stall = 1'b0;
      wait_idle();
    end

    // full spill with four keys a cycle below last_emitted
    s.emit_level = 6'd4;
    use_setting(s);
    spilled_before = count_spilled;
    stim.equal_codes();
    wait_idle();
    if (count_spilled != spilled_before) fail("a voxel equal to last_emitted was spilled");
    for (int extra = 0; extra < 3; extra++) begin
      spilled_before = count_spilled;
      emitted_before = count_emitted;
      spl_ready_percent = (extra == 0) ? 100 : 20;
      stim.descending(256, extra);
      wait_idle();
      if (count_spilled - spilled_before < count_emitted - emitted_before) begin
        fail($sformatf("descending frame spilled %0d voxels and emitted %0d", count_spilled - spilled_before,
                       count_emitted - emitted_before));
      end
    end
    spl_ready_percent = 100;
    if (odd_spill_frames == 0) fail("no frame spilled an odd number of voxels");

    // long stalls on each output, apart and overlapping, so the window emits while the spill unit holds the keys
    s.emit_level = 6'd4;
    use_setting(s);
    burst_length = 300;
    stim.cluster(1500, 64, 64, 8);
    wait_idle();
    stim.descending(200, 1);
    wait_idle();
    burst_length = 0;

    // both outputs slow
    vox_ready_percent = 30;
    spl_ready_percent = 40;
    stim.cluster(800, 32, 32, 32);
    wait_idle();
    vox_ready_percent = 100;
    spl_ready_percent = 100;

    deep_window();
    single_keys();
    window_rate();
    every_order();
    deep_ranks();
    skid_holds();
    split_rate();
    check_counters();
  endtask

  // an accumulator last updated at cycle t may leave by age from (LIMIT - 1) * TICK cycles after t, and must
  // have left LIMIT * TICK + 2,048 cycles after t; the margin covers the pipeline to the ports.
  task automatic age_timing(int tick, int limit);
    setting_t s;
    longint installed;
    longint seen;
    longint earliest;
    longint latest;
    int sent;
    s = unit_setting();
    s.age_enable = 1'b1;
    s.age_tick = 16'(tick);
    s.age_limit = 8'(limit);
    s.emit_level = 6'd4;
    use_setting(s);
    vox_ready_percent = 100;
    spl_ready_percent = 100;

    // five high codes: the window sends the lowest once all five have aged out
    stim.spread_codes(5, 1'b1);
    for (int i = 0; i < 5; i++) stim.single(stim.random_point(stim.codes[i]));
    wait_sent();
    installed = window_last;
    earliest = installed + longint'((limit - 1) * tick);
    latest = installed + longint'(limit * tick + 2048 + 64);
    while (vox_frame.item.size() == 0 && cycle <= latest) @(posedge clk);
    seen = cycle;
    if (vox_frame.item.size() == 0) fail($sformatf("no voxel aged out within %0d cycles", latest - installed));
    else if (seen < earliest) fail($sformatf("voxels aged out %0d cycles after their update, before %0d", seen - installed, earliest - installed));
    $display("FIGURE age_out_cycles %0d", seen - installed);

    // low codes spill as soon as they age out
    sent = spl_frame.item.size();
    stim.spread_codes(8, 1'b0);
    for (int i = 0; i < 8; i++) stim.single(stim.random_point(stim.codes[i]));
    wait_sent();
    installed = window_last;
    earliest = installed - 8 + longint'((limit - 1) * tick);
    latest = installed + longint'(limit * tick + 2048 + 64);
    while (cycle <= latest) begin
      @(posedge clk);
      if (spl_frame.item.size() > sent && cycle < earliest) begin
        fail($sformatf("a voxel aged out %0d cycles after its update, before %0d", cycle - installed, earliest - installed));
        break;
      end
      if (spl_frame.item.size() == sent + 8) break;
    end
    if (spl_frame.item.size() != sent + 8) begin
      fail($sformatf("%0d of 8 voxels aged out within %0d cycles", spl_frame.item.size() - sent, latest - installed));
    end
    stim.last_empty();
    wait_idle();
  endtask

  // Age timing at TICK 64 and LIMIT 200, where one epoch in 32 early shows. Six rising codes in
  // one slot of bank 2 evict five, and the window sends the smallest, so low codes then spill as
  // soon as they age out. None may leave before (LIMIT - 1) TICK cycles after its update.
  task automatic age_early(int tick, int limit, int count);
    setting_t s;
    longint start;
    longint earliest;
    longint latest;
    longint first_seen;
    int sent;
    s = unit_setting();
    s.age_enable = 1'b1;
    s.age_tick = 16'(tick);
    s.age_limit = 8'(limit);
    s.emit_level = 6'd4;
    use_setting(s);
    vox_ready_percent = 100;
    spl_ready_percent = 100;

    stim.rising_codes(2, 6);
    for (int i = 0; i < 6; i++) stim.single(stim.random_point(stim.codes[i]));
    wait_sent();
    start = cycle;
    while (vox_frame.item.size() == 0 && cycle < start + 2000) @(posedge clk);
    if (vox_frame.item.size() == 0) fail("the window sent nothing after five evictions at EMIT_LEVEL 4");

    sent = spl_frame.item.size();
    stim.low_codes(count);
    measure_start();
    for (int i = 0; i < count; i++) stim.single(stim.random_point(stim.codes[i]));
    wait_sent();
    earliest = window_first + longint'((limit - 1) * tick);
    latest = window_last + longint'(limit * tick + 2048 + 64);
    first_seen = -1;
    while (cycle <= latest) begin
      @(posedge clk);
      if (spl_frame.item.size() > sent && first_seen < 0) first_seen = cycle;
      if (spl_frame.item.size() > sent && cycle < earliest) begin
        fail($sformatf("a voxel aged out %0d cycles after its update, before %0d", cycle - window_first, earliest - window_first));
        break;
      end
      if (spl_frame.item.size() == sent + count) break;
    end
    $display("FIGURE age_first_out_cycles %0d", first_seen - window_first);
    if (spl_frame.item.size() != sent + count) begin
      fail($sformatf("%0d of %0d voxels aged out within %0d cycles", spl_frame.item.size() - sent, count, latest - window_first));
    end
    stim.last_empty();
    wait_idle();
  endtask

  // Aging while banks 2 and 6 are held on and off. Each takes a rising high code every second
  // beat, which evicts the one before it into the window, and m_vox takes a beat every sixth
  // cycle, so that the eviction queues fill for one cycle at a time. The epoch pauses in each
  // hold, so the low codes in every set of the other banks may not leave before (LIMIT - 1)
  // TICK cycles.
  task automatic age_under_holds(int tick, int limit, int count, int period);
    setting_t s;
    bit probe[logic [41:0]];
    longint start;
    longint earliest;
    longint first_seen;
    int load_set;
    int seen;
    s = unit_setting();
    s.age_enable = 1'b1;
    s.age_tick = 16'(tick);
    s.age_limit = 8'(limit);
    s.emit_level = 6'd4;
    use_setting(s);

    stim.rising_codes(2, 6);
    load_set = (int'(set_of(stim.codes[0])) + 64) % 124;
    for (int i = 0; i < 6; i++) stim.single(stim.random_point(stim.codes[i]));
    wait_sent();
    start = cycle;
    while (vox_frame.item.size() == 0 && cycle < start + 2000) @(posedge clk);
    if (vox_frame.item.size() == 0) fail("the window sent nothing after five evictions at EMIT_LEVEL 4");

    seen = spl_frame.item.size();
    measure_start();
    stim.probe_codes(count);
    foreach (stim.codes[i]) probe[stim.codes[i]] = 1'b1;
    stim.rising_load(load_set, (limit + 8) * tick);
    vox_ready_period = period;
    while (window_first < 0) @(posedge clk);
    earliest = window_first + longint'((limit - 1) * tick);
    first_seen = -1;
    while (stim.beats.size() > 0 || cycle < earliest) begin
      @(posedge clk);
      while (seen < spl_frame.item.size()) begin
        if (probe.exists(spl_frame.item[seen][41:0]) && first_seen < 0) first_seen = cycle;
        seen++;
      end
    end
    vox_ready_period = 0;
    if (first_seen >= 0 && first_seen < earliest) begin
      fail($sformatf("a voxel aged out %0d cycles after its update under bank holds, before %0d", first_seen - window_first,
                     earliest - window_first));
    end
    $display("FIGURE hold_age_first_out_cycles %0d", first_seen < 0 ? -1 : first_seen - window_first);
    stim.last_empty();
    wait_idle();
  endtask

  // long back-pressure on each output in turn, with aging on
  task automatic test_backpressure();
    setting_t s;
    s = scan_setting();
    s.age_enable = 1'b1;
    s.age_tick = 16'd64;
    s.age_limit = 8'd3;
    use_setting(s);

    // past 256 epochs of 64 cycles each
    stim.scan(0, 256);
    wait_beats(beats_accepted + 400);
    vox_stall = 1'b1;
    repeat (17000) @(posedge clk);
    vox_stall = 1'b0;
    wait_idle();

    stim.scan(256, 256);
    wait_beats(beats_accepted + 400);
    spl_stall = 1'b1;
    repeat (17000) @(posedge clk);
    spl_stall = 1'b0;
    wait_idle();

    s.age_limit = 8'd1;
    use_setting(s);
    vox_ready_percent = 50;
    spl_ready_percent = 50;
    stim.scan(512, 128);
    wait_idle();

    // scrubs among operations on few sets
    s = unit_setting();
    s.age_enable = 1'b1;
    s.age_tick = 16'd64;
    s.age_limit = 8'd1;
    s.min_count = 10'd1;
    use_setting(s);
    gap_percent = 20;
    stim.sparse_sets(3, 300);
    stim.sparse_sets(6, 300);
    wait_idle();
    gap_percent = 0;
    age_timing(256, 16);
    age_early(64, 200, 32);
    age_under_holds(64, 200, 768, 6);
    s = scan_setting();

    // the same stall with aging off, checked exactly
    s.age_enable = 1'b0;
    use_setting(s);
    stim.scan(640, 128);
    wait_beats(beats_accepted + 200);
    vox_stall = 1'b1;
    spl_stall = 1'b1;
    repeat (3000) @(posedge clk);
    vox_stall = 1'b0;
    spl_stall = 1'b0;
    vox_ready_percent = 100;
    spl_ready_percent = 100;
    wait_idle();
    check_counters();
  endtask

  task automatic expect_refused(logic [11:0] address, logic [31:0] data);
    logic [31:0] old_value;
    logic [31:0] new_value;
    apb_read(address, old_value);
    apb_write(address, data, 1'b1);
    apb_read(address, new_value);
    if (new_value !== old_value) fail($sformatf("refused write to %03h changed it from %08h to %08h", address, old_value, new_value));
  endtask

  // An APB reset at the minimum length, falling after each pclk edge from three before to three
  // after an APPLY completes. The probe frame must show the old set or the whole new one.
  task automatic apply_under_apb_reset();
    setting_t old_set;
    setting_t new_set;
    string outcome;
    outcome = "";
    use_setting(sweep_setting(0));
    old_set = sweep_setting(0);
    for (int offset = -3; offset <= 3; offset++) begin
      longint setup;
      bit done;
      longint done_edge;
      logic [31:0] unused;
      bit error;
      new_set = (old_set == sweep_setting(0)) ? sweep_setting(1) : sweep_setting(0);
      write_setting(new_set);
      setup = pclk_cycle + 6;
      fork
        access_at(1'b1, REG_CONTROL, 32'd1, setup, 4000, done, done_edge, unused, error);
        begin
          pins_after_edge(1'b0, 1'b1, 1'b0, setup + 1 + offset);
          hold_reset(RESET_PCLK_CYCLES);
          presetn = 1'b1;
          note_release(1'b0, 1'b1);
        end
      join
      if (done && error) fail("APPLY ended with pslverr");
      if (done && done_edge != setup + 1) fail($sformatf("APPLY with no handshake in flight waited %0d cycles", done_edge - setup - 1));
      if (done) in_use = {old_set, new_set};
      else in_use = {old_set};
      repeat (200) @(posedge clk);
      stim.probe();
      wait_idle();
      outcome = {outcome, $sformatf(" %0d:%s:%s", offset, done ? "done" : "lost", matched == new_set ? "new" : "old")};
      old_set = matched;
    end
    $display("APB reset after the APPLY edge offset:APPLY:set%s", outcome);
  endtask

  task automatic test_config();
    setting_t first;
    setting_t second;
    setting_t third;
    logic [31:0] value;
    logic [31:0] snapshot;
    bit error;
    int waits;
    bit lost;

    // reset values
    check_shadows(reset_setting(depth));
    apb_expect(REG_STATUS, 32'd0);

    // refused accesses
    for (int i = 0; i < 5; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h00c : (i == 1) ? 12'h058 : (i == 2) ? 12'h05c : (i == 3) ? 12'h100 : 12'hffc;
      apb_write(address, 32'h1234_5678, 1'b1);
      apb_read(address, value, 1'b1);
    end
    apb_read(REG_CONTROL, value, 1'b1);
    apb_write(REG_ID, 32'hffff_ffff, 1'b1);
    apb_write(REG_STATUS, 32'hffff_ffff, 1'b1);
    for (int i = 0; i < 6; i++) apb_write(REG_COUNT_POINTS + 12'(4 * i), 32'h0, 1'b1);
    apb_read(REG_ID, value);
    if (value != {16'h5646, 8'h00, 8'(depth)}) fail($sformatf("ID changed to %08h", value));

    // out-of-range values
    expect_refused(REG_EMIT_LEVEL, 32'd3);
    expect_refused(REG_EMIT_LEVEL, 32'(depth - 3));
    expect_refused(REG_EMIT_LEVEL, 32'd0);
    expect_refused(REG_EMIT_LEVEL, 32'd63);
    expect_refused(REG_AGE, {1'b1, 7'd0, 8'd100, 16'd63});
    expect_refused(REG_AGE, {1'b0, 7'd0, 8'd100, 16'd0});
    expect_refused(REG_AGE, {1'b1, 7'd0, 8'd0, 16'd64});
    expect_refused(REG_AGE, {1'b1, 7'd0, 8'd201, 16'd64});
    expect_refused(REG_AGE, 32'hffff_ffff);

    // legal limits and unlisted bits
    apb_write(REG_EMIT_LEVEL, 32'd4);
    apb_expect(REG_EMIT_LEVEL, 32'd4);
    apb_write(REG_EMIT_LEVEL, 32'hffff_ffc0 | 32'(depth - 4));
    apb_expect(REG_EMIT_LEVEL, 32'(depth - 4));
    apb_write(REG_AGE, {1'b1, 7'h7f, 8'd1, 16'd64});
    apb_expect(REG_AGE, {1'b1, 7'd0, 8'd1, 16'd64});
    apb_write(REG_AGE, {1'b0, 7'd0, 8'd200, 16'hffff});
    apb_expect(REG_AGE, {1'b0, 7'd0, 8'd200, 16'hffff});
    apb_write(REG_ORIGIN_X, 32'hffff_ffff);
    apb_expect(REG_ORIGIN_X, 32'h0000_ffff);
    apb_write(REG_BOX_X + 12'd3, 32'hffff_ffff);
    apb_expect(REG_BOX_X, 32'h3fff_3fff);
    apb_write(REG_MIN_COUNT, 32'hffff_ffff);
    apb_expect(REG_MIN_COUNT, 32'h0000_03ff);
    apb_write(REG_SCALE_X + 12'd1, 32'hffff_0080);
    apb_expect(REG_SCALE_X, 32'h0000_0080);

    // a refused emit level never reaches the core: the window would never emit
    write_setting(unit_setting());
    expect_refused(REG_EMIT_LEVEL, 32'd63);
    apply_shadows();
    wait_apply_done();
    in_use = {unit_setting()};
    stim.cluster(600, 32, 32, 8);
    wait_idle();

    // apply in mid-frame, shadows written while the handshake runs
    first = scan_setting();
    second = scan_setting();
    second.origin[0] = -16'sd3900;
    second.origin[1] = -16'sd4000;
    second.origin[2] = -16'sd1900;
    second.scale[0] = 16'h000c;
    second.scale[1] = 16'h0009;
    second.scale[2] = 16'h000b;
    second.box_max[0] = 14'd280;
    second.box_min[1] = 14'd20;
    second.box_max[2] = 14'd250;
    second.min_count = 10'd2;
    second.emit_level = 6'd4;
    third = second;
    third.origin[0] = -16'sd4096;
    third.scale[1] = 16'h0010;
    third.box_min[2] = 14'd100;
    third.min_count = 10'd0;
    third.emit_level = 6'(depth - 4);
    use_setting(first);
    write_setting(second);
    gap_percent = 20;
    stim.scan(0, 128);
    wait_beats(beats_accepted + 200);
    apply_shadows();
    in_use = {second};
    write_setting(third);
    apb_read(REG_STATUS, value);
    $display("STATUS after APPLY and twelve shadow writes: %08h", value);
    stim.scan(128, 128);
    wait_idle();

    // a second APPLY while the first is in flight waits and then takes the newer shadows
    stim.scan(256, 128);
    wait_beats(beats_accepted + 200);
    write_setting(first);
    apply_shadows();
    apb_access(1'b1, REG_CONTROL, 32'd1, value, error, waits, lost);
    if (lost || error) fail("second APPLY failed");
    if (waits == 0) fail("APPLY during a handshake in flight did not wait");
    $display("APPLY behind another waited %0d pclk cycles", waits);
    apb_write(REG_ORIGIN_X + 12'd8, 32'(16'(-2000)));
    first.origin[2] = -16'sd2000;
    shadow = first;
    apb_access(1'b1, REG_CONTROL, 32'd1, value, error, waits, lost);
    if (lost || error) fail("third APPLY failed");
    else applied = shadow;
    in_use = {first};
    stim.scan(384, 128);
    wait_idle();
    gap_percent = 0;

    // counter snapshot: the other counters keep the last snapshot until COUNT_POINTS is read
    check_counters();
    apb_read(REG_COUNT_CLIPPED, snapshot);
    use_setting(third);
    stim.scan(512, 64);
    wait_idle();
    apb_read(REG_COUNT_CLIPPED, value);
    if (value != snapshot) fail("COUNT_CLIPPED changed without a COUNT_POINTS read");
    check_counters();
    apply_under_apb_reset();
    check_counters();
  endtask

  // an access set up in the second pclk cycle after presetn rises, which waits for the APB registers
  task automatic first_access_after_apb_reset();
    bit done;
    longint done_edge;
    logic [31:0] value;
    bit error;
    access_at(1'b0, REG_ORIGIN_X, '0, pclk_cycle + 2, 50, done, done_edge, value, error);
    if (!done) fail("access after the APB reset did not complete");
    else if (error || value != 32'd0) fail($sformatf("ORIGIN_X after the APB reset reads %08h", value));
  endtask

  task automatic core_reset_with_reads();
    logic [31:0] value;
    bit error;
    int waits;
    bit lost;
    fork
      pulse_reset(1'b1, 1'b0, 24);
      begin
        repeat (6) @(posedge pclk);
        apb_read(REG_STATUS, value);
        if (!value[1]) fail("STATUS.CORE_RESET clear during a core reset");
        apb_access(1'b0, REG_COUNT_POINTS, '0, value, error, waits, lost);
        if (lost || !error) fail("COUNT_POINTS read during a core reset ended without pslverr");
        if (waits != 0) fail($sformatf("COUNT_POINTS read during a core reset waited %0d cycles", waits));
      end
    join

    // first cycle after the reset: a COUNT_POINTS read
    apb_access(1'b0, REG_COUNT_POINTS, '0, value, error, waits, lost);
    if (lost) fail("COUNT_POINTS read after a core reset was lost");
    else if (!error && (value > 32'(count_points))) fail($sformatf("COUNT_POINTS %0d after a core reset, at most %0d", value, count_points));
  endtask

  // s_pts_tready while idle and open, and both output valids while stalled, must stay up on the
  // first two clk edges after rst_n falls; the port rules hold them down from the third
  task automatic core_reset_edges();
    longint start;
    wait_idle();
    repeat (20) @(posedge clk);
    if (!s_pts_tready) fail("s_pts_tready low while the core is idle and open");
    pulse_reset(1'b1, 1'b0);
    $display("s_pts_tready on clk edges 1 to 5 after rst_n falls: %0d%0d%0d%0d%0d", fall_ready[1], fall_ready[2],
             fall_ready[3], fall_ready[4], fall_ready[5]);
    if (!fall_ready[1] || !fall_ready[2]) fail("s_pts_tready fell before the second clk edge after rst_n");
    start = cycle;
    while (ready_after_reset < 0 && cycle < start + 2000) @(posedge clk);
    if (ready_after_reset < 0) fail("s_pts_tready never rose after a core reset");
    $display("FIGURE reset_ready_cycles %0d", ready_after_reset);

    // both outputs stalled with a beat waiting, the spill unit full
    vox_stall = 1'b1;
    spl_stall = 1'b1;
    stim.descending(150, 0);
    start = cycle;
    while (!(m_vox_tvalid && m_spl_tvalid) && cycle < start + 5000) @(posedge clk);
    if (!(m_vox_tvalid && m_spl_tvalid)) fail("stalled outputs did not both hold a beat");
    repeat (50) @(posedge clk);
    pulse_reset(1'b1, 1'b0);
    vox_stall = 1'b0;
    spl_stall = 1'b0;
    if (!fall_vox_valid[1] || !fall_vox_valid[2] || !fall_spl_valid[1] || !fall_spl_valid[2]) begin
      fail("an output valid fell before the second clk edge after rst_n");
    end
    wait_idle();
    stim.descending(100, 1);
    wait_idle();
    check_counters();
  endtask

  // Collisions mark every set and a core reset cuts the frame. The banks clear the marks after
  // the reset, so lone points of the next frame are whole voxels that MIN_COUNT 2 drops.
  task automatic marks_after_reset();
    setting_t s;
    s = unit_setting();
    s.min_count = 10'd2;
    use_setting(s);
    stim.collide_everywhere();
    wait_sent();
    repeat (20) @(posedge clk);
    pulse_reset(1'b1, 1'b0);
    stim.lone_everywhere();
    wait_idle();
    if (last_vox.item.size() + last_spl.item.size() != 0) begin
      fail($sformatf("%0d lone points were sent after a core reset, none expected", last_vox.item.size() + last_spl.item.size()));
    end
    check_counters();
  endtask

  // STATUS reads on each of the pclk edges 1 to 6 after rst_n falls and after it rises, and
  // COUNT_POINTS reads set up on the edges 0 to 5 after it falls; judge_access checks each
  task automatic status_edges();
    string falling;
    string rising;
    string counter;
    falling = "";
    rising = "";
    counter = "";
    for (int k = 1; k <= 6; k++) begin
      longint fall;
      fall = pclk_cycle + 3;
      fork
        begin
          pins_after_edge(1'b1, 1'b0, 1'b0, fall);
          pins_after_edge(1'b1, 1'b0, 1'b1, fall + 10);
        end
        begin
          bit done;
          longint done_edge;
          logic [31:0] value;
          bit error;
          access_at(1'b0, REG_STATUS, '0, fall + k - 1, 1, done, done_edge, value, error);
          if (!done || error) fail("STATUS read did not complete at once");
          falling = {falling, value[1] ? "1" : "0"};
          access_at(1'b0, REG_STATUS, '0, fall + 10 + k - 1, 1, done, done_edge, value, error);
          if (!done || error) fail("STATUS read did not complete at once");
          rising = {rising, value[1] ? "1" : "0"};
        end
      join
      repeat (300) @(posedge clk);
    end
    $display("STATUS.CORE_RESET on pclk edges 1 to 6 after rst_n falls: %s, after it rises: %s", falling, rising);

    for (int k = 1; k <= 6; k++) begin
      longint fall;
      fall = pclk_cycle + 3;
      fork
        begin
          pins_after_edge(1'b1, 1'b0, 1'b0, fall);
          pins_after_edge(1'b1, 1'b0, 1'b1, fall + 12);
        end
        begin
          bit done;
          longint done_edge;
          logic [31:0] value;
          bit error;
          access_at(1'b0, REG_COUNT_POINTS, '0, fall + k - 1, 200, done, done_edge, value, error);
          if (!done) fail("COUNT_POINTS read across a core reset did not complete");
          counter = {counter, $sformatf(" %0d:%s", done_edge - fall, error ? "err" : "ok")};
        end
      join
      repeat (300) @(posedge clk);
    end
    $display("COUNT_POINTS set up on pclk edges 0 to 5 after rst_n falls ended on edge:result%s", counter);
  endtask

  // Reads due on the first two pclk edges after presetn falls complete normally, and one due on
  // the third is lost. Reads set up while the APB registers are in reset end on the sixth edge
  // after presetn rises, with the reset values.
  task automatic apb_reset_edges();
    int offsets[7] = '{-5, -2, 0, 1, 2, 3, 4};
    for (int k = 1; k <= 3; k++) begin
      longint fall;
      apb_write(REG_ORIGIN_X, 32'h0000_1234);
      shadow.origin[0] = 16'h1234;
      fall = pclk_cycle + 3;
      fork
        begin
          pins_after_edge(1'b0, 1'b1, 1'b0, fall);
          pins_after_edge(1'b0, 1'b1, 1'b1, fall + 8);
        end
        begin
          bit done;
          longint done_edge;
          logic [31:0] value;
          bit error;
          access_at(1'b0, REG_ORIGIN_X, '0, fall + k - 1, 20, done, done_edge, value, error);
          if (k <= 2 && !(done && done_edge == fall + k && !error && value == 32'h1234)) begin
            fail($sformatf("read due on pclk edge %0d after presetn falls did not complete normally", k));
          end else if (k == 3 && done) begin
            fail($sformatf("read due on pclk edge 3 after presetn falls completed on edge %0d", done_edge - fall));
          end
          $display("read due on pclk edge %0d after presetn falls: %s", k, done ? "completed" : "lost");
        end
      join
    end
    foreach (offsets[i]) begin
      longint fall;
      fall = pclk_cycle + 3;
      fork
        begin
          pins_after_edge(1'b0, 1'b1, 1'b0, fall);
          pins_after_edge(1'b0, 1'b1, 1'b1, fall + 8);
        end
        begin
          bit done;
          longint done_edge;
          logic [31:0] value;
          bit error;
          access_at(1'b0, REG_SCALE_X, '0, fall + 8 + offsets[i], 20, done, done_edge, value, error);
          if (!done || done_edge != fall + 14 || error || value != 32'h0000_0100) begin
            fail($sformatf("read set up %0d pclk edges from the presetn release ended %s on edge %0d with %08h",
                           offsets[i], done ? "" : "never", done_edge - fall - 8, value));
          end
        end
      join
    end
  endtask

  // presetn released while rst_n stays low: no handshake runs, so each APPLY completes without
  // a wait state, and the core takes the last applied set when its reset ends
  task automatic apply_during_core_reset();
    setting_t first;
    setting_t second;
    longint fall;
    logic [31:0] value;
    bit error;
    int waits;
    bit lost;
    bit done;
    longint done_edge;
    first = sweep_setting(1);
    second = first;
    second.origin[0] = 16'sd9;
    second.scale[2] = 16'h0180;
    second.min_count = 10'd1;
    wait_idle();
    fall = pclk_cycle + 3;
    pins_after_edge(1'b1, 1'b1, 1'b0, fall);
    fork
      pins_after_edge(1'b0, 1'b1, 1'b1, fall + 8);
      begin
        access_at(1'b0, REG_STATUS, '0, fall + 8, 20, done, done_edge, value, error);
        if (!done || error || !value[1]) fail($sformatf("STATUS read through the APB reset gave %08h with the core in reset", value));
      end
    join
    repeat (8) @(posedge pclk);
    write_setting(first);
    for (int i = 0; i < 2; i++) begin
      apb_access(1'b1, REG_CONTROL, 32'd1, value, error, waits, lost);
      if (lost || error) fail("APPLY during a core reset failed");
      else if (waits != 0) fail($sformatf("APPLY during a core reset waited %0d pclk cycles", waits));
      applied = shadow;
      apb_read(REG_STATUS, value);
      if (!value[1]) fail("STATUS.CORE_RESET clear while rst_n is held low");
      if (i == 0) begin
        apb_write(REG_ORIGIN_X, {16'd0, second.origin[0]});
        apb_write(REG_SCALE_X + 12'd8, {16'd0, second.scale[2]});
        apb_write(REG_MIN_COUNT, {22'd0, second.min_count});
        shadow = second;
      end
    end
    pins_after_edge(1'b1, 1'b0, 1'b1, pclk_cycle + 2);
    repeat (300) @(posedge clk);
    stim.probe();
    wait_idle();
    if (matched != second) fail("after its reset the core does not use the last applied set");
  endtask

  task automatic test_reset();
    setting_t first;
    setting_t second;
    logic [31:0] value;
    bit error;
    int waits;
    bit lost;

    first = scan_setting();
    second = scan_setting();
    second.origin[0] = -16'sd4000;
    second.scale[1] = 16'h000c;
    second.box_min[2] = 14'd80;
    second.min_count = 10'd2;
    use_setting(first);
    vox_ready_percent = 70;
    spl_ready_percent = 70;

    // core reset in mid-frame, after a shadow write that was never applied
    stim.scan(0, 128);
    stim.scan(128, 64);
    wait_beats(beats_accepted + 150);
    apb_write(REG_ORIGIN_X, 32'(16'(-3000)));
    core_reset_with_reads();
    wait_idle();
    check_counters();
    apb_write(REG_ORIGIN_X, {16'd0, first.origin[0]});

    // apply while the core is in reset
    stim.scan(192, 128);
    wait_beats(beats_accepted + 100);
    fork
      pulse_reset(1'b1, 1'b0);
      begin
        repeat (2) @(posedge pclk);
        write_setting(second);
        apply_shadows();
      end
    join
    in_use = {applied};
    wait_idle();
    stim.scan(320, 64);
    wait_idle();
    check_counters();

    // apb reset alone, with a counter read in flight; the core keeps its set
    stim.scan(384, 128);
    stim.scan(512, 64);
    wait_beats(beats_accepted + 100);
    fork
      begin
        apb_access(1'b0, REG_COUNT_POINTS, '0, value, error, waits, lost);
        if (!lost) $display("COUNT_POINTS read finished before the APB reset");
      end
      begin
        @(posedge apb_penable);
        pulse_reset(1'b0, 1'b1);
        first_access_after_apb_reset();
      end
    join
    check_shadows(reset_setting(depth));
    wait_idle();
    check_counters();

    // the reset values take effect only with APPLY
    apply_shadows();
    wait_apply_done();
    in_use = {reset_setting(depth)};
    stim.cluster(300, 40, 40, 20);
    wait_idle();

    // both together in mid-traffic, with accesses in the first cycle after
    use_setting(second);
    stim.scan(576, 128);
    wait_beats(beats_accepted + 100);
    pulse_reset(1'b1, 1'b1);
    first_access_after_apb_reset();
    wait_idle();
    stim.scan(704, 64);
    wait_idle();
    check_counters();

    // scan mode takes the reset pin straight through
    stim.cluster(400, 40, 40, 20);
    wait_beats(beats_accepted + 50);
    scan_mode_during_reset = 1'b1;
    pulse_reset(1'b1, 1'b0);
    scan_mode_during_reset = 1'b0;
    stim.cluster(200, 40, 40, 20);
    wait_idle();
    vox_ready_percent = 100;
    spl_ready_percent = 100;
    check_counters();

    core_reset_edges();
    marks_after_reset();
    status_edges();
    apb_reset_edges();
    apply_during_core_reset();
    check_counters();
  endtask

  // probe frame whose result tells every setting of the sweep apart
  function automatic setting_t sweep_setting(int which);
    setting_t s;
    s = unit_setting();
    if (which == 1) begin
      s.origin[0] = 16'sd3;
      s.origin[1] = -16'sd5;
      s.origin[2] = 16'sd7;
      s.scale[0] = 16'h0180;
      s.scale[1] = 16'h00c0;
      s.scale[2] = 16'h0200;
      s.box_min[0] = 14'd10;
      s.box_max[0] = 14'd150;
      s.box_min[1] = 14'd5;
      s.box_max[1] = 14'd140;
      s.box_min[2] = 14'd12;
      s.box_max[2] = 14'd300;
      s.min_count = 10'd2;
      s.emit_level = 6'd4;
    end
    return s;
  endfunction

  task automatic measure_handshake(output int clk_cycles);
    logic [31:0] status;
    longint start;
    apply_shadows();
    start = cycle;
    for (int i = 0; i < 200; i++) begin
      apb_read(REG_STATUS, status);
      if (!status[0]) break;
    end
    clk_cycles = int'(cycle - start);
  endtask

  task automatic measure_snapshot(output int clk_cycles);
    logic [31:0] value;
    longint start;
    start = cycle;
    apb_read(REG_COUNT_POINTS, value);
    clk_cycles = int'(cycle - start);
  endtask

  task automatic test_sweep(string domain);
    setting_t old_set;
    setting_t new_set;
    int steps;
    int handshake;
    bit core;
    bit apb;
    core = domain == "core" || domain == "both";
    apb = domain == "apb" || domain == "both";

    use_setting(sweep_setting(0));
    write_setting(sweep_setting(1));
    measure_handshake(handshake);
    $display("FIGURE apply_handshake_cycles %0d", handshake);
    steps = handshake + 8;
    if (steps > 90) begin
      fail($sformatf("APPLY handshake took %0d clk cycles, the sweep covers 82", handshake));
      steps = 90;
    end
    wait_apply_done();
    in_use = {sweep_setting(1)};
    stim.probe();
    wait_idle();
    old_set = sweep_setting(1);

    for (int step = 0; step < steps; step++) begin
      bit lost;
      bit error;
      int waits;
      logic [31:0] unused;
      new_set = (old_set == sweep_setting(0)) ? sweep_setting(1) : sweep_setting(0);
      write_setting(new_set);
      fork
        begin
          apb_access(1'b1, REG_CONTROL, 32'd1, unused, error, waits, lost);
          if (!lost && !error) applied = shadow;
          if (!lost && error) fail("APPLY ended with pslverr");
        end
        begin
          @(posedge apb_penable);
          repeat (step) @(negedge clk);
          pulse_reset(core, apb);
        end
      join
      if (core && apb) in_use = {reset_setting(depth)};
      else if (core) in_use = {new_set};
      else if (lost) in_use = {old_set};
      else in_use = {old_set, new_set};
      repeat (100) @(posedge clk);
      stim.probe();
      wait_idle();
      old_set = matched;
      if (apb) write_setting(old_set);
    end

    // resets during the counter snapshot that a COUNT_POINTS read starts
    stim.probe();
    wait_idle();
    measure_snapshot(handshake);
    $display("FIGURE snapshot_handshake_cycles %0d", handshake);
    for (int step = 0; step < handshake + 8; step += 2) begin
      bit lost;
      bit error;
      int waits;
      logic [31:0] value;
      longint points_before;
      if (count_points == 0) begin
        stim.probe();
        wait_idle();
      end
      points_before = count_points;
      fork
        apb_access(1'b0, REG_COUNT_POINTS, '0, value, error, waits, lost);
        begin
          @(posedge apb_penable);
          repeat (step) @(negedge clk);
          pulse_reset(core, apb);
        end
      join
      if (!apb && lost) fail("COUNT_POINTS read was lost in a core reset");
      if (!lost && !error && value != 32'(points_before) && value != 32'd0) begin
        fail($sformatf("COUNT_POINTS read across a reset gave %0d, expected %0d or 0", value, points_before));
      end
      if (core && apb) in_use = {reset_setting(depth)};
      repeat (100) @(posedge clk);
      check_counters();
    end

    // resets during the reload that follows a core reset
    for (int step = 0; step < steps; step += 2) begin
      setting_t prior;
      prior = applied;
      pulse_reset(1'b1, 1'b0);
      repeat (step) @(negedge clk);
      pulse_reset(core, apb);
      if (core && apb) in_use = {reset_setting(depth)};
      else if (core) in_use = {applied};
      else in_use = {prior, reset_setting(depth)};
      repeat (100) @(posedge clk);
      stim.probe();
      wait_idle();
    end
    check_counters();
  endtask

  task automatic test_random(int seed);
    int frames;
    bit resets;
    resets = seed % 3 == 0;
    frames = 24;
    for (int frame = 0; frame < frames; frame++) begin
      int shape;
      if (stim.below(3) == 0) begin
        wait_idle();
        use_setting(stim.random_setting(depth));
      end
      gap_percent = (stim.below(3) == 0) ? 0 : stim.below(60);
      vox_ready_percent = (stim.below(3) == 0) ? 100 : stim.between(5, 100);
      spl_ready_percent = (stim.below(3) == 0) ? 100 : stim.between(5, 100);
      burst_length = (stim.below(4) == 0) ? stim.between(20, 300) : 0;
      shape = stim.below(8);
      case (shape)
        0: stim.last_empty();
        1: stim.cluster(stim.between(1, 4), 4, 4, 4, 70);
        2: stim.scan(stim.below(1800), stim.between(8, 40));
        3: stim.cluster(stim.between(100, 600), stim.between(4, 60), stim.between(4, 60), stim.between(1, 30), 80, stim.between(0, 60));
        4: stim.descending(stim.between(20, 120), stim.below(3));
        5: begin
          stim.cluster(stim.between(100, 300), 20, 20, 20, 90);
          stim.damage_keep(0);
        end
        default: stim.cluster(stim.between(200, 800), stim.between(8, 24), stim.between(8, 24), stim.between(8, 24), 100, 100);
      endcase

      // an apply in mid-frame reaches the next frame
      if (stim.below(4) == 0 && stim.beats.size() > 40) begin
        setting_t s;
        s = stim.random_setting(depth);
        wait_beats(beats_accepted + 20);
        if (frame_open && stim.beats.size() > 10) use_setting(s);
      end

      if (resets && stim.below(4) == 0 && stim.beats.size() > 40) begin
        int which;
        which = stim.below(3);
        wait_beats(beats_accepted + stim.between(1, 30));
        repeat (stim.below(40)) @(negedge clk);
        pulse_reset(which != 1, which != 0);
        if (which != 0) use_setting(stim.random_setting(depth));
      end
      if (stim.below(2) == 0) wait_idle();
      if (frame % 8 == 7) begin
        wait_idle();
        check_counters();
      end
    end
    wait_idle();
    vox_ready_percent = 100;
    spl_ready_percent = 100;
    burst_length = 0;
    check_counters();
  endtask

  // main sequence
  initial begin
    int seed;
    logic [31:0] id;

    // every input driven from time 0, both resets asserted
    rst_n = 1'b0;
    presetn = 1'b0;
    s_pts_tdata = '0;
    s_pts_tkeep = '0;
    s_pts_tlast = 1'b0;
    s_pts_tvalid = 1'b0;
    m_vox_tready = 1'b0;
    m_spl_tready = 1'b0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    errors = 0;
    cycle = 0;
    pclk_cycle = 0;
    ready_after_reset = -1;
    if (core_edge_level.size() == 0) begin
      core_edge_clk.push_back(0);
      core_edge_pclk.push_back(0);
      core_edge_level.push_back(1'b0);
    end
    if (apb_edge_level.size() == 0) begin
      apb_edge_pclk.push_back(0);
      apb_edge_level.push_back(1'b0);
    end
    judging = 1'b0;
    apb_judging = 1'b0;
    x_judging = 1'b0;
    depth = 32;
    gap_percent = 0;
    pts_taken = 1'b0;
    beats_accepted = 0;
    vox_ready_percent = 100;
    spl_ready_percent = 100;
    vox_ready_period = 0;
    spl_ready_period = 0;
    vox_stall = 1'b0;
    spl_stall = 1'b0;
    burst_length = 0;
    vox_burst_on = 1'b1;
    spl_burst_on = 1'b1;
    vox_burst_left = 0;
    spl_burst_left = 0;
    frames_checked = 0;
    apply_flight = 1'b0;
    scan_mode_during_reset = 1'b0;
    odd_spill_frames = 0;
    last_vox = new();
    last_spl = new();
    clear_scoreboard();
    measure_start();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    stim.reseed(seed);
    noise_state = 64'h2545_f491_4f6c_dd1d ^ longint'(seed);
    ready_state = 64'h1405_7b7e_f767_814f ^ longint'(seed);
    for (int i = 0; i < 4; i++) begin
      void'(next_noise());
      void'(ready_percent_draw());
    end
    if (!stim.steer_complete) fail("the bank and set fold has no full basis");
    $display("test %s seed %0d", test_name, seed);

    // nothing is judged before the resets have had two edges of their clocks
    fork
      begin
        repeat (2) @(posedge clk);
        judging = 1'b1;
      end
      begin
        repeat (2) @(posedge pclk);
        apb_judging = 1'b1;
      end
    join
    hold_reset(RESET_PCLK_CYCLES);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    x_judging = 1'b1;

    apb_read(REG_ID, id);
    depth = int'(id[7:0]);
    if (id[31:16] != 16'h5646 || id[15:8] != 8'h00 || depth < 8 || depth > 40) fail($sformatf("ID reads %08h", id));
    if (depth < 8) depth = 8;
    shadow = reset_setting(depth);
    applied = shadow;
    in_use = {shadow};

    case (test_name)
      "workload": test_workload();
      "banks": test_banks();
      "window": test_window();
      "backpressure": test_backpressure();
      "config": test_config();
      "reset": test_reset();
      "sweep_core": test_sweep("core");
      "sweep_apb": test_sweep("apb");
      "sweep_both": test_sweep("both");
      "random": test_random(seed);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
