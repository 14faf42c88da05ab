module spill_compare_tb;
  import vsf_pkg::*;

  localparam int UNITS = 2;
  localparam int OLD = 0;
  localparam int NEW = 1;
  localparam int MIN_GAP = 4;
  localparam int RESET_MIN = 24;
  localparam int STUCK_LIMIT = 20000;

  // one random source for both units
  longint unsigned rng_state;

  function automatic int unsigned draw(int unsigned range);
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return range == 0 ? 0 : int'((rng_state >> 11) % longint'(range));
  endfunction

  function automatic logic [63:0] draw64();
    return {32'(draw(32'hffffffff)), 32'(draw(32'hffffffff))};
  endfunction

  // frame plan, shared by the units
  class frame_plan;
    int          group_size[$];
    int          group_stall[$];
    logic [63:0] voxel[$];
    int          group_first[$];
    int          end_delay;
    int          gap;
    int          reset_group;
    int          reset_delay;
    int          reset_length;

    function int words();
      return (voxel.size() + 1) / 2;
    endfunction

    // expected kept data and keep of word j
    function void word(int j, output logic [127:0] data, output logic [15:0] keep);
      if (2 * j + 1 < voxel.size()) begin
        data = {voxel[2*j+1], voxel[2*j]};
        keep = 16'hffff;
      end else begin
        data = {64'd0, voxel[2*j]};
        keep = 16'h00ff;
      end
    endfunction
  endclass

  class beat_log;
    logic [127:0] data[$];
    logic [15:0]  keep[$];
    bit           last[$];
  endclass

  frame_plan plan[$];

  // clock and ports
  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic         rst_n [UNITS];
  logic [3:0]   in_valid [UNITS];
  voxel_t       in_voxel [UNITS][4];
  logic         advance [UNITS];
  logic         ready [UNITS];
  logic         end_frame [UNITS];
  logic [127:0] tdata [UNITS];
  logic [15:0]  tkeep [UNITS];
  logic         tlast [UNITS];
  logic         tvalid [UNITS];
  logic         tready;

  vsf_spill_r14 u_old (
    .clk          (clk),
    .rst_n        (rst_n[OLD]),
    .test_en      (1'b0),
    .in_valid     (in_valid[OLD]),
    .in_voxel     (in_voxel[OLD]),
    .advance      (advance[OLD]),
    .ready        (ready[OLD]),
    .end_frame    (end_frame[OLD]),
    .m_spl_tdata  (tdata[OLD]),
    .m_spl_tkeep  (tkeep[OLD]),
    .m_spl_tlast  (tlast[OLD]),
    .m_spl_tvalid (tvalid[OLD]),
    .m_spl_tready (tready)
  );

  vsf_spill u_new (
    .clk          (clk),
    .rst_n        (rst_n[NEW]),
    .test_en      (1'b0),
    .in_valid     (in_valid[NEW]),
    .in_voxel     (in_voxel[NEW]),
    .advance      (advance[NEW]),
    .ready        (ready[NEW]),
    .end_frame    (end_frame[NEW]),
    .m_spl_tdata  (tdata[NEW]),
    .m_spl_tkeep  (tkeep[NEW]),
    .m_spl_tlast  (tlast[NEW]),
    .m_spl_tvalid (tvalid[NEW]),
    .m_spl_tready (tready)
  );

  // driver state per unit
  typedef enum int {GROUPS, END_WAIT, ENDING, GAP, RESET, DONE} phase_t;

  string  unit_name [UNITS] = '{"1.4", "1.5"};
  phase_t phase [UNITS];
  int     frame [UNITS];
  int     group [UNITS];
  int     wait_count [UNITS];
  bit     reset_armed [UNITS];
  int     reset_count [UNITS];
  longint last_progress [UNITS];

  // monitor state per unit
  bit           showing [UNITS];
  bit           show_after_end [UNITS];
  logic [127:0] show_data [UNITS];
  logic [15:0]  show_keep [UNITS];
  logic         show_last [UNITS];
  int           out_frame [UNITS];
  int           out_index [UNITS];
  int           pending [UNITS][$];
  bit           ended_empty [UNITS][$];
  bit           complete [UNITS][$];
  bit           cut [UNITS][$];
  beat_log      beats [UNITS][$];

  // global patterns
  int tready_mode;
  int tready_left;
  int tready_percent;
  int window_mode;
  int window_left;
  bit window_ready;

  // A word read from the fifo of 1.4 before end_frame has its tlast
  // decided, so one word not yet shown may still end in an empty beat.
  int allowed_pending [UNITS] = '{1, 0};

  // results
  longint cycle;
  int     errors;
  int     beats_compared;
  int     frames_compared;
  int     frames_cut;
  int     ending_differs;
  int     ready_low_cycles [UNITS];
  int     empty_endings [UNITS];
  int     word_endings [UNITS];
  int     lone_voxels;
  int     voxels_in [UNITS];
  int     most_inside [UNITS];
  int     full_frames [UNITS];
  bit     full_seen [UNITS];

  function automatic void fail(string text);
    if (errors == 0) begin
      $display("COMPARE FAIL cycle %0d: %s", cycle, text);
    end
    errors++;
  endfunction

  // stimulus
  function automatic void make_plan(int frames);
    int voxel_serial;
    voxel_serial = 0;
    for (int f = 0; f < frames; f++) begin
      frame_plan p;
      int shape;
      int groups;
      p = new();
      shape = int'(draw(10));
      case (shape)
        0: groups = 0;
        1: groups = 1 + int'(draw(3));
        2, 3: groups = 20 + int'(draw(60));
        4, 5: groups = 100 + int'(draw(300));
        default: groups = 5 + int'(draw(40));
      endcase
      for (int g = 0; g < groups; g++) begin
        int size;
        int stall;
        case (shape)
          1: size = int'(draw(2));
          4: size = 3 + int'(draw(2));
          5: size = int'(draw(5));
          default: size = int'(draw(5));
        endcase
        case (shape)
          4: stall = 0;
          2: stall = draw(4) == 0 ? int'(draw(12)) : 0;
          default: stall = int'(draw(3));
        endcase
        p.group_size.push_back(size);
        p.group_stall.push_back(stall);
        p.group_first.push_back(p.voxel.size());
        for (int k = 0; k < size; k++) begin
          p.voxel.push_back({draw64() & 64'hffffffff_00000000} | 64'(voxel_serial));
          voxel_serial++;
        end
      end
      p.end_delay = 1 + (draw(3) == 0 ? int'(draw(200)) : int'(draw(4)));
      p.gap = MIN_GAP + int'(draw(20));
      p.reset_group = -1;
      if (draw(8) == 0) begin
        p.reset_group = int'(draw(groups + 1));
        p.reset_delay = draw(2) == 0 ? int'(draw(4)) : int'(draw(300));
        p.reset_length = RESET_MIN + int'(draw(16));
      end
      plan.push_back(p);
    end
  endfunction

  function automatic void step_patterns();
    if (tready_left == 0) begin
      tready_mode = int'(draw(6));
      tready_left = 20 + int'(draw(400));
      tready_percent = 25 * (1 + int'(draw(3)));
      if (tready_mode == 3) tready_left = 150 + int'(draw(600));
    end
    tready_left--;
    case (tready_mode)
      0: tready = 1'b1;
      1: tready = 1'(cycle & 1);
      2: tready = draw(100) < tready_percent;
      3: tready = 1'b0;
      4: tready = 1'(cycle & 1);
      default: tready = 1'b1;
    endcase

    if (window_left == 0) begin
      window_mode = int'(draw(4));
      window_left = 10 + int'(draw(200));
    end
    window_left--;
    case (window_mode)
      0: window_ready = draw(100) < 70;
      1: window_ready = window_left % 50 > 40 ? 1'b0 : 1'b1;
      default: window_ready = 1'b1;
    endcase
  endfunction

  // the frame's outcome when its tlast beat is taken
  function automatic void close_frame(int u, int f);
    int words;
    words = plan[f].words();
    complete[u][f] = 1'b1;
    if (out_index[u] != words + (ended_empty[u][f] ? 1 : 0)) begin
      fail($sformatf("%s frame %0d ended after %0d beats with %0d words", unit_name[u], f, out_index[u], words));
    end
    if (pending[u][f] == 0 && !ended_empty[u][f]) begin
      fail($sformatf("%s frame %0d: every word was shown before end_frame, but a word carried tlast", unit_name[u], f));
    end
    if (ended_empty[u][f] && pending[u][f] > allowed_pending[u]) begin
      fail($sformatf("%s frame %0d: %0d words were still in the unit at end_frame, but an empty beat ended the frame",
                     unit_name[u], f, pending[u][f]));
    end
    if (ended_empty[u][f]) empty_endings[u]++;
    else word_endings[u]++;
  endfunction

  function automatic void take_beat(int u);
    int f;
    int j;
    int words;
    logic [127:0] data;
    logic [15:0] keep;
    logic [127:0] mask;
    f = out_frame[u];
    j = out_index[u];
    for (int b = 0; b < 16; b++) mask[8*b +: 8] = {8{tkeep[u][b]}};
    beats[u][f].data.push_back(tdata[u] & mask);
    beats[u][f].keep.push_back(tkeep[u]);
    beats[u][f].last.push_back(tlast[u]);

    if (f >= plan.size() || frame[u] < f) begin
      fail($sformatf("%s beat with no frame in flight (frame %0d)", unit_name[u], f));
      return;
    end
    words = plan[f].words();
    if (tlast[u] && !show_after_end[u]) begin
      fail($sformatf("%s frame %0d beat %0d carries tlast but was loaded before end_frame", unit_name[u], f, j));
    end
    if (tkeep[u] == 16'h0000) begin
      if (!tlast[u]) begin
        fail($sformatf("%s frame %0d beat %0d has no voxel and no tlast", unit_name[u], f, j));
      end else if (j != words) begin
        fail($sformatf("%s frame %0d: empty beat after %0d of %0d words", unit_name[u], f, j, words));
      end
      ended_empty[u][f] = 1'b1;
    end else if (j >= words) begin
      fail($sformatf("%s frame %0d beat %0d: the frame has only %0d words", unit_name[u], f, j, words));
    end else begin
      plan[f].word(j, data, keep);
      if (tkeep[u] != keep || (tdata[u] & mask) != data) begin
        fail($sformatf("%s frame %0d beat %0d: got keep %h data %h, expected keep %h data %h",
                       unit_name[u], f, j, tkeep[u], tdata[u] & mask, keep, data));
      end
      if (tlast[u] && j != words - 1) begin
        fail($sformatf("%s frame %0d beat %0d carries tlast before the last word", unit_name[u], f, j));
      end
      if (j == words - 1 && !tlast[u] && pending[u][f] > allowed_pending[u]) begin
        fail($sformatf("%s frame %0d: the last word came without tlast, though %0d words were in the unit at end_frame",
                       unit_name[u], f, pending[u][f]));
      end
      if (keep == 16'h00ff && !tlast[u]) begin
        fail($sformatf("%s frame %0d: the lone last voxel came without tlast", unit_name[u], f));
      end
      if (keep == 16'h00ff && u == NEW) lone_voxels++;
    end
    out_index[u]++;
    if (tlast[u]) begin
      close_frame(u, f);
      out_frame[u]++;
      out_index[u] = 0;
    end
  endfunction

  // frames in the same order on both units, with cycles ignored
  function automatic void compare_frames();
    for (int f = 0; f < plan.size(); f++) begin
      int common;
      bit both;
      both = complete[OLD][f] && complete[NEW][f];
      if (!both && !(cut[OLD][f] || cut[NEW][f])) begin
        fail($sformatf("frame %0d was neither completed nor cut by a reset on both units", f));
        continue;
      end
      common = beats[OLD][f].data.size() < beats[NEW][f].data.size() ? beats[OLD][f].data.size() : beats[NEW][f].data.size();
      for (int j = 0; j < common; j++) begin
        bit last_differs;
        if (beats[OLD][f].keep[j] != beats[NEW][f].keep[j] || beats[OLD][f].data[j] != beats[NEW][f].data[j]) begin
          fail($sformatf("frame %0d beat %0d differs: 1.4 keep %h data %h, 1.5 keep %h data %h", f, j,
                         beats[OLD][f].keep[j], beats[OLD][f].data[j], beats[NEW][f].keep[j], beats[NEW][f].data[j]));
          break;
        end
        // tlast may move from an empty beat to the last word only
        last_differs = beats[OLD][f].last[j] != beats[NEW][f].last[j];
        if (last_differs && !(both && j == common - 1)) begin
          fail($sformatf("frame %0d beat %0d: tlast %0d on 1.4, %0d on 1.5", f, j, beats[OLD][f].last[j], beats[NEW][f].last[j]));
          break;
        end
        beats_compared++;
      end
      if (both) begin
        int extra;
        extra = beats[OLD][f].data.size() - beats[NEW][f].data.size();
        if (extra > 1 || extra < -1 || (extra != 0 && ended_empty[OLD][f] == ended_empty[NEW][f])) begin
          fail($sformatf("frame %0d: %0d beats on 1.4, %0d on 1.5", f, beats[OLD][f].data.size(), beats[NEW][f].data.size()));
        end
        if (ended_empty[OLD][f] != ended_empty[NEW][f]) ending_differs++;
        frames_compared++;
      end else begin
        frames_cut++;
      end
    end
  endfunction

  function automatic void start_frame(int u);
    frame[u]++;
    voxels_in[u] = 0;
    full_seen[u] = 1'b0;
    last_progress[u] = cycle;
    group[u] = 0;
    if (frame[u] == plan.size()) begin
      phase[u] = DONE;
    end else if (plan[frame[u]].group_size.size() == 0) begin
      phase[u] = END_WAIT;
      wait_count[u] = plan[frame[u]].end_delay;
    end else begin
      phase[u] = GROUPS;
      wait_count[u] = plan[frame[u]].group_stall[0];
    end
  endfunction

  // per-cycle work, at the falling edge: sample, drive, then book the next rising edge
  task automatic step_unit(int u);
    bit transfer;
    bit took;
    bit offered;
    frame_plan p;

    if (tvalid[u] && rst_n[u]) begin
      if (!showing[u]) begin
        showing[u] = 1'b1;
        show_after_end[u] = end_frame[u];
        show_data[u] = tdata[u];
        show_keep[u] = tkeep[u];
        show_last[u] = tlast[u];
      end else if (show_keep[u] != tkeep[u] || show_last[u] != tlast[u]) begin
        fail($sformatf("%s beat changed while waiting", unit_name[u]));
      end
    end

    if (!ready[u] && rst_n[u] && phase[u] == GROUPS) ready_low_cycles[u]++;

    // words held_words the unit, from the ports
    if (phase[u] == GROUPS && out_frame[u] == frame[u]) begin
      int held_words;
      held_words = voxels_in[u] / 2 - out_index[u] - (showing[u] ? 1 : 0);
      if (held_words > most_inside[u]) most_inside[u] = held_words;
      if (held_words >= 128 && !full_seen[u]) begin
        full_seen[u] = 1'b1;
        full_frames[u]++;
      end
    end

    // reset in flight
    if (phase[u] != RESET && phase[u] != DONE && reset_armed[u]) begin
      if (reset_count[u] == 0) begin
        reset_armed[u] = 1'b0;
        cut[u][frame[u]] = 1'b1;
        phase[u] = RESET;
        wait_count[u] = plan[frame[u]].reset_length;
        showing[u] = 1'b0;
        out_frame[u] = frame[u] + 1;
        out_index[u] = 0;
      end else begin
        reset_count[u]--;
      end
    end

    // drive
    in_valid[u] = '0;
    for (int k = 0; k < 4; k++) in_voxel[u][k] = draw64();
    rst_n[u] = phase[u] != RESET;
    advance[u] = ready[u] && window_ready;
    offered = 1'b0;
    if (phase[u] == GROUPS) begin
      p = plan[frame[u]];
      if (wait_count[u] > 0) begin
        wait_count[u]--;
      end else begin
        offered = 1'b1;
        for (int k = 0; k < p.group_size[group[u]]; k++) begin
          in_valid[u][k] = 1'b1;
          in_voxel[u][k] = p.voxel[p.group_first[group[u]] + k];
        end
      end
    end
    if (phase[u] == END_WAIT) begin
      if (wait_count[u] > 0) begin
        wait_count[u]--;
      end else begin
        phase[u] = ENDING;
        pending[u][frame[u]] = plan[frame[u]].words() - out_index[u] - (showing[u] ? 1 : 0);
        if (plan[frame[u]].reset_group == plan[frame[u]].group_size.size()) begin
          reset_armed[u] = 1'b1;
          reset_count[u] = plan[frame[u]].reset_delay;
        end
      end
    end
    end_frame[u] = phase[u] == ENDING;

    // the next rising edge
    transfer = tvalid[u] && tready && rst_n[u];
    took = offered && advance[u] && rst_n[u];
    if (transfer) begin
      showing[u] = 1'b0;
      last_progress[u] = cycle;
      take_beat(u);
      if (tlast[u] && phase[u] == ENDING && out_frame[u] == frame[u] + 1) begin
        reset_armed[u] = 1'b0;
        phase[u] = GAP;
        wait_count[u] = plan[frame[u]].gap;
      end
    end
    if (took) begin
      last_progress[u] = cycle;
      voxels_in[u] += plan[frame[u]].group_size[group[u]];
      if (plan[frame[u]].reset_group == group[u]) begin
        reset_armed[u] = 1'b1;
        reset_count[u] = plan[frame[u]].reset_delay;
      end
      group[u]++;
      if (group[u] == plan[frame[u]].group_size.size()) begin
        phase[u] = END_WAIT;
        wait_count[u] = plan[frame[u]].end_delay;
      end else begin
        wait_count[u] = plan[frame[u]].group_stall[group[u]];
      end
    end

    // between frames
    if (phase[u] == RESET) begin
      if (wait_count[u] > 0) begin
        wait_count[u]--;
      end else begin
        phase[u] = GAP;
        wait_count[u] = frame[u] < 0 ? MIN_GAP : plan[frame[u]].gap;
      end
    end else if (phase[u] == GAP) begin
      if (wait_count[u] > 0) begin
        wait_count[u]--;
      end else begin
        start_frame(u);
      end
    end
  endtask

  initial begin
    int seed;
    int frames;
    string summary;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("frames=%d", frames)) frames = 2000;
    if ($test$plusargs("old_ending")) allowed_pending[NEW] = 1;
    rng_state = 64'h9e3779b97f4a7c15 ^ longint'(seed) * 64'd2654435761;
    void'(draw(1));
    make_plan(frames);

    for (int u = 0; u < UNITS; u++) begin
      for (int f = 0; f < frames; f++) begin
        beat_log log;
        log = new();
        beats[u].push_back(log);
        pending[u].push_back(-1);
        ended_empty[u].push_back(1'b0);
        complete[u].push_back(1'b0);
        cut[u].push_back(1'b0);
      end
      // start in reset
      phase[u] = RESET;
      frame[u] = -1;
      wait_count[u] = RESET_MIN;
      showing[u] = 1'b0;
      out_frame[u] = 0;
      out_index[u] = 0;
      reset_armed[u] = 1'b0;
      rst_n[u] = 1'b0;
      in_valid[u] = '0;
      advance[u] = 1'b0;
      end_frame[u] = 1'b0;
      last_progress[u] = 0;
    end
    tready = 1'b0;
    tready_left = 0;
    window_left = 0;
    cycle = 0;

    while (!(phase[OLD] == DONE && phase[NEW] == DONE) && errors == 0) begin
      @(negedge clk);
      cycle++;
      step_patterns();
      for (int u = 0; u < UNITS; u++) begin
        if (cycle - last_progress[u] > STUCK_LIMIT) begin
          fail($sformatf("%s made no progress for %0d cycles in frame %0d", unit_name[u], STUCK_LIMIT, frame[u]));
        end
        step_unit(u);
      end
    end

    // nothing may follow the last frame
    tready = 1'b1;
    if (errors == 0) repeat (200) begin
      @(negedge clk);
      for (int u = 0; u < UNITS; u++) begin
        if (tvalid[u]) fail($sformatf("%s sent a beat after the last frame", unit_name[u]));
      end
    end

    if (errors == 0) compare_frames();
    if (errors == 0 && (beats_compared == 0 || frames_compared == 0)) begin
      fail("nothing was compared");
    end
    summary = $sformatf("most words inside %0d/%0d, frames with 128 or more %0d/%0d, ready low %0d/%0d cycles, endings word/empty 1.4 %0d/%0d 1.5 %0d/%0d, differing %0d, cut %0d, lone %0d",
                      most_inside[OLD], most_inside[NEW], full_frames[OLD], full_frames[NEW],
                      ready_low_cycles[OLD], ready_low_cycles[NEW], word_endings[OLD], empty_endings[OLD],
                      word_endings[NEW], empty_endings[NEW], ending_differs, frames_cut, lone_voxels);
    if (errors == 0) begin
      $display("COMPARE PASS spill seed %0d: %0d beats, %0d frames compared in %0d cycles (%s)",
               seed, beats_compared, frames_compared, cycle, summary);
      $finish;
    end else begin
      $display("COMPARE FAIL spill seed %0d: %0d errors (%s)", seed, errors, summary);
      $fatal(1, "spill comparison failed");
    end
  end

endmodule
