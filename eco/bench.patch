diff -ruN a/tb/vsf_stimulus_pkg.sv b/tb/vsf_stimulus_pkg.sv
--- a/tb/vsf_stimulus_pkg.sv
+++ b/tb/vsf_stimulus_pkg.sv
@@ -22,6 +22,13 @@
     logic [41:0] codes[$];
     logic [41:0] steer[1024];
     bit steer_complete;
+    longint unsigned blank_state;
+
+    // voxels that a directed frame must give, by code; a count of 0 means that nothing is sent
+    int want_count[logic [41:0]];
+    int want_sum[logic [41:0]];
+    logic [7:0] want_flags[logic [41:0]];
+    int next_slot;
 
     function new(int seed);
       reseed(seed);
@@ -31,6 +38,7 @@
     function void reseed(int seed);
       state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed);
       for (int i = 0; i < 4; i++) void'(next());
+      blank_state = 64'h6a09_e667_f3bc_c908 ^ longint'(seed);
     endfunction
 
     // random numbers
@@ -680,6 +688,229 @@
       for (int i = 0; i < count; i++) codes.push_back(code_in(i % 8 == 2 ? 3 : i % 8, (5 * i) % 128, {7'd0, 35'(next())}));
     endfunction
 
+    // points with no return
+
+    function int present_points(int first);
+      int n;
+      n = 0;
+      for (int i = first; i < beats.size(); i++) begin
+        for (int l = 0; l < 4; l++) if (beats[i].keep[8*l +: 8] == 8'hff) n++;
+      end
+      return n;
+    endfunction
+
+    function int no_return_points(int first);
+      int n;
+      n = 0;
+      for (int i = first; i < beats.size(); i++) begin
+        for (int l = 0; l < 4; l++) begin
+          if (beats[i].keep[8*l +: 8] == 8'hff && beats[i].data[64*l+56 +: 8] == 8'h00) n++;
+        end
+      end
+      return n;
+    endfunction
+
+    // Clears the flags of about one point in share from beat first on. The draws come from a
+    // source of their own, so a seed still gives the same frames as before apart from the flags.
+    function void blank_flags(int first, int share);
+      for (int i = first; i < beats.size(); i++) begin
+        for (int l = 0; l < 4; l++) begin
+          blank_state ^= blank_state << 13;
+          blank_state ^= blank_state >> 7;
+          blank_state ^= blank_state << 17;
+          if (blank_state % longint'(share) == 0) beats[i].data[64*l+56 +: 8] = 8'h00;
+        end
+      end
+    endfunction
+
+    function void want_clear();
+      want_count.delete();
+      want_sum.delete();
+      want_flags.delete();
+      next_slot = 0;
+    endfunction
+
+    // a code in a bank and set that no other code of the frame uses
+    function logic [41:0] own_code();
+      logic [41:0] code;
+      code = code_in(next_slot % 8, (next_slot / 8) % 128, random_code());
+      next_slot++;
+      want_count[code] = 0;
+      want_sum[code] = 0;
+      want_flags[code] = 8'h00;
+      return code;
+    endfunction
+
+    // a present point of an own code, which adds to the wanted voxel only when it has a flag set
+    function logic [63:0] noted_point(logic [41:0] code, logic [7:0] intensity, logic [7:0] flags);
+      if (flags != 8'h00) begin
+        want_count[code]++;
+        want_sum[code] += int'(intensity);
+        want_flags[code] |= flags;
+      end
+      return point_at(code, intensity, flags);
+    endfunction
+
+    // one point with no return alone in each lane, then beside three kept points, then in all four lanes
+    function void lone_no_return();
+      for (int l = 0; l < 4; l++) begin
+        logic [63:0] lane[4];
+        for (int k = 0; k < 4; k++) lane[k] = 64'(next());
+        lane[l] = noted_point(own_code(), 8'(next()), 8'h00);
+        add(lane[0], lane[1], lane[2], lane[3], 4'(1 << l));
+      end
+      for (int l = 0; l < 4; l++) begin
+        logic [63:0] lane[4];
+        for (int k = 0; k < 4; k++) lane[k] = noted_point(own_code(), 8'(next()), k == l ? 8'h00 : 8'(1 << below(8)));
+        add(lane[0], lane[1], lane[2], lane[3], 4'b1111);
+      end
+      add(noted_point(own_code(), 8'hff, 8'h00), noted_point(own_code(), 8'hff, 8'h00),
+          noted_point(own_code(), 8'hff, 8'h00), noted_point(own_code(), 8'hff, 8'h00), 4'b1111);
+      mark_last();
+    endfunction
+
+    // Kept points and points with no return of one code in the same beat, for every choice of
+    // lanes with no return. Their intensity is 255 and the kept ones are 20 or less, so a point
+    // with no return that reaches the merge moves the mean as well as the count.
+    function void shared_no_return();
+      for (int none = 0; none < 16; none++) begin
+        logic [41:0] code;
+        logic [63:0] lane[4];
+        code = own_code();
+        for (int l = 0; l < 4; l++) begin
+          lane[l] = none[l] ? noted_point(code, 8'hff, 8'h00) : noted_point(code, 8'(below(21)), 8'(1 << below(8)));
+        end
+        add(lane[0], lane[1], lane[2], lane[3], 4'b1111, below(3));
+      end
+
+      // two codes a beat in random lanes, each lane with no return one time in two
+      for (int i = 0; i < 24; i++) begin
+        logic [41:0] pair[2];
+        logic [63:0] lane[4];
+        pair[0] = own_code();
+        pair[1] = own_code();
+        for (int l = 0; l < 4; l++) begin
+          lane[l] = noted_point(pair[below(2)], below(2) == 0 ? 8'hff : 8'(below(21)),
+                                below(2) == 0 ? 8'h00 : 8'(1 << below(8)));
+        end
+        add(lane[0], lane[1], lane[2], lane[3], 4'b1111);
+      end
+
+      // a code kept, then given four points with no return in the next beat, then kept again
+      begin
+        logic [41:0] code;
+        logic [63:0] point;
+        code = own_code();
+        single(noted_point(code, 8'd10, 8'h04));
+        point = noted_point(code, 8'hff, 8'h00);
+        add(point, point, point, point, 4'b1111);
+        add(64'(next()), 64'(next()), 64'(next()), noted_point(code, 8'd12, 8'h08), 4'b1000);
+      end
+      mark_last();
+    endfunction
+
+    // At MIN_COUNT 2, codes with one kept point and one to three points with no return in the
+    // same beat are whole voxels of one point and are dropped. Codes with two kept points are sent.
+    function void single_kept(int codes_per_kind);
+      for (int i = 0; i < codes_per_kind; i++) begin
+        for (int kept = 1; kept <= 2; kept++) begin
+          logic [41:0] code;
+          logic [63:0] lane[4];
+          int none;
+          code = own_code();
+          none = between(1, 4 - kept);
+          for (int l = 0; l < 4; l++) lane[l] = 64'(next());
+          for (int l = 0; l < kept + none; l++) begin
+            lane[l] = noted_point(code, l < none ? 8'hff : 8'(next()), l < none ? 8'h00 : 8'(1 << below(8)));
+          end
+          add(lane[0], lane[1], lane[2], lane[3], 4'((1 << (kept + none)) - 1));
+        end
+      end
+      mark_last();
+    endfunction
+
+    // every single flag bit alone in each lane, then 0x01 and 0x80 side by side and 0xff
+    function void single_flags();
+      for (int bit_index = 0; bit_index < 8; bit_index++) begin
+        for (int l = 0; l < 4; l++) begin
+          logic [63:0] lane[4];
+          for (int k = 0; k < 4; k++) lane[k] = 64'(next());
+          lane[l] = noted_point(own_code(), 8'(next()), 8'(1 << bit_index));
+          add(lane[0], lane[1], lane[2], lane[3], 4'(1 << l));
+        end
+      end
+      for (int i = 0; i < 4; i++) begin
+        add(noted_point(own_code(), 8'(next()), i[0] ? 8'h80 : 8'h01), noted_point(own_code(), 8'(next()), i[0] ? 8'h01 : 8'h80),
+            noted_point(own_code(), 8'(next()), i[1] ? 8'h80 : 8'h01), noted_point(own_code(), 8'(next()), 8'hff), 4'b1111);
+      end
+      mark_last();
+    endfunction
+
+    // A frame of count beats whose present points all have no return. Every fourth beat has a
+    // lane group that is not all ones, and such a point counts neither as a point nor as clipped.
+    function void no_return_frame(int count);
+      for (int i = 0; i < count; i++) begin
+        logic [63:0] lane[4];
+        for (int l = 0; l < 4; l++) lane[l] = noted_point(own_code(), 8'(next()), 8'h00);
+        add(lane[0], lane[1], lane[2], lane[3], 4'b1111);
+        if (i % 4 == 3) beats[$].keep[8*below(4) +: 8] = 8'h7f;
+      end
+      mark_last();
+    endfunction
+
+    // Count codes with the top bit clear, each in a set of its own and evicted in the frame by a
+    // code of its set with the top bit set, so that the window holds count entries of the open
+    // frame and the flush adds count larger codes. The held codes are left in codes, and the
+    // tlast beat, which carries no point, comes pause cycles after the last eviction.
+    function void held_entries(int count, int pause);
+      logic [41:0] later[$];
+      codes.delete();
+      for (int i = 0; i < count; i++) begin
+        codes.push_back(code_in(i % 8, 64 + i / 8, {1'b0, 41'(next())}));
+        later.push_back(code_in(i % 8, 64 + i / 8, {1'b1, 41'(next())}));
+      end
+      foreach (codes[i]) single(random_point(codes[i]));
+      foreach (later[i]) single(random_point(later[i]));
+      beats.push_back(make_beat(64'(next()), 64'(next()), 64'(next()), 64'(next()), 4'b0000, 1'b1, pause));
+    endfunction
+
+    function void noted_code(logic [41:0] code);
+      want_count[code] = 0;
+      want_sum[code] = 0;
+      want_flags[code] = 8'h00;
+    endfunction
+
+    // A frame on the codes left in codes. Without kept, count points with no return, four a beat,
+    // with a partial lane group in every fourth beat. With kept, one beat for each of count codes
+    // that mixes kept points of intensity 20 or less with points of no return of intensity 255,
+    // and a last beat of points with no return only.
+    function void on_held_codes(bit kept, int count);
+      foreach (codes[i]) noted_code(codes[i]);
+      if (!kept) begin
+        for (int i = 0; i < count; i += 4) begin
+          logic [63:0] lane[4];
+          for (int l = 0; l < 4; l++) lane[l] = noted_point(codes[(i + l) % codes.size()], 8'hff, 8'h00);
+          add(lane[0], lane[1], lane[2], lane[3], 4'b1111);
+          if (i % 16 == 12) beats[$].keep[8*below(4) +: 8] = 8'h7f;
+        end
+      end else begin
+        for (int i = 0; i < count; i++) begin
+          logic [41:0] code;
+          logic [63:0] lane[4];
+          logic [3:0] kept_lanes;
+          code = codes[i % codes.size()];
+          kept_lanes = 4'(between(1, 14));
+          for (int l = 0; l < 4; l++) begin
+            lane[l] = kept_lanes[l] ? noted_point(code, 8'(below(21)), 8'(1 << below(8))) : noted_point(code, 8'hff, 8'h00);
+          end
+          add(lane[0], lane[1], lane[2], lane[3], 4'b1111);
+        end
+        add(noted_point(codes[0], 8'hff, 8'h00), noted_point(codes[1 % codes.size()], 8'hff, 8'h00),
+            noted_point(codes[2 % codes.size()], 8'hff, 8'h00), noted_point(codes[3 % codes.size()], 8'hff, 8'h00), 4'b1111);
+      end
+      mark_last();
+    endfunction
+
     function setting_t random_setting(int depth);
       setting_t s;
       s = reset_setting(depth);
diff -ruN a/tb/vsf_tb.sv b/tb/vsf_tb.sv
--- a/tb/vsf_tb.sv
+++ b/tb/vsf_tb.sv
@@ -1271,6 +1271,7 @@
     measure_start();
     stim.scan(0, 512);
     stim.scan(512, 512);
+    if (stim.no_return_points(0) != 0) fail($sformatf("workload has %0d points with no return", stim.no_return_points(0)));
     wait_idle();
     rate = measured_rate();
     spill_fraction = real'(window_spilled) / real'(window_emitted + window_spilled);
@@ -2622,10 +2623,15 @@
   task automatic test_random(int seed);
     int frames;
     bit resets;
+    int points;
+    int no_return;
     resets = seed % 3 == 0;
     frames = 24;
+    points = 0;
+    no_return = 0;
     for (int frame = 0; frame < frames; frame++) begin
       int shape;
+      int first;
       if (stim.below(3) == 0) begin
         wait_idle();
         use_setting(stim.random_setting(depth));
@@ -2635,6 +2641,7 @@
       spl_ready_percent = (stim.below(3) == 0) ? 100 : stim.between(5, 100);
       burst_length = (stim.below(4) == 0) ? stim.between(20, 300) : 0;
       shape = stim.below(8);
+      first = stim.beats.size();
       case (shape)
         0: stim.last_empty();
         1: stim.cluster(stim.between(1, 4), 4, 4, 4, 70);
@@ -2647,6 +2654,9 @@
         end
         default: stim.cluster(stim.between(200, 800), stim.between(8, 24), stim.between(8, 24), stim.between(8, 24), 100, 100);
       endcase
+      stim.blank_flags(first, 16);
+      points += stim.present_points(first);
+      no_return += stim.no_return_points(first);
 
       // an apply in mid-frame reaches the next frame
       if (stim.below(4) == 0 && stim.beats.size() > 40) begin
@@ -2675,12 +2685,409 @@
     spl_ready_percent = 100;
     burst_length = 0;
     check_counters();
+    $display("random: %0d of %0d points with no return", no_return, points);
+    if (no_return == 0) fail("no random point had all its flags clear");
+  endtask
+
+  // points with no return
+
+  logic [31:0] clipped_before;
+  logic [31:0] dropped_before;
+  int vox_frames_before;
+  int spl_frames_before;
+  int checked_before;
+
+  task automatic read_clipped(output logic [31:0] clipped, output logic [31:0] dropped);
+    logic [31:0] points;
+    apb_read(REG_COUNT_POINTS, points);
+    apb_read(REG_COUNT_CLIPPED, clipped);
+    apb_read(REG_COUNT_DROPPED, dropped);
+  endtask
+
+  // taken while idle, before the frames are queued
+  task automatic frames_begin();
+    wait_idle();
+    read_clipped(clipped_before, dropped_before);
+    vox_frames_before = vox_frames_out;
+    spl_frames_before = spl_frames_out;
+    checked_before = frames_checked;
+    stim.want_clear();
+  endtask
+
+  // COUNT_CLIPPED must grow by the points with no return, and each frame must end with exactly
+  // one tlast beat on each stream. These checks do not use the model.
+  task automatic frames_end(string name, int frames, int clipped, int dropped = 0);
+    logic [31:0] clipped_now;
+    logic [31:0] dropped_now;
+    wait_idle();
+    read_clipped(clipped_now, dropped_now);
+    if (clipped_now - clipped_before != 32'(clipped)) begin
+      fail($sformatf("%s: COUNT_CLIPPED grew by %0d, expected %0d", name, clipped_now - clipped_before, clipped));
+    end
+    if (dropped_now - dropped_before != 32'(dropped)) begin
+      fail($sformatf("%s: COUNT_DROPPED grew by %0d, expected %0d", name, dropped_now - dropped_before, dropped));
+    end
+    if (vox_frames_out - vox_frames_before != frames || spl_frames_out - spl_frames_before != frames) begin
+      fail($sformatf("%s: %0d frames gave %0d tlast beats on m_vox and %0d on m_spl", name, frames,
+                     vox_frames_out - vox_frames_before, spl_frames_out - spl_frames_before));
+    end
+    if (frames_checked - checked_before != frames) begin
+      fail($sformatf("%s: %0d frames checked, expected %0d", name, frames_checked - checked_before, frames));
+    end
+    $display("%s: %0d points with no return clipped", name, clipped);
+  endtask
+
+  // The last frame against the voxels that the stimulus noted, with every code in a set of its
+  // own. A code whose kept points are fewer than min_count is a whole voxel that is dropped.
+  function automatic int check_wanted(string name, int min_count);
+    logic [63:0] words[$];
+    int records[logic [41:0]];
+    logic [63:0] found[logic [41:0]];
+    int dropped;
+    words = {last_vox.item, last_spl.item};
+    foreach (words[i]) begin
+      logic [41:0] code;
+      code = words[i][41:0];
+      if (!stim.want_count.exists(code)) begin
+        fail($sformatf("%s: voxel of a code that the frame never held: %s", name, voxel_text(words[i])));
+      end else begin
+        records[code] = records.exists(code) ? records[code] + 1 : 1;
+        found[code] = words[i];
+      end
+    end
+    dropped = 0;
+    foreach (stim.want_count[code]) begin
+      int count;
+      count = stim.want_count[code];
+      if (count == 0 || count < min_count) begin
+        if (count > 0) dropped++;
+        if (records.exists(code)) fail($sformatf("%s: %s was sent, %0d kept points expected no voxel", name, voxel_text(found[code]), count));
+      end else if (!records.exists(code)) begin
+        fail($sformatf("%s: code %011h with %0d kept points sent nothing", name, code, count));
+      end else if (records[code] != 1) begin
+        fail($sformatf("%s: code %011h sent %0d records, expected one", name, code, records[code]));
+      end else if (found[code] != voxel_word(code, stim.want_sum[code], count, stim.want_flags[code])) begin
+        fail($sformatf("%s: %s, expected %s", name, voxel_text(found[code]),
+                       voxel_text(voxel_word(code, stim.want_sum[code], count, stim.want_flags[code]))));
+      end
+    end
+    return dropped;
+  endfunction
+
+  // directed frames, one case a frame
+  task automatic test_no_return();
+    setting_t s;
+    int clipped;
+    int dropped;
+    gap_percent = 0;
+    vox_ready_percent = 100;
+    spl_ready_percent = 100;
+    s = unit_setting();
+    use_setting(s);
+
+    frames_begin();
+    stim.lone_no_return();
+    clipped = stim.no_return_points(0);
+    wait_idle();
+    void'(check_wanted("lanes", 1));
+    frames_end("lanes", 1, clipped);
+
+    frames_begin();
+    stim.shared_no_return();
+    clipped = stim.no_return_points(0);
+    wait_idle();
+    void'(check_wanted("shared codes", 1));
+    frames_end("shared codes", 1, clipped);
+
+    frames_begin();
+    stim.single_flags();
+    clipped = stim.no_return_points(0);
+    if (clipped != 0) fail("single flag frame holds points with no return");
+    wait_idle();
+    void'(check_wanted("single flags", 1));
+    frames_end("single flags", 1, 0);
+
+    // frames of points with no return alone: long, one beat with tlast, and an empty frame after
+    frames_begin();
+    stim.no_return_frame(64);
+    clipped = stim.no_return_points(0);
+    wait_idle();
+    if (last_vox.item.size() + last_spl.item.size() != 0) fail("a frame of points with no return sent voxels");
+    frames_end("no return only", 1, clipped);
+    frames_begin();
+    stim.no_return_frame(1);
+    clipped = stim.no_return_points(0);
+    stim.last_empty();
+    wait_idle();
+    frames_end("no return in the tlast beat", 2, clipped);
+
+    // box-clipped points with no return count once
+    s.box_min[0] = 14'd8192;
+    use_setting(s);
+    frames_begin();
+    stim.no_return_frame(32);
+    clipped = stim.present_points(0);
+    wait_idle();
+    frames_end("no return outside the box", 1, clipped);
+
+    s = unit_setting();
+    s.min_count = 10'd2;
+    use_setting(s);
+    frames_begin();
+    stim.single_kept(24);
+    clipped = stim.no_return_points(0);
+    wait_idle();
+    dropped = check_wanted("one kept point at MIN_COUNT 2", 2);
+    if (dropped != 24) fail($sformatf("single kept frame has %0d whole voxels of one point, expected 24", dropped));
+    frames_end("one kept point at MIN_COUNT 2", 1, clipped, dropped);
+
+    // the same cases again at an emit level of 4, with both outputs slow
+    s = unit_setting();
+    s.emit_level = 6'd4;
+    use_setting(s);
+    vox_ready_percent = 30;
+    spl_ready_percent = 30;
+    frames_begin();
+    stim.lone_no_return();
+    clipped = stim.no_return_points(0);
+    wait_idle();
+    void'(check_wanted("lanes, slow outputs", 1));
+    frames_end("lanes, slow outputs", 1, clipped);
+    frames_begin();
+    stim.shared_no_return();
+    clipped = stim.no_return_points(0);
+    wait_idle();
+    void'(check_wanted("shared codes, slow outputs", 1));
+    frames_end("shared codes, slow outputs", 1, clipped);
+    vox_ready_percent = 100;
+    spl_ready_percent = 100;
+    check_counters();
+  endtask
+
+  // A core reset cuts a frame, and the first beat accepted after it holds points with no return,
+  // or only kept points when the cut frame had no return at all. The beats are queued once the
+  // core is surely in reset, so they wait at the input for s_pts_tready.
+  task automatic no_return_after_reset(bit none_first);
+    int clipped;
+    longint rise;
+    logic [31:0] value;
+    logic [31:0] unused;
+    stim.cluster(300, 40, 40, 20);
+    stim.beats[$].last = 1'b0;
+    stim.blank_flags(0, none_first ? 8 : 1);
+    wait_sent();
+    fork
+      pulse_reset(1'b1, 1'b0);
+      begin
+        wait (!rst_n);
+        repeat (4) @(posedge clk);
+        stim.want_clear();
+        if (none_first) stim.lone_no_return();
+        else stim.single_flags();
+        stim.beats[$].last = 1'b0;
+        stim.shared_no_return();
+        clipped = stim.no_return_points(0);
+      end
+    join
+    measure_start();
+    wait_idle();
+    rise = last_edge(core_edge_clk, core_edge_level, 1'b1);
+    if (window_first - rise != ready_after_reset) begin
+      fail($sformatf("first beat after the core reset taken %0d cycles after rst_n rose, s_pts_tready rose after %0d",
+                     window_first - rise, ready_after_reset));
+    end
+    void'(check_wanted(none_first ? "no return after a core reset" : "kept after a core reset", 1));
+    read_clipped(value, unused);
+    if (value != 32'(clipped)) fail($sformatf("COUNT_CLIPPED %0d after a core reset, expected %0d", value, clipped));
+    check_counters();
+  endtask
+
+  task automatic test_no_return_load();
+    setting_t s;
+    int clipped;
+    gap_percent = 0;
+    s = unit_setting();
+    use_setting(s);
+    vox_ready_percent = 70;
+    spl_ready_percent = 70;
+    no_return_after_reset(1'b1);
+    no_return_after_reset(1'b0);
+
+    // mid-traffic, both outputs slow with runs of stall, then both stalled outright
+    s.emit_level = 6'd4;
+    use_setting(s);
+    vox_ready_percent = 30;
+    spl_ready_percent = 40;
+    burst_length = 300;
+    frames_begin();
+    stim.cluster(1500, 64, 64, 8);
+    stim.descending(256, 2);
+    stim.blank_flags(0, 4);
+    clipped = stim.no_return_points(0);
+    wait_beats(beats_accepted + 600);
+    vox_stall = 1'b1;
+    spl_stall = 1'b1;
+    repeat (3000) @(posedge clk);
+    vox_stall = 1'b0;
+    spl_stall = 1'b0;
+    frames_end("back-pressure", 2, clipped);
+    burst_length = 0;
+
+    // the scan with one point in sixteen without return, half-ready outputs
+    vox_ready_percent = 50;
+    spl_ready_percent = 50;
+    use_setting(scan_setting());
+    frames_begin();
+    stim.scan(0, 128);
+    stim.blank_flags(0, 16);
+    clipped = stim.no_return_points(0);
+    frames_end("scan", 1, clipped);
+
+    // with aging on, where the frame is checked for conservation
+    s = unit_setting();
+    s.age_enable = 1'b1;
+    s.age_tick = 16'd64;
+    s.age_limit = 8'd2;
+    use_setting(s);
+    frames_begin();
+    stim.cluster(800, 32, 32, 4);
+    stim.blank_flags(0, 4);
+    clipped = stim.no_return_points(0);
+    wait_beats(beats_accepted + 300);
+    vox_stall = 1'b1;
+    spl_stall = 1'b1;
+    repeat (1500) @(posedge clk);
+    vox_stall = 1'b0;
+    spl_stall = 1'b0;
+    frames_end("aging", 1, clipped);
+    vox_ready_percent = 100;
+    spl_ready_percent = 100;
+    check_counters();
+  endtask
+
+  // frames behind entries held in the window
+
+  // a quarter period after a clk edge, once the monitors have scored it and before the drivers move
+  task automatic after_edge();
+    @(posedge clk);
+    #(clk_period / 4.0);
+  endtask
+
+  // The frame before holds EMIT_LEVEL evictions in the window when its tlast beat is taken, and
+  // the first beat of the frame behind is on the bus on the next edge, so it waits while the
+  // window drains. The window sends at most four voxels a cycle, so at least EMIT_LEVEL - 4 of
+  // those entries are still in it when the beat arrives. With stall set, m_vox is stalled for
+  // 2,000 cycles from the tlast edge.
+  task automatic behind_window(string name, bit kept, int count, bit stall);
+    bit held[logic [41:0]];
+    int entries;
+    int follow;
+    int clipped;
+    int sent;
+    int after;
+    int found;
+    longint accepted;
+    longint deadline;
+    int frames_base;
+    entries = depth - 4;
+    frames_begin();
+    stim.held_entries(entries, 300);
+    foreach (stim.codes[i]) held[stim.codes[i]] = 1'b1;
+    follow = stim.beats.size();
+    stim.want_clear();
+    stim.on_held_codes(kept, count);
+    follow = stim.beats.size() - follow;
+    clipped = stim.no_return_points(0);
+    if (clipped != stim.no_return_points(stim.beats.size() - follow)) fail($sformatf("%s: the frame before has points with no return", name));
+
+    // the tlast beat of the frame before
+    frames_base = frames_in;
+    deadline = cycle + 20000;
+    while (frames_in == frames_base && cycle < deadline) after_edge();
+    if (frames_in == frames_base) begin
+      fail($sformatf("%s: the tlast beat of the frame before was not taken", name));
+      return;
+    end
+    if (vox_frame.item.size() + spl_frame.item.size() != 0) begin
+      fail($sformatf("%s: %0d voxels left before the tlast beat, with %0d evictions at EMIT_LEVEL %0d", name,
+                     vox_frame.item.size() + spl_frame.item.size(), entries, entries));
+    end
+    if (stall) vox_stall = 1'b1;
+    accepted = beats_accepted;
+
+    // the frame behind arrives on the next edge, and the frame before is still open on m_vox
+    after_edge();
+    if (!s_pts_tvalid || stim.beats.size() != follow - 1) begin
+      fail($sformatf("%s: the first beat of the frame behind was not offered on the edge after the tlast beat", name));
+    end
+    if (beats_accepted != accepted) fail($sformatf("%s: the first beat of the frame behind was taken at once", name));
+    if (vox_frames_out != vox_frames_before) fail($sformatf("%s: m_vox_tlast of the frame before had left", name));
+    sent = vox_frame.item.size();
+    if (stall) begin
+      repeat (2000) @(posedge clk);
+      vox_stall = 1'b0;
+    end
+
+    // the frame behind starts only after one tlast beat on each stream
+    while (beats_accepted == accepted && cycle < deadline + 20000) after_edge();
+    if (beats_accepted == accepted) begin
+      fail($sformatf("%s: the frame behind was never taken", name));
+    end else if (vox_frames_out - vox_frames_before != 1 || spl_frames_out - spl_frames_before != 1
+                 || frames_checked - checked_before != 1) begin
+      fail($sformatf("%s: the frame behind started after %0d tlast beats on m_vox and %0d on m_spl, %0d frames checked, expected one each",
+                     name, vox_frames_out - vox_frames_before, spl_frames_out - spl_frames_before, frames_checked - checked_before));
+    end
+
+    // the held entries all leave on m_vox, at least EMIT_LEVEL - 4 of them after the frame behind arrived
+    found = 0;
+    after = 0;
+    foreach (last_vox.item[i]) begin
+      if (held.exists(last_vox.item[i][41:0])) begin
+        found++;
+        if (i >= sent) after++;
+      end
+    end
+    if (found != entries || after < entries - 4) begin
+      fail($sformatf("%s: %0d of %0d held entries left on m_vox, %0d after the frame behind arrived, expected all and %0d or more",
+                     name, found, entries, after, entries - 4));
+    end
+
+    wait_idle();
+    void'(check_wanted(name, 1));
+    if (!kept && last_vox.item.size() + last_spl.item.size() != 0) fail($sformatf("%s: a frame of points with no return sent voxels", name));
+    frames_end(name, 2, clipped);
+    $display("%s: %0d of %0d held entries still to leave when the frame behind arrived", name, after, entries);
+  endtask
+
+  task automatic test_no_return_window();
+    setting_t s;
+    gap_percent = 0;
+    vox_ready_percent = 100;
+    spl_ready_percent = 100;
+    s = unit_setting();
+    s.emit_level = 6'(depth - 4);
+    use_setting(s);
+    behind_window("no return behind held entries", 1'b0, 40, 1'b0);
+    behind_window("shared codes behind held entries", 1'b1, 20, 1'b0);
+    behind_window("no return behind a stalled window", 1'b0, 40, 1'b1);
+    behind_window("shared codes behind a stalled window", 1'b1, 20, 1'b1);
+
+    // slow outputs, and a frame behind of one beat with tlast
+    vox_ready_percent = 30;
+    spl_ready_percent = 30;
+    behind_window("one beat of no return behind held entries, slow outputs", 1'b0, 4, 1'b0);
+    behind_window("shared codes behind held entries, slow outputs", 1'b1, 20, 1'b0);
+    vox_ready_percent = 100;
+    spl_ready_percent = 100;
+    check_counters();
   endtask
 
   // main sequence
   initial begin
     int seed;
     logic [31:0] id;
+    string tests[$];
+    int start;
 
     // every input driven from time 0, both resets asserted
     rst_n = 1'b0;
@@ -2778,19 +3185,33 @@
     applied = shadow;
     in_use = {shadow};
 
-    case (test_name)
-      "workload": test_workload();
-      "banks": test_banks();
-      "window": test_window();
-      "backpressure": test_backpressure();
-      "config": test_config();
-      "reset": test_reset();
-      "sweep_core": test_sweep("core");
-      "sweep_apb": test_sweep("apb");
-      "sweep_both": test_sweep("both");
-      "random": test_random(seed);
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    // +test takes a list such as banks,no_return, run in turn in one simulation, because
+    // sign-off allows twelve runs at most
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+    foreach (tests[i]) begin
+      case (tests[i])
+        "workload": test_workload();
+        "banks": test_banks();
+        "window": test_window();
+        "backpressure": test_backpressure();
+        "config": test_config();
+        "reset": test_reset();
+        "sweep_core": test_sweep("core");
+        "sweep_apb": test_sweep("apb");
+        "sweep_both": test_sweep("both");
+        "random": test_random(seed);
+        "no_return": test_no_return();
+        "no_return_load": test_no_return_load();
+        "no_return_window": test_no_return_window();
+        default: fail($sformatf("unknown test %s", tests[i]));
+      endcase
+    end
     finish_run();
   end
 
diff -ruN a/tests/cases/bench_runs.txt b/tests/cases/bench_runs.txt
--- a/tests/cases/bench_runs.txt
+++ b/tests/cases/bench_runs.txt
@@ -1,9 +1,9 @@
 workload      +test=workload
-banks         +test=banks
-window        +test=window
+banks         +test=banks,no_return
+window        +test=window,no_return_window
 backpressure  +test=backpressure
 config        +test=config
-reset         +test=reset
+reset         +test=reset,no_return_load
 sweep_core    +test=sweep_core
 sweep_apb     +test=sweep_apb
 sweep_both    +test=sweep_both
