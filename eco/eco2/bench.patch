diff -ruN a/tb/vsf_stimulus_pkg.sv b/tb/vsf_stimulus_pkg.sv
--- a/tb/vsf_stimulus_pkg.sv
+++ b/tb/vsf_stimulus_pkg.sv
@@ -24,6 +24,9 @@
     bit steer_complete;
     longint unsigned blank_state;
 
+    // the flags that clip a point in the directed cases: 0 for no return, 1 for noise, 2 for either
+    int clip_kind;
+
     // voxels that a directed frame must give, by code; a count of 0 means that nothing is sent
     int want_count[logic [41:0]];
     int want_sum[logic [41:0]];
@@ -31,6 +34,7 @@
     int next_slot;
 
     function new(int seed);
+      clip_kind = 0;
       reseed(seed);
       build_steer();
     endfunction
@@ -699,26 +703,58 @@
       return n;
     endfunction
 
-    function int no_return_points(int first);
+    // no return (ECO 1) or noise, bits 7 and 6 both set (ECO 2)
+    function bit flags_clip(logic [7:0] flags);
+      return flags == 8'h00 || flags[7:6] == 2'b11;
+    endfunction
+
+    function bit is_noise(logic [7:0] flags);
+      return flags[7:6] == 2'b11;
+    endfunction
+
+    // flags of the clip kind, the low six noise bits taken from draw
+    function logic [7:0] drawn_clip(longint unsigned draw);
+      if (clip_kind == 0 || (clip_kind == 2 && draw[8])) return 8'h00;
+      return {2'b11, draw[5:0]};
+    endfunction
+
+    // Draws nothing for no return, so the cases of ECO 1 keep their frames.
+    function logic [7:0] clip_flags();
+      if (clip_kind == 0) return 8'h00;
+      return drawn_clip(next());
+    endfunction
+
+    function int flag_clipped_points(int first);
       int n;
       n = 0;
       for (int i = first; i < beats.size(); i++) begin
         for (int l = 0; l < 4; l++) begin
-          if (beats[i].keep[8*l +: 8] == 8'hff && beats[i].data[64*l+56 +: 8] == 8'h00) n++;
+          if (beats[i].keep[8*l +: 8] == 8'hff && flags_clip(beats[i].data[64*l+56 +: 8])) n++;
         end
       end
       return n;
     endfunction
 
-    // Clears the flags of about one point in share from beat first on. The draws come from a
-    // source of their own, so a seed still gives the same frames as before apart from the flags.
+    function int noise_points(int first);
+      int n;
+      n = 0;
+      for (int i = first; i < beats.size(); i++) begin
+        for (int l = 0; l < 4; l++) begin
+          if (beats[i].keep[8*l +: 8] == 8'hff && is_noise(beats[i].data[64*l+56 +: 8])) n++;
+        end
+      end
+      return n;
+    endfunction
+
+    // Gives about one point in share from beat first on the flags of the clip kind. The draws come
+    // from a source of their own, so a seed still gives the same frames as before apart from the flags.
     function void blank_flags(int first, int share);
       for (int i = first; i < beats.size(); i++) begin
         for (int l = 0; l < 4; l++) begin
           blank_state ^= blank_state << 13;
           blank_state ^= blank_state >> 7;
           blank_state ^= blank_state << 17;
-          if (blank_state % longint'(share) == 0) beats[i].data[64*l+56 +: 8] = 8'h00;
+          if (blank_state % longint'(share) == 0) beats[i].data[64*l+56 +: 8] = drawn_clip(blank_state >> 20);
         end
       end
     endfunction
@@ -741,9 +777,9 @@
       return code;
     endfunction
 
-    // a present point of an own code, which adds to the wanted voxel only when it has a flag set
+    // a present point of an own code, which adds to the wanted voxel only when its flags keep it
     function logic [63:0] noted_point(logic [41:0] code, logic [7:0] intensity, logic [7:0] flags);
-      if (flags != 8'h00) begin
+      if (!flags_clip(flags)) begin
         want_count[code]++;
         want_sum[code] += int'(intensity);
         want_flags[code] |= flags;
@@ -756,16 +792,16 @@
       for (int l = 0; l < 4; l++) begin
         logic [63:0] lane[4];
         for (int k = 0; k < 4; k++) lane[k] = 64'(next());
-        lane[l] = noted_point(own_code(), 8'(next()), 8'h00);
+        lane[l] = noted_point(own_code(), 8'(next()), clip_flags());
         add(lane[0], lane[1], lane[2], lane[3], 4'(1 << l));
       end
       for (int l = 0; l < 4; l++) begin
         logic [63:0] lane[4];
-        for (int k = 0; k < 4; k++) lane[k] = noted_point(own_code(), 8'(next()), k == l ? 8'h00 : 8'(1 << below(8)));
+        for (int k = 0; k < 4; k++) lane[k] = noted_point(own_code(), 8'(next()), k == l ? clip_flags() : 8'(1 << below(8)));
         add(lane[0], lane[1], lane[2], lane[3], 4'b1111);
       end
-      add(noted_point(own_code(), 8'hff, 8'h00), noted_point(own_code(), 8'hff, 8'h00),
-          noted_point(own_code(), 8'hff, 8'h00), noted_point(own_code(), 8'hff, 8'h00), 4'b1111);
+      add(noted_point(own_code(), 8'hff, clip_flags()), noted_point(own_code(), 8'hff, clip_flags()),
+          noted_point(own_code(), 8'hff, clip_flags()), noted_point(own_code(), 8'hff, clip_flags()), 4'b1111);
       mark_last();
     endfunction
 
@@ -778,7 +814,7 @@
         logic [63:0] lane[4];
         code = own_code();
         for (int l = 0; l < 4; l++) begin
-          lane[l] = none[l] ? noted_point(code, 8'hff, 8'h00) : noted_point(code, 8'(below(21)), 8'(1 << below(8)));
+          lane[l] = none[l] ? noted_point(code, 8'hff, clip_flags()) : noted_point(code, 8'(below(21)), 8'(1 << below(8)));
         end
         add(lane[0], lane[1], lane[2], lane[3], 4'b1111, below(3));
       end
@@ -791,7 +827,7 @@
         pair[1] = own_code();
         for (int l = 0; l < 4; l++) begin
           lane[l] = noted_point(pair[below(2)], below(2) == 0 ? 8'hff : 8'(below(21)),
-                                below(2) == 0 ? 8'h00 : 8'(1 << below(8)));
+                                below(2) == 0 ? clip_flags() : 8'(1 << below(8)));
         end
         add(lane[0], lane[1], lane[2], lane[3], 4'b1111);
       end
@@ -802,7 +838,7 @@
         logic [63:0] point;
         code = own_code();
         single(noted_point(code, 8'd10, 8'h04));
-        point = noted_point(code, 8'hff, 8'h00);
+        point = noted_point(code, 8'hff, clip_flags());
         add(point, point, point, point, 4'b1111);
         add(64'(next()), 64'(next()), 64'(next()), noted_point(code, 8'd12, 8'h08), 4'b1000);
       end
@@ -821,7 +857,7 @@
           none = between(1, 4 - kept);
           for (int l = 0; l < 4; l++) lane[l] = 64'(next());
           for (int l = 0; l < kept + none; l++) begin
-            lane[l] = noted_point(code, l < none ? 8'hff : 8'(next()), l < none ? 8'h00 : 8'(1 << below(8)));
+            lane[l] = noted_point(code, l < none ? 8'hff : 8'(next()), l < none ? clip_flags() : 8'(1 << below(8)));
           end
           add(lane[0], lane[1], lane[2], lane[3], 4'((1 << (kept + none)) - 1));
         end
@@ -851,7 +887,7 @@
     function void no_return_frame(int count);
       for (int i = 0; i < count; i++) begin
         logic [63:0] lane[4];
-        for (int l = 0; l < 4; l++) lane[l] = noted_point(own_code(), 8'(next()), 8'h00);
+        for (int l = 0; l < 4; l++) lane[l] = noted_point(own_code(), 8'(next()), clip_flags());
         add(lane[0], lane[1], lane[2], lane[3], 4'b1111);
         if (i % 4 == 3) beats[$].keep[8*below(4) +: 8] = 8'h7f;
       end
@@ -889,7 +925,7 @@
       if (!kept) begin
         for (int i = 0; i < count; i += 4) begin
           logic [63:0] lane[4];
-          for (int l = 0; l < 4; l++) lane[l] = noted_point(codes[(i + l) % codes.size()], 8'hff, 8'h00);
+          for (int l = 0; l < 4; l++) lane[l] = noted_point(codes[(i + l) % codes.size()], 8'hff, clip_flags());
           add(lane[0], lane[1], lane[2], lane[3], 4'b1111);
           if (i % 16 == 12) beats[$].keep[8*below(4) +: 8] = 8'h7f;
         end
@@ -901,12 +937,51 @@
           code = codes[i % codes.size()];
           kept_lanes = 4'(between(1, 14));
           for (int l = 0; l < 4; l++) begin
-            lane[l] = kept_lanes[l] ? noted_point(code, 8'(below(21)), 8'(1 << below(8))) : noted_point(code, 8'hff, 8'h00);
+            lane[l] = kept_lanes[l] ? noted_point(code, 8'(below(21)), 8'(1 << below(8))) : noted_point(code, 8'hff, clip_flags());
           end
           add(lane[0], lane[1], lane[2], lane[3], 4'b1111);
         end
-        add(noted_point(codes[0], 8'hff, 8'h00), noted_point(codes[1 % codes.size()], 8'hff, 8'h00),
-            noted_point(codes[2 % codes.size()], 8'hff, 8'h00), noted_point(codes[3 % codes.size()], 8'hff, 8'h00), 4'b1111);
+        add(noted_point(codes[0], 8'hff, clip_flags()), noted_point(codes[1 % codes.size()], 8'hff, clip_flags()),
+            noted_point(codes[2 % codes.size()], 8'hff, clip_flags()), noted_point(codes[3 % codes.size()], 8'hff, clip_flags()), 4'b1111);
+      end
+      mark_last();
+    endfunction
+
+    // noise points
+
+    // A point of code that is kept (kind 0), has no return (1) or is noise (2). The clipped ones
+    // have intensity 255 and the kept ones 20 or less, so a clipped point that is merged moves the mean.
+    function logic [63:0] kind_point(logic [41:0] code, int kind);
+      case (kind)
+        0: return noted_point(code, 8'(below(21)), 8'(1 << below(8)));
+        1: return noted_point(code, 8'hff, 8'h00);
+        default: return noted_point(code, 8'hff, {2'b11, 6'(next())});
+      endcase
+    endfunction
+
+    // every mix of kept, no-return and noise points of one code in a beat, one code a beat
+    function void mixed_kinds();
+      for (int pattern = 0; pattern < 81; pattern++) begin
+        logic [41:0] code;
+        logic [63:0] lane[4];
+        int rest;
+        code = own_code();
+        rest = pattern;
+        for (int l = 0; l < 4; l++) begin
+          lane[l] = kind_point(code, rest % 3);
+          rest /= 3;
+        end
+        add(lane[0], lane[1], lane[2], lane[3], 4'b1111, below(3));
+      end
+      mark_last();
+    endfunction
+
+    // every flag byte in every lane, each point of a code of its own
+    function void every_flag_byte();
+      for (int i = 0; i < 256; i++) begin
+        logic [63:0] lane[4];
+        for (int l = 0; l < 4; l++) lane[l] = noted_point(own_code(), 8'(next()), 8'(i + 64 * l));
+        add(lane[0], lane[1], lane[2], lane[3], 4'b1111);
       end
       mark_last();
     endfunction
diff -ruN a/tb/vsf_tb.sv b/tb/vsf_tb.sv
--- a/tb/vsf_tb.sv
+++ b/tb/vsf_tb.sv
@@ -23,6 +23,9 @@
   localparam logic [11:0] REG_COUNT_DROPPED = 12'h050;
   localparam logic [11:0] REG_COUNT_FRAMES = 12'h054;
 
+  // ID[15:8] of release 1.4
+  localparam logic [7:0] REVISION = 8'h01;
+
   localparam int RESET_CLK_CYCLES = 24;
   localparam int RESET_PCLK_CYCLES = 4;
 
@@ -1271,7 +1274,7 @@
     measure_start();
     stim.scan(0, 512);
     stim.scan(512, 512);
-    if (stim.no_return_points(0) != 0) fail($sformatf("workload has %0d points with no return", stim.no_return_points(0)));
+    if (stim.flag_clipped_points(0) != 0) fail($sformatf("workload has %0d points that their flags clip", stim.flag_clipped_points(0)));
     wait_idle();
     rate = measured_rate();
     spill_fraction = real'(window_spilled) / real'(window_emitted + window_spilled);
@@ -2015,7 +2018,7 @@
     apb_write(REG_STATUS, 32'hffff_ffff, 1'b1);
     for (int i = 0; i < 6; i++) apb_write(REG_COUNT_POINTS + 12'(4 * i), 32'h0, 1'b1);
     apb_read(REG_ID, value);
-    if (value != {16'h5646, 8'h00, 8'(depth)}) fail($sformatf("ID changed to %08h", value));
+    if (value != {16'h5646, REVISION, 8'(depth)}) fail($sformatf("ID changed to %08h", value));
 
     // out-of-range values
     expect_refused(REG_EMIT_LEVEL, 32'd3);
@@ -2625,10 +2628,13 @@
     bit resets;
     int points;
     int no_return;
+    int noise;
     resets = seed % 3 == 0;
     frames = 24;
     points = 0;
     no_return = 0;
+    noise = 0;
+    stim.clip_kind = 2;
     for (int frame = 0; frame < frames; frame++) begin
       int shape;
       int first;
@@ -2656,7 +2662,8 @@
       endcase
       stim.blank_flags(first, 16);
       points += stim.present_points(first);
-      no_return += stim.no_return_points(first);
+      noise += stim.noise_points(first);
+      no_return += stim.flag_clipped_points(first) - stim.noise_points(first);
 
       // an apply in mid-frame reaches the next frame
       if (stim.below(4) == 0 && stim.beats.size() > 40) begin
@@ -2685,8 +2692,10 @@
     spl_ready_percent = 100;
     burst_length = 0;
     check_counters();
-    $display("random: %0d of %0d points with no return", no_return, points);
+    stim.clip_kind = 0;
+    $display("random: %0d of %0d points with no return, %0d noise", no_return, points, noise);
     if (no_return == 0) fail("no random point had all its flags clear");
+    if (noise == 0) fail("no random point had flag bits 7 and 6 set");
   endtask
 
   // points with no return
@@ -2714,11 +2723,21 @@
     stim.want_clear();
   endtask
 
-  // COUNT_CLIPPED must grow by the points with no return, and each frame must end with exactly
-  // one tlast beat on each stream. These checks do not use the model.
-  task automatic frames_end(string name, int frames, int clipped, int dropped = 0);
+  function automatic string kind_name(string name);
+    case (stim.clip_kind)
+      0: return name;
+      1: return {"noise, ", name};
+      default: return {"mixed, ", name};
+    endcase
+  endfunction
+
+  // COUNT_CLIPPED must grow by the points that their flags clip, and each frame must end with
+  // exactly one tlast beat on each stream. These checks do not use the model.
+  task automatic frames_end(string case_name, int frames, int clipped, int dropped = 0);
     logic [31:0] clipped_now;
     logic [31:0] dropped_now;
+    string name;
+    name = kind_name(case_name);
     wait_idle();
     read_clipped(clipped_now, dropped_now);
     if (clipped_now - clipped_before != 32'(clipped)) begin
@@ -2734,21 +2753,20 @@
     if (frames_checked - checked_before != frames) begin
       fail($sformatf("%s: %0d frames checked, expected %0d", name, frames_checked - checked_before, frames));
     end
-    $display("%s: %0d points with no return clipped", name, clipped);
+    $display("%s: %0d points clipped", name, clipped);
   endtask
 
-  // The last frame against the voxels that the stimulus noted, with every code in a set of its
-  // own. A code whose kept points are fewer than min_count is a whole voxel that is dropped.
-  function automatic int check_wanted(string name, int min_count);
-    logic [63:0] words[$];
+  // A frame's voxels against the wanted ones, with every code in a set of its own. A code whose
+  // kept points are fewer than min_count is a whole voxel that is dropped.
+  function automatic int check_voxels(string name, logic [63:0] words[$], int want_count[logic [41:0]],
+                                      int want_sum[logic [41:0]], logic [7:0] want_flags[logic [41:0]], int min_count);
     int records[logic [41:0]];
     logic [63:0] found[logic [41:0]];
     int dropped;
-    words = {last_vox.item, last_spl.item};
     foreach (words[i]) begin
       logic [41:0] code;
       code = words[i][41:0];
-      if (!stim.want_count.exists(code)) begin
+      if (!want_count.exists(code)) begin
         fail($sformatf("%s: voxel of a code that the frame never held: %s", name, voxel_text(words[i])));
       end else begin
         records[code] = records.exists(code) ? records[code] + 1 : 1;
@@ -2756,9 +2774,9 @@
       end
     end
     dropped = 0;
-    foreach (stim.want_count[code]) begin
+    foreach (want_count[code]) begin
       int count;
-      count = stim.want_count[code];
+      count = want_count[code];
       if (count == 0 || count < min_count) begin
         if (count > 0) dropped++;
         if (records.exists(code)) fail($sformatf("%s: %s was sent, %0d kept points expected no voxel", name, voxel_text(found[code]), count));
@@ -2766,14 +2784,20 @@
         fail($sformatf("%s: code %011h with %0d kept points sent nothing", name, code, count));
       end else if (records[code] != 1) begin
         fail($sformatf("%s: code %011h sent %0d records, expected one", name, code, records[code]));
-      end else if (found[code] != voxel_word(code, stim.want_sum[code], count, stim.want_flags[code])) begin
+      end else if (found[code] != voxel_word(code, want_sum[code], count, want_flags[code])) begin
         fail($sformatf("%s: %s, expected %s", name, voxel_text(found[code]),
-                       voxel_text(voxel_word(code, stim.want_sum[code], count, stim.want_flags[code]))));
+                       voxel_text(voxel_word(code, want_sum[code], count, want_flags[code]))));
       end
     end
     return dropped;
   endfunction
 
+  // the last frame against the voxels that the stimulus noted
+  function automatic int check_wanted(string name, int min_count);
+    return check_voxels(kind_name(name), {last_vox.item, last_spl.item}, stim.want_count, stim.want_sum,
+                        stim.want_flags, min_count);
+  endfunction
+
   // directed frames, one case a frame
   task automatic test_no_return();
     setting_t s;
@@ -2787,36 +2811,36 @@
 
     frames_begin();
     stim.lone_no_return();
-    clipped = stim.no_return_points(0);
+    clipped = stim.flag_clipped_points(0);
     wait_idle();
     void'(check_wanted("lanes", 1));
     frames_end("lanes", 1, clipped);
 
     frames_begin();
     stim.shared_no_return();
-    clipped = stim.no_return_points(0);
+    clipped = stim.flag_clipped_points(0);
     wait_idle();
     void'(check_wanted("shared codes", 1));
     frames_end("shared codes", 1, clipped);
 
     frames_begin();
     stim.single_flags();
-    clipped = stim.no_return_points(0);
-    if (clipped != 0) fail("single flag frame holds points with no return");
+    clipped = stim.flag_clipped_points(0);
+    if (clipped != 4) fail($sformatf("single flag frame clips %0d points, expected the four with flags ff", clipped));
     wait_idle();
     void'(check_wanted("single flags", 1));
-    frames_end("single flags", 1, 0);
+    frames_end("single flags", 1, clipped);
 
     // frames of points with no return alone: long, one beat with tlast, and an empty frame after
     frames_begin();
     stim.no_return_frame(64);
-    clipped = stim.no_return_points(0);
+    clipped = stim.flag_clipped_points(0);
     wait_idle();
     if (last_vox.item.size() + last_spl.item.size() != 0) fail("a frame of points with no return sent voxels");
     frames_end("no return only", 1, clipped);
     frames_begin();
     stim.no_return_frame(1);
-    clipped = stim.no_return_points(0);
+    clipped = stim.flag_clipped_points(0);
     stim.last_empty();
     wait_idle();
     frames_end("no return in the tlast beat", 2, clipped);
@@ -2835,7 +2859,7 @@
     use_setting(s);
     frames_begin();
     stim.single_kept(24);
-    clipped = stim.no_return_points(0);
+    clipped = stim.flag_clipped_points(0);
     wait_idle();
     dropped = check_wanted("one kept point at MIN_COUNT 2", 2);
     if (dropped != 24) fail($sformatf("single kept frame has %0d whole voxels of one point, expected 24", dropped));
@@ -2849,13 +2873,13 @@
     spl_ready_percent = 30;
     frames_begin();
     stim.lone_no_return();
-    clipped = stim.no_return_points(0);
+    clipped = stim.flag_clipped_points(0);
     wait_idle();
     void'(check_wanted("lanes, slow outputs", 1));
     frames_end("lanes, slow outputs", 1, clipped);
     frames_begin();
     stim.shared_no_return();
-    clipped = stim.no_return_points(0);
+    clipped = stim.flag_clipped_points(0);
     wait_idle();
     void'(check_wanted("shared codes, slow outputs", 1));
     frames_end("shared codes, slow outputs", 1, clipped);
@@ -2886,7 +2910,7 @@
         else stim.single_flags();
         stim.beats[$].last = 1'b0;
         stim.shared_no_return();
-        clipped = stim.no_return_points(0);
+        clipped = stim.flag_clipped_points(0);
       end
     join
     measure_start();
@@ -2923,7 +2947,7 @@
     stim.cluster(1500, 64, 64, 8);
     stim.descending(256, 2);
     stim.blank_flags(0, 4);
-    clipped = stim.no_return_points(0);
+    clipped = stim.flag_clipped_points(0);
     wait_beats(beats_accepted + 600);
     vox_stall = 1'b1;
     spl_stall = 1'b1;
@@ -2940,7 +2964,7 @@
     frames_begin();
     stim.scan(0, 128);
     stim.blank_flags(0, 16);
-    clipped = stim.no_return_points(0);
+    clipped = stim.flag_clipped_points(0);
     frames_end("scan", 1, clipped);
 
     // with aging on, where the frame is checked for conservation
@@ -2952,7 +2976,7 @@
     frames_begin();
     stim.cluster(800, 32, 32, 4);
     stim.blank_flags(0, 4);
-    clipped = stim.no_return_points(0);
+    clipped = stim.flag_clipped_points(0);
     wait_beats(beats_accepted + 300);
     vox_stall = 1'b1;
     spl_stall = 1'b1;
@@ -2997,8 +3021,8 @@
     stim.want_clear();
     stim.on_held_codes(kept, count);
     follow = stim.beats.size() - follow;
-    clipped = stim.no_return_points(0);
-    if (clipped != stim.no_return_points(stim.beats.size() - follow)) fail($sformatf("%s: the frame before has points with no return", name));
+    clipped = stim.flag_clipped_points(0);
+    if (clipped != stim.flag_clipped_points(stim.beats.size() - follow)) fail($sformatf("%s: the frame before has points with no return", name));
 
     // the tlast beat of the frame before
     frames_base = frames_in;
@@ -3082,6 +3106,218 @@
     check_counters();
   endtask
 
+  // noise points
+
+  // Kept and noise points of four codes in the tlast beat of one frame and in the first beat of the
+  // next, which waits at the input while the first drains. Each frame is judged by its own voxels.
+  task automatic noise_across_frame_end(string name);
+    logic [41:0] code[4];
+    int first_count[logic [41:0]];
+    int first_sum[logic [41:0]];
+    logic [7:0] first_flags[logic [41:0]];
+    logic [63:0] first_words[$];
+    int clipped;
+    longint deadline;
+    frames_begin();
+    foreach (code[i]) code[i] = stim.own_code();
+    stim.add(stim.kind_point(code[0], 0), stim.kind_point(code[1], 0), stim.kind_point(code[2], 0),
+             stim.kind_point(code[3], 2), 4'b1111);
+    stim.add(stim.kind_point(code[0], 2), stim.kind_point(code[0], 0), stim.kind_point(code[1], 2),
+             stim.kind_point(code[2], 2), 4'b1111);
+    stim.mark_last();
+    first_count = stim.want_count;
+    first_sum = stim.want_sum;
+    first_flags = stim.want_flags;
+    foreach (code[i]) stim.noted_code(code[i]);
+    stim.add(stim.kind_point(code[2], 2), stim.kind_point(code[1], 0), stim.kind_point(code[1], 2),
+             stim.kind_point(code[3], 0), 4'b1111);
+    stim.add(stim.kind_point(code[3], 2), stim.kind_point(code[0], 2), stim.kind_point(code[0], 1),
+             stim.kind_point(code[2], 0), 4'b1111);
+    stim.mark_last();
+    clipped = stim.flag_clipped_points(0);
+
+    deadline = cycle + 20000;
+    while (frames_checked == checked_before && cycle < deadline) @(posedge clk);
+    first_words = {last_vox.item, last_spl.item};
+    wait_idle();
+    void'(check_voxels({name, ", first frame"}, first_words, first_count, first_sum, first_flags, 1));
+    void'(check_wanted({name, ", second frame"}, 1));
+    frames_end(name, 2, clipped);
+  endtask
+
+  // Every flag byte, every mix with points of no return and two frames across a frame end, with
+  // both outputs ready and then at EMIT_LEVEL 4 with both ready 30% of the time.
+  task automatic test_noise();
+    setting_t s;
+    int clipped;
+    stim.clip_kind = 0;
+    s = unit_setting();
+    for (int slow = 0; slow < 2; slow++) begin
+      string label;
+      label = slow ? ", slow outputs" : "";
+      s.emit_level = slow ? 6'd4 : unit_setting().emit_level;
+      use_setting(s);
+      vox_ready_percent = slow ? 30 : 100;
+      spl_ready_percent = slow ? 30 : 100;
+
+      frames_begin();
+      stim.every_flag_byte();
+      clipped = stim.flag_clipped_points(0);
+      wait_idle();
+      void'(check_wanted({"every flag byte", label}, 1));
+      frames_end({"every flag byte", label}, 1, clipped);
+
+      frames_begin();
+      stim.mixed_kinds();
+      clipped = stim.flag_clipped_points(0);
+      wait_idle();
+      void'(check_wanted({"kept, no return and noise", label}, 1));
+      frames_end({"kept, no return and noise", label}, 1, clipped);
+
+      noise_across_frame_end({"across a frame end", label});
+    end
+
+    // both outputs stalled for 2,000 cycles in mid-frame
+    vox_ready_percent = 100;
+    spl_ready_percent = 100;
+    frames_begin();
+    stim.every_flag_byte();
+    clipped = stim.flag_clipped_points(0);
+    wait_beats(beats_accepted + 64);
+    vox_stall = 1'b1;
+    spl_stall = 1'b1;
+    repeat (2000) @(posedge clk);
+    vox_stall = 1'b0;
+    spl_stall = 1'b0;
+    wait_idle();
+    void'(check_wanted("every flag byte, outputs stalled", 1));
+    frames_end("every flag byte, outputs stalled", 1, clipped);
+    check_counters();
+  endtask
+
+  // ID
+
+  function automatic logic [31:0] id_value();
+    return {16'h5646, REVISION, 8'(depth)};
+  endfunction
+
+  int id_reads;
+
+  task automatic expect_id(string when, logic [11:0] address = REG_ID);
+    logic [31:0] value;
+    apb_read(address, value);
+    id_reads++;
+    if (value !== id_value()) fail($sformatf("ID read %s gave %08h, expected %08h", when, value, id_value()));
+  endtask
+
+  // psel low with the address at 0 for some pclk cycles, from the falling edge after the last access
+  task automatic idle_at_zero(int cycles);
+    @(negedge pclk);
+    apb_paddr = '0;
+    apb_pwrite = 1'b0;
+    repeat (cycles) @(negedge pclk);
+  endtask
+
+  // The read data is held between accesses, so neither an idle bus at address 0 nor the access
+  // before may change what a read returns.
+  task automatic test_revision();
+    logic [31:0] value;
+    longint fall;
+    bit done;
+    longint done_edge;
+    bit error;
+    id_reads = 0;
+    wait_idle();
+    use_setting(unit_setting());
+
+    // each reset with the bus idle away from address 0
+    @(negedge pclk);
+    apb_paddr = 12'hffc;
+    pulse_reset(1'b0, 1'b1);
+    expect_id("first after an APB reset");
+    apb_paddr = 12'hffc;
+    pulse_reset(1'b1, 1'b0);
+    expect_id("first after a core reset");
+    apb_paddr = 12'h040;
+    pulse_reset(1'b1, 1'b1);
+    expect_id("first after both resets");
+    apb_paddr = 12'h044;
+    fork
+      pulse_reset(1'b1, 1'b0, 12);
+      begin
+        wait (!rst_n);
+        repeat (3) @(posedge pclk);
+        expect_id("during a core reset");
+        apb_read(REG_COUNT_POINTS, value, 1'b1);
+        expect_id("after a COUNT_POINTS read refused in a core reset");
+      end
+    join
+
+    // set up in an APB reset, so it ends on the sixth edge after presetn rises
+    fall = pclk_cycle + 3;
+    fork
+      begin
+        pins_after_edge(1'b0, 1'b1, 1'b0, fall);
+        pins_after_edge(1'b0, 1'b1, 1'b1, fall + 8);
+      end
+      begin
+        access_at(1'b0, REG_ID, '0, fall + 4, 20, done, done_edge, value, error);
+        if (!done || error || value !== id_value()) begin
+          fail($sformatf("ID read set up in an APB reset %s with %08h, expected %08h", done ? "ended" : "never ended",
+                         value, id_value()));
+        end
+      end
+    join
+    use_setting(unit_setting());
+
+    // refused writes and the ignored byte address
+    apb_write(REG_ID, 32'hffff_ffff, 1'b1);
+    expect_id("after a refused write of ffffffff");
+    apb_write(REG_ID, 32'h0000_0000, 1'b1);
+    expect_id("after a refused write of 0");
+    for (int i = 1; i < 4; i++) expect_id($sformatf("at byte address %0d", i), 12'(i));
+
+    // an idle bus at address 0, then ID and the reads of other registers that follow
+    for (int cycles = 1; cycles <= 16; cycles *= 2) begin
+      idle_at_zero(cycles);
+      expect_id($sformatf("after %0d idle cycles at address 0", cycles));
+    end
+    apb_write(REG_MIN_COUNT, 32'd3);
+    shadow.min_count = 10'd3;
+    idle_at_zero(8);
+    apb_expect(REG_MIN_COUNT, 32'd3);
+    idle_at_zero(8);
+    apb_expect(REG_STATUS, 32'd0);
+    apb_expect(REG_ID, id_value());
+    idle_at_zero(8);
+    apb_expect(REG_BOX_X, 32'h3fff_0000);
+    use_setting(unit_setting());
+
+    // after COUNT_POINTS, whose value comes from the snapshot
+    stim.probe();
+    wait_idle();
+    apb_read(REG_COUNT_POINTS, value);
+    expect_id("after a COUNT_POINTS read");
+    apb_read(REG_COUNT_POINTS, value);
+    idle_at_zero(8);
+    expect_id("after a COUNT_POINTS read and an idle bus at address 0");
+    apb_read(REG_COUNT_POINTS, value);
+    idle_at_zero(8);
+    apb_expect(REG_COUNT_CLIPPED, 32'(count_clipped));
+
+    // while a frame runs, between reads of the counters
+    stim.cluster(400, 16, 16, 16);
+    for (int i = 0; i < 8; i++) begin
+      expect_id("while a frame runs");
+      apb_read(REG_COUNT_POINTS, value);
+      if (i % 2 == 1) idle_at_zero(i);
+    end
+    wait_idle();
+    check_counters();
+    expect_id("after the counters");
+    $display("revision: %0d ID reads judged against %08h", id_reads, id_value());
+  endtask
+
   // main sequence
   initial begin
     int seed;
@@ -3179,7 +3415,7 @@
 
     apb_read(REG_ID, id);
     depth = int'(id[7:0]);
-    if (id[31:16] != 16'h5646 || id[15:8] != 8'h00 || depth < 8 || depth > 40) fail($sformatf("ID reads %08h", id));
+    if (id[31:16] != 16'h5646 || id[15:8] != REVISION || depth < 8 || depth > 40) fail($sformatf("ID reads %08h", id));
     if (depth < 8) depth = 8;
     shadow = reset_setting(depth);
     applied = shadow;
@@ -3194,6 +3430,8 @@
         start = i + 1;
       end
     end
+    // The cases of no return run again with noise points, and under load with either kind. The
+    // simulator copies a module task into each call, so each is called from this one place.
     foreach (tests[i]) begin
       case (tests[i])
         "workload": test_workload();
@@ -3206,11 +3444,25 @@
         "sweep_apb": test_sweep("apb");
         "sweep_both": test_sweep("both");
         "random": test_random(seed);
-        "no_return": test_no_return();
-        "no_return_load": test_no_return_load();
-        "no_return_window": test_no_return_window();
+        "no_return", "noise": begin
+          stim.clip_kind = tests[i] == "noise" ? 1 : 0;
+          test_no_return();
+          if (tests[i] == "noise") test_noise();
+        end
+        "no_return_window", "noise_window": begin
+          stim.clip_kind = tests[i] == "noise_window" ? 1 : 0;
+          test_no_return_window();
+        end
+        "no_return_load", "noise_load": begin
+          for (int kind = 1; kind <= 2; kind++) begin
+            stim.clip_kind = tests[i] == "noise_load" ? kind : 0;
+            if (kind == 1 || tests[i] == "noise_load") test_no_return_load();
+          end
+        end
+        "revision": test_revision();
         default: fail($sformatf("unknown test %s", tests[i]));
       endcase
+      stim.clip_kind = 0;
     end
     finish_run();
   end
diff -ruN a/tests/cases/bench_runs.txt b/tests/cases/bench_runs.txt
--- a/tests/cases/bench_runs.txt
+++ b/tests/cases/bench_runs.txt
@@ -1,9 +1,9 @@
 workload      +test=workload
-banks         +test=banks,no_return
-window        +test=window,no_return_window
+banks         +test=banks,no_return,noise
+window        +test=window,no_return_window,noise_window
 backpressure  +test=backpressure
-config        +test=config
-reset         +test=reset,no_return_load
+config        +test=config,revision
+reset         +test=reset,no_return_load,noise_load
 sweep_core    +test=sweep_core
 sweep_apb     +test=sweep_apb
 sweep_both    +test=sweep_both
