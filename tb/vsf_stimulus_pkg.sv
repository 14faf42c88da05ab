`ifndef VSF_STIMULUS_PKG_SV
`define VSF_STIMULUS_PKG_SV

package vsf_stimulus_pkg;
  import vsf_model_pkg::*;

  localparam real PI = 3.14159265358979;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic [15:0]  pause;
  } beat_t;

  // every generator lives in this class because the simulator inlines module
  // functions at each call site, and the bit loops of the fold would then be
  // copied hundreds of times into the test sequence.
  class vsf_stimulus;
    longint unsigned state;
    beat_t beats[$];
    logic [41:0] codes[$];
    logic [41:0] steer[1024];
    bit steer_complete;

    function new(int seed);
      reseed(seed);
      build_steer();
    endfunction

    function void reseed(int seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed);
      for (int i = 0; i < 4; i++) void'(next());
    endfunction

    // random numbers

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % longint'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    // codes in a chosen bank and set: the fold is linear, so ten low code bits can steer any base

    function void build_steer();
      logic [9:0] signature[42];
      logic [9:0] basis[10];
      bit filled[10];
      int chosen[$];
      for (int b = 0; b < 10; b++) filled[b] = 1'b0;
      for (int k = 0; k < 42; k++) signature[k] = {bank_of(42'd1 << k), set_of(42'd1 << k)};
      for (int k = 0; k < 42 && chosen.size() < 10; k++) begin
        logic [9:0] residue;
        residue = signature[k];
        for (int b = 9; b >= 0; b--) begin
          if (!residue[b]) continue;
          if (filled[b]) begin
            residue ^= basis[b];
          end else begin
            basis[b] = residue;
            filled[b] = 1'b1;
            chosen.push_back(k);
            break;
          end
        end
      end
      steer_complete = chosen.size() == 10;
      for (int m = 0; m < 1024; m++) begin
        logic [41:0] combination;
        logic [9:0] syndrome;
        combination = '0;
        syndrome = '0;
        for (int i = 0; i < chosen.size(); i++) begin
          if (m[i]) begin
            combination[chosen[i]] = 1'b1;
            syndrome ^= signature[chosen[i]];
          end
        end
        steer[syndrome] = combination;
      end
    endfunction

    function logic [41:0] code_in(int bank, int set, logic [41:0] base);
      logic [9:0] syndrome;
      syndrome = {bank_of(base), set_of(base)} ^ {3'(bank), 7'(set)};
      return base ^ steer[syndrome];
    endfunction

    function logic [41:0] random_code();
      return 42'(next());
    endfunction

    function logic [63:0] random_point(logic [41:0] code);
      return point_at(code, 8'(next()), 8'(1 << below(8)));
    endfunction

    // beats

    function beat_t make_beat(logic [63:0] p0, logic [63:0] p1, logic [63:0] p2, logic [63:0] p3,
                              logic [3:0] present, bit last, int pause = 0);
      beat_t beat;
      beat.data = {p3, p2, p1, p0};
      for (int i = 0; i < 4; i++) beat.keep[8*i +: 8] = present[i] ? 8'hff : 8'h00;
      beat.last = last;
      beat.pause = 16'(pause);
      return beat;
    endfunction

    function void add(logic [63:0] p0, logic [63:0] p1, logic [63:0] p2, logic [63:0] p3, logic [3:0] present,
                      int pause = 0);
      beats.push_back(make_beat(p0, p1, p2, p3, present, 1'b0, pause));
    endfunction

    function void single(logic [63:0] point, int pause = 0);
      add(point, 64'(next()), 64'(next()), 64'(next()), 4'b0001, pause);
    endfunction

    function void last_empty();
      beats.push_back(make_beat(64'(next()), 64'(next()), 64'(next()), 64'(next()), 4'b0000, 1'b1));
    endfunction

    function void mark_last();
      if (beats.size() == 0) last_empty();
      else beats[$].last = 1'b1;
    endfunction

    // a lone tlast beat whose lane groups are all partial, so it carries no point
    function void last_partial();
      beats.push_back(make_beat(64'(next()), 64'(next()), 64'(next()), 64'(next()), 4'b0000, 1'b1));
      beats[$].keep = 32'h7fff_01fe;
    endfunction

    // rotating scan: 32 beams from -15 to +15 degrees, 0.2 degree columns, range between 10 and 40 m, in cm
    function logic [63:0] scan_point(int column, int beam);
      real azimuth;
      real elevation;
      real range;
      int x;
      int y;
      int z;
      azimuth = real'(column) * 0.2 * PI / 180.0;
      elevation = (-15.0 + 30.0 * real'(beam) / 31.0) * PI / 180.0;
      range = 25.0 - 15.0 * $cos(2.0 * azimuth);
      x = int'(100.0 * range * $cos(elevation) * $cos(azimuth));
      y = int'(100.0 * range * $cos(elevation) * $sin(azimuth));
      z = int'(100.0 * range * $sin(elevation));
      return {8'(1 << (beam % 8)), 8'((beam * 37 + column * 11) % 256), 16'(z), 16'(y), 16'(x)};
    endfunction

    function void scan(int first_column, int columns);
      logic [63:0] point[4];
      int filled;
      filled = 0;
      for (int c = first_column; c < first_column + columns; c++) begin
        for (int b = 0; b < 32; b++) begin
          point[filled] = scan_point(c, b);
          filled++;
          if (filled == 4) begin
            add(point[0], point[1], point[2], point[3], 4'b1111);
            filled = 0;
          end
        end
      end
      mark_last();
    endfunction

    // points in a box of voxels at unit scale, in random order
    function void cluster(int count, int span_x, int span_y, int span_z, int lanes_full_percent = 100,
                          int corner = 100);
      for (int i = 0; i < count; i++) begin
        logic [63:0] point[4];
        logic [3:0] present;
        for (int l = 0; l < 4; l++) begin
          point[l] = {8'(1 << below(8)), 8'(next()), 16'(corner + below(span_z)), 16'(corner + below(span_y)),
                      16'(corner + below(span_x))};
          present[l] = below(100) < lanes_full_percent;
        end
        add(point[0], point[1], point[2], point[3], present);
      end
      mark_last();
    endfunction

    // a quarter of the beats get one lane group that is not all ones
    function void damage_keep(int first);
      for (int i = first; i < beats.size(); i++) begin
        if (below(4) == 0) beats[i].keep[8*below(4) +: 8] = 8'(next());
      end
    endfunction

    // operations on one set at distances 1, 2 and 3, with and without an older entry in the set
    function void hazard(int bank);
      bit used[128];
      for (int j = 0; j < 128; j++) used[j] = 1'b0;
      for (int distance = 1; distance <= 3; distance++) begin
        for (int kind = 0; kind < 4; kind++) begin
          for (int old = 0; old < 2; old++) begin
            int sets[3];
            logic [41:0] code_old;
            logic [41:0] code_a;
            logic [41:0] code_b;
            logic [41:0] code_c;
            logic [41:0] code_d;
            for (int k = 0; k < 3; k++) begin
              do sets[k] = below(128); while (used[sets[k]]);
              used[sets[k]] = 1'b1;
            end
            code_old = code_in(bank, sets[0], random_code());
            code_a = code_in(bank, sets[0], random_code());
            code_b = code_in(bank, sets[1], random_code());
            code_c = code_in(bank, sets[2], random_code());

            // kinds 0 and 3 merge, 1 and 2 collide, 2 and 3 pack the operations into one beat
            code_d = (kind == 0 || kind == 3) ? code_a : code_in(bank, sets[0], random_code());
            if (old == 1) single(random_point(code_old), 12);
            if (kind < 2) begin
              single(random_point(code_a), 12);
              if (distance >= 2) single(random_point(code_b));
              if (distance >= 3) single(random_point(code_c));
              single(random_point(code_d));
            end else begin
              logic [3:0] present;
              present = (distance == 1) ? 4'b0011 : (distance == 2) ? 4'b0111 : 4'b1111;
              add(random_point(code_a), random_point(distance >= 2 ? code_b : code_d),
                  random_point(distance >= 3 ? code_c : code_d), random_point(code_d), present, 12);
            end
          end
        end
      end
      mark_last();
    endfunction

    // many operations on a few sets of some banks
    function void crowded(int banks, int count);
      logic [41:0] pool[$];
      for (int b = 0; b < banks; b++) begin
        for (int j = 0; j < 3; j++) begin
          int set;
          set = below(128);
          for (int k = 0; k < 4; k++) pool.push_back(code_in((b * 3 + 1) % 8, set, random_code()));
        end
      end
      for (int i = 0; i < count; i++) begin
        logic [3:0] present;
        present = (below(2) == 0) ? 4'b0001 : 4'(between(1, 15));
        add(random_point(pool[below(pool.size())]), random_point(pool[below(pool.size())]),
            random_point(pool[below(pool.size())]), random_point(pool[below(pool.size())]), present);
      end
      mark_last();
    endfunction

    // one operation a beat to every set of one bank, installs and then merges
    function void one_bank(int bank, int passes);
      logic [41:0] codes_of_set[128];
      for (int j = 0; j < 128; j++) codes_of_set[j] = code_in(bank, j, random_code());
      for (int pass = 0; pass < passes; pass++) begin
        for (int j = 0; j < 128; j++) single(random_point(codes_of_set[j]));
      end
      mark_last();
    endfunction

    // four operations a beat in one bank, each evicting the set's last entry
    function void one_bank_evicting(int bank, int count);
      for (int i = 0; i < count; i++) begin
        add(random_point(code_in(bank, (4 * i) % 128, random_code())),
            random_point(code_in(bank, (4 * i + 1) % 128, random_code())),
            random_point(code_in(bank, (4 * i + 2) % 128, random_code())),
            random_point(code_in(bank, (4 * i + 3) % 128, random_code())), 4'b1111);
      end
      mark_last();
    endfunction

    // a 16 x 16 plane of constant z (shape 0) or a 256 voxel line along x (shape 1), eight passes;
    // returns the banks that the codes reach
    function logic [7:0] plane_or_line(int shape);
      logic [7:0] hit;
      hit = '0;
      for (int pass = 0; pass < 8; pass++) begin
        for (int i = 0; i < 64; i++) begin
          logic [63:0] lane[4];
          for (int l = 0; l < 4; l++) begin
            logic [41:0] code;
            if (shape == 0) code = interleave(14'(4 * (i % 4) + l), 14'(i / 4), 14'd5);
            else code = interleave(14'(4 * i + l), 14'd7, 14'd9);
            hit[bank_of(code)] = 1'b1;
            lane[l] = random_point(code);
          end
          add(lane[0], lane[1], lane[2], lane[3], 4'b1111);
        end
      end
      mark_last();
      return hit;
    endfunction

    // counts past 63 and at the 1,023 limit
    function void saturation();
      logic [41:0] code_a;
      logic [41:0] code_b;
      logic [41:0] code_c;
      logic [41:0] code_d;
      code_a = code_in(1, 11, random_code());
      code_b = code_in(2, 22, random_code());
      code_c = code_in(3, 33, random_code());
      code_d = code_in(4, 44, random_code());

      // 100 points, four a beat
      for (int i = 0; i < 25; i++) begin
        add(random_point(code_a), random_point(code_a), random_point(code_a), random_point(code_a), 4'b1111);
      end

      // exactly 1,023 points of intensity 255, then one more
      for (int i = 0; i < 341; i++) begin
        logic [63:0] point;
        point = point_at(code_b, 8'hff, 8'(1 << (i % 8)));
        add(point, point, point, 64'(next()), 4'b0111);
      end
      single(point_at(code_b, 8'h00, 8'h80));

      // 1,200 points, evicted at 1,020
      for (int i = 0; i < 300; i++) begin
        logic [63:0] point;
        point = point_at(code_c, 8'd200, 8'h01);
        add(point, point, point, point, 4'b1111);
      end

      // 70 single points
      for (int i = 0; i < 70; i++) single(random_point(code_d));
      mark_last();
    endfunction

    // voxels of one to five points
    function void small_voxels();
      for (int v = 0; v < 60; v++) begin
        logic [41:0] code;
        code = code_in(v % 8, (v * 5) % 128, random_code());
        for (int n = 0; n <= v % 5; n++) single(random_point(code));
      end
      mark_last();
    endfunction

    // codes that fall from beat to beat, one per bank slot
    function void descending(int count, int extra_points);
      int slot_bank[4];
      int slot_set[4];
      for (int l = 0; l < 4; l++) begin
        slot_bank[l] = 2 * l + below(2);
        slot_set[l] = below(128);
      end
      for (int i = 0; i < count; i++) begin
        logic [63:0] lane[4];
        for (int l = 0; l < 4; l++) begin
          logic [41:0] base;
          base = {15'(count - i), 2'(l), 25'(next())};
          lane[l] = random_point(code_in(slot_bank[l], slot_set[l], base));
        end
        add(lane[0], lane[1], lane[2], lane[3], 4'b1111);
      end
      for (int i = 0; i < extra_points; i++) begin
        single(random_point(code_in(slot_bank[0], slot_set[0], {15'd0, 2'd0, 25'(next())})));
      end
      mark_last();
    endfunction

    // one code evicted again and again at the count limit
    function void equal_codes();
      logic [41:0] code;
      code = code_in(6, 77, random_code());
      for (int i = 0; i < 1600; i++) begin
        logic [63:0] point;
        point = random_point(code);
        add(point, point, point, point, 4'b1111);
      end
      mark_last();
    endfunction

    // one point a beat on three sets of one bank, with short gaps, so that scrubs fall among the operations
    function void sparse_sets(int bank, int count);
      logic [41:0] pool[$];
      for (int j = 0; j < 3; j++) begin
        int set;
        set = below(128);
        for (int k = 0; k < 3; k++) pool.push_back(code_in(bank, set, random_code()));
      end
      for (int i = 0; i < count; i++) single(random_point(pool[below(pool.size())]), below(4));
      mark_last();
    endfunction

    // codes spread over the banks, the top code bit set or clear, left in codes
    function void spread_codes(int count, bit high);
      codes.delete();
      for (int i = 0; i < count; i++) codes.push_back(code_in(i % 8, below(128), {high, 41'(next())}));
    endfunction

    // every accumulator filled with a code whose top bit is set. Before that, tiny codes sit in sets 0, 8,
    // 16 and so on of bank 0, and the filling evicts them one at a time, sixteen beats apart.
    function void all_slots(int tiny);
      for (int i = 0; i < tiny; i++) single(random_point(code_in(0, 8 * i, {1'b0, 16'd0, 25'(next())})));
      for (int j = 0; j < 128; j++) begin
        logic [63:0] lane[8];
        for (int b = 0; b < 8; b++) lane[b] = random_point(code_in(b, j, {1'b1, 41'(next())}));
        add(lane[0], lane[1], lane[2], lane[3], 4'b1111);
        add(lane[4], lane[5], lane[6], lane[7], 4'b1111);
      end
      mark_last();
    endfunction

    // rising codes in one slot, left in codes
    function void rising_codes(int bank, int count);
      int set;
      set = below(128);
      codes.delete();
      for (int i = 0; i < count; i++) codes.push_back(code_in(bank, set, {7'(i + 1), 35'(next())}));
    endfunction

    // probe frame of the sweeps: lane 3 repeats the position of lane 0, so some voxels hold two points
    function void probe();
      for (int i = 0; i < 24; i++) begin
        logic [63:0] lane[4];
        for (int l = 0; l < 4; l++) begin
          lane[l] = {8'(1 << l), 8'(next()), 16'(between(0, 160)), 16'(between(0, 160)), 16'(between(0, 160))};
        end
        lane[3][47:0] = lane[0][47:0];
        add(lane[0], lane[1], lane[2], lane[3], 4'b1111);
      end
      mark_last();
    endfunction

    // two codes of one bank and set, left in codes[0] and codes[1], arriving in turn so that each
    // point evicts the other code
    function void alternate_pair(int bank, int set, int points);
      codes.delete();
      codes.push_back(code_in(bank, set, random_code()));
      do codes[1] = code_in(bank, set, random_code()); while (codes[1] == codes[0]);
      for (int i = 0; i < points; i++) begin
        single(random_point(codes[0]));
        single(random_point(codes[1]));
      end
      mark_last();
    endfunction

    // One code per lane, each in a bank of its own, takes points of intensity 255 with its set
    // revisited one, two and three operations after the last write, while two other codes of the
    // bank fill the gaps. The sum passes 65,536 and 196,608 on the way.
    function void revisits(int first_bank, int points);
      logic [41:0] lane_code[4][3];
      int pattern[6] = '{0, 1, 2, 0, 0, 1};
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < 3; k++) lane_code[l][k] = code_in(first_bank + 2 * l, 17 + 40 * k, random_code());
      end
      for (int i = 0; i < 2 * points; i++) begin
        logic [63:0] lane[4];
        for (int l = 0; l < 4; l++) begin
          int which;
          which = pattern[i % 6];
          lane[l] = (which == 0) ? point_at(lane_code[l][0], 8'hff, 8'(1 << l)) : random_point(lane_code[l][which]);
        end
        add(lane[0], lane[1], lane[2], lane[3], 4'b1111);
      end
      mark_last();
    endfunction

    // Two keys a cycle into a deep window. Each beat installs two codes in slots of banks i mod 4
    // and 4 + i mod 4, which evict the codes installed 64 beats before. Codes rise by one step a
    // beat with a jitter of six steps, so most keys land among the largest entries. The lane
    // groups give updates of one to three points, so the counts are 1, 2 and 3.
    function void deep_pairs(int count);
      for (int i = 0; i < count; i++) begin
        logic [41:0] code[2];
        logic [63:0] point[2];
        logic [63:0] lane[4];
        logic [3:0] present;
        for (int l = 0; l < 2; l++) begin
          logic [41:0] base;
          base = 42'(i * 64 + below(384)) << 16;
          code[l] = code_in(4 * l + i % 4, (i / 4) % 16, base | 42'(next() & 16'hffff));
          point[l] = random_point(code[l]);
        end
        case (below(4))
          0: begin lane = '{point[0], point[0], point[1], point[1]}; present = 4'b1111; end
          1: begin lane = '{point[0], point[0], point[0], point[1]}; present = 4'b1111; end
          2: begin lane = '{point[0], point[1], point[1], point[1]}; present = 4'b1111; end
          default: begin lane = '{point[0], point[1], 64'(next()), 64'(next())}; present = 4'b0011; end
        endcase
        add(lane[0], lane[1], lane[2], lane[3], present);
      end
      mark_last();
    endfunction

    // one key a beat with a count of two or three, codes rising with a jitter of six beats;
    // beat i evicts the code of beat i - 128
    function void rising_singles(int count);
      for (int i = 0; i < count; i++) begin
        logic [63:0] point;
        logic [41:0] base;
        base = 42'(i * 64 + below(384)) << 16;
        point = random_point(code_in(i % 8, (i / 8) % 16, base | 42'(next() & 16'hffff)));
        add(point, point, point, 64'(next()), below(2) == 0 ? 4'b0011 : 4'b0111);
      end
      mark_last();
    endfunction

    // Scan-like beats of four points with rising codes, where lanes share codes so that each beat
    // makes keys updates. Beat i evicts the codes of beat i - 128, so nothing spills.
    function void rising_evictions(int keys, int count);
      for (int i = 0; i < count; i++) begin
        logic [63:0] point[4];
        logic [63:0] lane[4];
        for (int k = 0; k < keys; k++) point[k] = random_point(code_in(2 * k, i % 128, {12'(i), 2'(k), 28'(next())}));
        for (int l = 0; l < 4; l++) lane[l] = point[l * keys / 4];
        add(lane[0], lane[1], lane[2], lane[3], 4'b1111);
      end
      mark_last();
    endfunction

    // Two rising keys and two low keys a beat, each lane in a bank of its own. Beat i evicts the
    // codes of beat i - 128, so once a rising code has been sent, half the keys spill.
    function void split_beats(int count);
      for (int i = 0; i < count; i++) begin
        logic [63:0] lane[4];
        for (int l = 0; l < 4; l++) begin
          logic [41:0] base;
          base = (l < 2) ? {12'(i + 1), 2'(l), 28'(next())} : {12'd0, 2'(l), 28'(next())};
          lane[l] = random_point(code_in(2 * l, i % 128, base));
        end
        add(lane[0], lane[1], lane[2], lane[3], 4'b1111);
      end
      mark_last();
    endfunction

    // One point a beat, in turn in banks 2 and 6 and in four sets from first_set, each a new
    // rising code with the top bit set that evicts the one before it in its set
    function void rising_load(int first_set, int count);
      for (int i = 0; i < count; i++) begin
        single(random_point(code_in(i % 2 == 0 ? 2 : 6, first_set + i % 4, {1'b1, 20'(i), 21'(next())})));
      end
    endfunction

    // codes below 2**35, one in each set of the banks other than 2 and 6 up to 768, four a beat
    // in banks of their own; the codes are left in codes
    function void probe_codes(int count);
      int banks[6] = '{0, 1, 3, 4, 5, 7};
      codes.delete();
      for (int i = 0; i < count; i++) codes.push_back(code_in(banks[i % 6], (i / 6) % 128, {7'd0, 35'(next())}));
      for (int i = 0; i < count; i += 4) begin
        logic [63:0] lane[4];
        logic [3:0] present;
        for (int l = 0; l < 4; l++) begin
          present[l] = i + l < count;
          lane[l] = present[l] ? random_point(codes[i + l]) : 64'(next());
        end
        add(lane[0], lane[1], lane[2], lane[3], present);
      end
    endfunction

    // two codes through every set of every bank, so that every set evicts once; no tlast
    function void collide_everywhere();
      for (int j = 0; j < 128; j++) begin
        for (int round = 0; round < 2; round++) begin
          logic [63:0] lane[8];
          for (int b = 0; b < 8; b++) lane[b] = random_point(code_in(b, j, random_code()));
          add(lane[0], lane[1], lane[2], lane[3], 4'b1111);
          add(lane[4], lane[5], lane[6], lane[7], 4'b1111);
        end
      end
    endfunction

    // one point in every set of every bank
    function void lone_everywhere();
      for (int j = 0; j < 128; j++) begin
        logic [63:0] lane[8];
        for (int b = 0; b < 8; b++) lane[b] = random_point(code_in(b, j, random_code()));
        add(lane[0], lane[1], lane[2], lane[3], 4'b1111);
        add(lane[4], lane[5], lane[6], lane[7], 4'b1111);
      end
      mark_last();
    endfunction

    // slotted codes: codes[n] goes to bank n mod 8 and set first_set + n / 8
    function void slot_codes(logic [41:0] values[$], int first_set);
      codes.delete();
      foreach (values[n]) codes.push_back(code_in(n % 8, first_set + n / 8, values[n]));
    endfunction

    // two or three points for each code, four codes a beat, so that count bit 1 is set
    function void install_codes();
      for (int n = 0; n < codes.size(); n += 4) begin
        logic [63:0] lane[4];
        logic [3:0] present;
        for (int l = 0; l < 4; l++) begin
          present[l] = n + l < codes.size();
          lane[l] = present[l] ? random_point(codes[n + l]) : 64'(next());
        end
        add(lane[0], lane[1], lane[2], lane[3], present);
        add(lane[0], lane[1], lane[2], lane[3], present);
        add(lane[0], lane[1], lane[2], lane[3], present & 4'(next()));
      end
    endfunction

    // One beat that evicts codes[first] to codes[first + n - 1] together: each lane from
    // first_lane up brings a new code with the top bit set into the slot of one of them.
    function void evict_codes(int first, int n, int first_lane = 0);
      logic [63:0] lane[4];
      logic [3:0] present;
      present = '0;
      for (int l = 0; l < 4; l++) lane[l] = 64'(next());
      for (int k = 0; k < n; k++) begin
        logic [41:0] code;
        code = codes[first + k];
        lane[first_lane + k] = random_point(code_in(bank_of(code), set_of(code), {1'b1, 41'(next())}));
        present[first_lane + k] = 1'b1;
      end
      add(lane[0], lane[1], lane[2], lane[3], present);
    endfunction

    // Groups of keys codes that rise by one step a group with a jitter of four steps, so that
    // the keys of a group can rank anywhere among the smallest entries of the window
    function void jittered_groups(int groups, int keys);
      logic [41:0] values[$];
      for (int g = 0; g < groups; g++) begin
        for (int k = 0; k < keys; k++) values.push_back({2'b00, 10'(4 * g + below(16)), 30'(next())});
      end
      slot_codes(values, 0);
    endfunction

    // Groups of four keys against a window that holds four entries at EMIT_LEVEL 4 and sends four
    // voxels a cycle, one group a cycle. The first group fills the window, and each later group
    // places its keys just above last_emitted, just above the smallest entry or above all of
    // them, so that the four smallest of keys and entries leave in a chosen order. Values are in
    // units of 2**16, which leaves the low bits to the bank and set steering.
    function void ordered_groups(int groups);
      logic [41:0] values[$];
      longint entry[4];
      longint key[4];
      longint last;
      longint high;
      longint step;
      longint apart;
      step = longint'(1) << 14;
      apart = longint'(1) << 10;
      for (int i = 0; i < 4; i++) entry[i] = (i + 1) * step;
      last = 0;
      high = 5 * step;
      for (int i = 0; i < 4; i++) values.push_back(42'(entry[i]) << 16);
      for (int g = 1; g < groups; g++) begin
        longint merged[$];
        case (below(5))
          // three keys in the gap: entry 0 leaves fourth
          0: key = '{last + 1, last + 2, last + 3, high};
          // two keys in the gap: entry 1 leaves fourth
          1: key = '{last + 1, last + 2, high, high + apart};
          // one key in the gap and one after entry 0: entry 1 leaves fourth
          2: key = '{last + 1, entry[0] + 1, high, high + apart};
          // every key in the gap: the entries stay
          3: key = '{last + 1, last + 2, last + 3, last + 4};
          // every key above: the four entries leave
          default: key = '{high, high + apart, high + 2 * apart, high + 3 * apart};
        endcase
        high += step;
        merged = {entry[0], entry[1], entry[2], entry[3], key[0], key[1], key[2], key[3]};
        merged.sort();
        last = merged[3];
        for (int i = 0; i < 4; i++) entry[i] = merged[4 + i];
        for (int i = 0; i < 4; i++) values.push_back(42'(key[i]) << 16);
      end
      slot_codes(values, 0);
    endfunction

    // codes below 2**35 in distinct sets away from bank 2, left in codes
    function void low_codes(int count);
      codes.delete();
      for (int i = 0; i < count; i++) codes.push_back(code_in(i % 8 == 2 ? 3 : i % 8, (5 * i) % 128, {7'd0, 35'(next())}));
    endfunction

    function setting_t random_setting(int depth);
      setting_t s;
      s = reset_setting(depth);
      for (int a = 0; a < 3; a++) begin
        s.origin[a] = 16'(between(-40, 40));
        s.scale[a] = 16'(between(64, 512));
        s.box_min[a] = 14'(below(3) == 0 ? between(0, 30) : 0);
        s.box_max[a] = 14'(below(3) == 0 ? between(100, 400) : 16383);
      end
      s.min_count = 10'(below(4) == 0 ? between(0, 3) : 1);
      s.emit_level = 6'(between(4, depth - 4));
      s.age_tick = 16'(between(64, 2000));
      s.age_limit = 8'(between(1, 200));
      return s;
    endfunction
  endclass

endpackage

`endif
