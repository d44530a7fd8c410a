diff -u -r a/tb/tsb_ref.sv b/tb/tsb_ref.sv
--- a/tb/tsb_ref.sv	2026-12-22 00:50:26.311184695 +0000
+++ b/tb/tsb_ref.sv	2026-12-22 00:50:29.832027812 +0000
@@ -32,11 +32,13 @@
     longint taken_cycle;
   endclass
 
-  // IEEE 754 less-than on single precision: a NaN on either side is unordered, -0 equals +0
+  // IEEE 754 less-than on single precision: a NaN on either side is unordered, -0 equals +0.
+  // a new t below zero never wins, because the hit lies behind the ray's origin
   function automatic bit t_less(logic [31:0] a, logic [31:0] b);
     logic [31:0] key_a;
     logic [31:0] key_b;
     if (a[30:23] == 8'hff && a[22:0] != 0) return 1'b0;
+    if (a[31] && a[30:0] != 0) return 1'b0;
     if (b[30:23] == 8'hff && b[22:0] != 0) return 1'b0;
     if (a[30:0] == 0 && b[30:0] == 0) return 1'b0;
     key_a = a[31] ? ~a : {1'b1, a[30:0]};
@@ -87,6 +89,7 @@
     int unsigned count_tie;
     int unsigned count_nan;
     int unsigned count_zero_pair;
+    int unsigned count_behind;
     int unsigned count_init;
     int unsigned count_config;
     int unsigned count_read_lane;
@@ -266,6 +269,7 @@
             if (word == current.field[0]) count_tie++;
             if ((word[30:23] == 8'hff && word[22:0] != 0) || (current.field[0][30:23] == 8'hff && current.field[0][22:0] != 0)) count_nan++;
             if (word[30:0] == 0 && current.field[0][30:0] == 0) count_zero_pair++;
+            if (word[31] && word[30:0] != 0 && !(word[30:23] == 8'hff && word[22:0] != 0)) count_behind++;
             if (t_less(word, current.field[0])) begin
               count_win++;
               group_win[p][i] = 1'b1;
diff -u -r a/tb/tsb_tb.sv b/tb/tsb_tb.sv
--- a/tb/tsb_tb.sv	2026-12-22 00:50:26.311309142 +0000
+++ b/tb/tsb_tb.sv	2026-12-22 01:00:08.994053873 +0000
@@ -84,6 +84,11 @@
   int next_tag;
   longint last_progress;
 
+  // hand-worked answers of the directed hit groups, checked beside the model
+  beat_t known_response [4][$];
+  operand_t known_return [4][$];
+  logic [31:0] known_record [64][4];
+
   // reset tracking
   bit reset_acted;
   bit reset_low_prev;
@@ -155,9 +160,9 @@
     $display("counts: push %0d pop %0d empty_pop %0d spill %0d fill %0d truncate %0d drop %0d init %0d config %0d",
              model.count_push, model.count_pop, model.count_empty_pop, model.count_spill, model.count_fill,
              model.count_truncate, model.count_drop, model.count_init, model.count_config);
-    $display("counts: hit_lane %0d win %0d tie %0d nan %0d zero_pair %0d read_lane %0d read_open %0d",
+    $display("counts: hit_lane %0d win %0d tie %0d nan %0d zero_pair %0d behind %0d read_lane %0d read_open %0d",
              model.count_hit_lane, model.count_win, model.count_tie, model.count_nan, model.count_zero_pair,
-             model.count_read_lane, model.count_read_open);
+             model.count_behind, model.count_read_lane, model.count_read_open);
     if (latency_count > 0) begin
       $display("operand latency: min %0d max %0d mean %0.2f over %0d reads", latency_min, latency_max,
                real'(latency_sum) / real'(latency_count), latency_count);
@@ -198,6 +203,8 @@
       expected[p].delete();
       expected_taken[p].delete();
       reads_out[p].delete();
+      known_response[p].delete();
+      known_return[p].delete();
     end
     for (int k = 0; k < 64; k++) begin
       tag_busy[k] = 1'b0;
@@ -258,6 +265,20 @@
     if (model.read_check(r, vrf_opr_rsp_data, diff) != 0) begin
       fail($sformatf("operand part %0d warp %0d half %0d field %0d tag %0d:%s", r.part, r.warp, r.half, r.field, tag, diff));
     end
+    if (known_return[r.part].size() != 0) begin
+      operand_t want;
+      want = known_return[r.part].pop_front();
+      diff = "";
+      for (int i = 0; i < OPERAND_LANES; i++) begin
+        if (vrf_opr_rsp_data[32 * i +: 32] !== want[32 * i +: 32]) begin
+          diff = {diff, $sformatf(" lane%0d %08h expected %08h", i, vrf_opr_rsp_data[32 * i +: 32], want[32 * i +: 32])};
+        end
+      end
+      if (diff != "") begin
+        fail($sformatf("operand part %0d warp %0d half %0d field %0d tag %0d against the hand-worked record:%s", r.part,
+                       r.warp, r.half, r.field, tag, diff));
+      end
+    end
   endfunction
 
   // response beat on rt_step_out
@@ -280,6 +301,20 @@
     if (model.compare(e, rt_step_out_beat, diff) != 0) begin
       fail($sformatf("response %0d of partition %0d, header %08h:%s", e.index, p, e.beat[31:0], diff));
     end
+    if (known_response[p].size() != 0) begin
+      beat_t want;
+      want = known_response[p].pop_front();
+      diff = "";
+      if (rt_step_out_beat[31:0] !== want[31:0]) begin
+        diff = {diff, $sformatf(" header %08h expected %08h", rt_step_out_beat[31:0], want[31:0])};
+      end
+      for (int i = 0; i < LANES_PER_BEAT; i++) begin
+        if (rt_step_out_beat[32 * i + 32 +: 32] !== want[32 * i + 32 +: 32]) begin
+          diff = {diff, $sformatf(" lane%0d %08h expected %08h", i, rt_step_out_beat[32 * i + 32 +: 32], want[32 * i + 32 +: 32])};
+        end
+      end
+      if (diff != "") fail($sformatf("response %0d of partition %0d against the hand-worked answer:%s", e.index, p, diff));
+    end
     model.response_left(p);
   endfunction
 
@@ -879,11 +914,103 @@
     for (int k = 0; k < 8; k++) add_read(part, warp, group / 2, k % 4);
   endtask
 
+  // directed beats for partition 3, warps 4 and 5, which the rest of the collision run leaves alone. they draw
+  // nothing from the generator, so the rest of the run gets the same random words as without them
+  function automatic void known_config_tmax(logic [31:0] value);
+    beat_t beat;
+    beat = make_beat(KIND_CFG, 3, 0, 0, 0, CFG_TMAX, 8'h00, stim.next_seq());
+    beat = set_lane(beat, 0, value);
+    stim.steps.push_back(beat);
+  endfunction
+
+  function automatic void known_init(int warp, int group, logic [31:0] tmax);
+    beat_t beat;
+    int seq;
+    seq = stim.next_seq();
+    beat = make_beat(KIND_INIT, 3, warp, group, 0, 8'h00, 8'h00, seq);
+    for (int i = 0; i < LANES_PER_BEAT; i++) begin
+      known_record[(warp - 4) * 32 + group * LANES_PER_BEAT + i] = '{tmax, PRIM_NONE, INST_NONE, BARY_NONE};
+    end
+    stim.steps.push_back(beat);
+    known_response[3].push_back(beat);
+  endfunction
+
+  // the win mask is worked out by hand. a winner then takes its own four words, every other lane keeps its record,
+  // and the field-0 response carries the t committed after the compare
+  function automatic void known_hit_group(int warp, int group, logic [31:0] t [8], logic [7:0] wins);
+    for (int f = 0; f < 4; f++) begin
+      beat_t beat;
+      beat_t want;
+      int seq;
+      seq = stim.next_seq();
+      beat = make_beat(KIND_HIT, 3, warp, group, f, 8'hff, 8'h00, seq);
+      want = make_beat(KIND_HIT, 3, warp, group, f, wins, 8'h00, seq);
+      for (int i = 0; i < LANES_PER_BEAT; i++) begin
+        int index;
+        logic [31:0] word;
+        index = (warp - 4) * 32 + group * LANES_PER_BEAT + i;
+        word = f == 0 ? t[i] : {8'(seq), 8'(f), 8'(warp), 8'(index)};
+        beat[32 * i + 32 +: 32] = word;
+        if (wins[i]) known_record[index][f] = word;
+        want[32 * i + 32 +: 32] = f == 0 ? known_record[index][0] : 32'h0;
+      end
+      stim.steps.push_back(beat);
+      known_response[3].push_back(want);
+    end
+  endfunction
+
+  // hits behind the ray's origin: a t below zero never wins, whatever the committed t, and -0 still equals +0
+  task automatic behind_origin();
+    logic [31:0] committed [7] = '{32'h4120_0000, 32'h0000_0001, 32'h0000_0000, 32'h8000_0000, 32'h7f80_0000,
+                                   32'hff80_0000, 32'h7fc0_0000};
+    logic [7:0] matrix_wins [7] = '{8'ha0, 8'h20, 8'h00, 8'h00, 8'ha0, 8'h00, 8'h00};
+    logic [31:0] matrix_t [8] = '{32'hbf80_0000, 32'hc2c8_0000, 32'h807f_ffff, 32'h8000_0001, 32'hff80_0000,
+                                  32'h8000_0000, 32'h8080_0000, 32'h3f80_0000};
+    logic [31:0] chain_t [3][8] = '{
+      '{32'hbf80_0000, 32'h40a0_0000, 32'h8000_0001, 32'hff80_0000, 32'h807f_ffff, 32'hc2c8_0000, 32'h8080_0000,
+        32'hbf00_0000},
+      '{32'h4100_0000, 32'hbf80_0000, 32'hff80_0000, 32'h8000_0001, 32'hc2c8_0000, 32'h807f_ffff, 32'hbf00_0000,
+        32'h8080_0000},
+      '{32'hff80_0000, 32'h8000_0000, 32'h4120_0000, 32'h807f_ffff, 32'h8000_0001, 32'h8080_0000, 32'hc2c8_0000,
+        32'hbf80_0000}};
+    logic [7:0] chain_wins [3] = '{8'h02, 8'h01, 8'h02};
+
+    // six negative t values, -0 and 1.0 against each committed class on a lane group of its own
+    for (int k = 0; k < 7; k++) begin
+      known_config_tmax(committed[k]);
+      known_init(4 + k / 4, k % 4, committed[k]);
+      known_hit_group(4 + k / 4, k % 4, matrix_t, matrix_wins[k]);
+    end
+
+    // three groups back to back on one lane group, so each compare takes the t just written from the write
+    // pipeline: 5.0 wins beside negatives, -1.0 then loses against it while 8.0 wins on the partner lane, and
+    // finally -inf loses against 8.0 and -0 wins against 5.0
+    known_config_tmax(32'h4120_0000);
+    known_init(5, 3, 32'h4120_0000);
+    for (int k = 0; k < 3; k++) known_hit_group(5, 3, chain_t[k], chain_wins[k]);
+    known_config_tmax(TMAX_RESET);
+    wait_quiet();
+
+    // every field of both warps read back
+    for (int w = 4; w < 6; w++) begin
+      for (int h = 0; h < 2; h++) begin
+        for (int f = 0; f < 4; f++) begin
+          operand_t want;
+          for (int i = 0; i < OPERAND_LANES; i++) want[32 * i +: 32] = known_record[(w - 4) * 32 + h * OPERAND_LANES + i][f];
+          add_read(3, w, h, f);
+          known_return[3].push_back(want);
+        end
+      end
+    end
+    wait_quiet();
+  endtask
+
   task automatic run_collisions(int length);
     int gap_percent [3] = '{100, 60, 30};
     power_on_reset();
     init_all(4'b1111);
     wait_quiet();
+    behind_origin();
     for (int p = 0; p < 4; p += 3) begin
       lane_pair_groups(p, 1, 1, 0);
       lane_pair_groups(p, 1, 3, 6);
@@ -1222,30 +1349,46 @@
     if (t_less(32'h0000_0000, 32'h8000_0000) || t_less(32'h8000_0000, 32'h0000_0000)) failures++;
     if (t_less(32'h7fc0_0000, 32'h3f80_0000) || t_less(32'h3f80_0000, 32'h7fc0_0000)) failures++;
     if (t_less(32'h3f80_0000, 32'h3f80_0000) || !t_less(32'h3f80_0000, 32'h4000_0000)) failures++;
-    if (!t_less(32'hbf80_0000, 32'h8000_0000) || !t_less(32'h8000_0001, 32'h0000_0000)) failures++;
-    if (!t_less(32'h8000_0002, 32'h8000_0001) || t_less(32'h8000_0000, 32'h8000_0001)) failures++;
-    if (!t_less(32'hff80_0000, 32'hc2c8_0000) || !t_less(32'h7f7f_ffff, 32'h7f80_0000)) failures++;
-    if (t_less(32'h7f80_0000, 32'h7f80_0000) || !t_less(32'h0000_0001, 32'h0000_0002)) failures++;
+    if (t_less(32'h8000_0000, 32'h8000_0000) || t_less(32'h8000_0000, 32'h8000_0001)) failures++;
+    if (!t_less(32'h7f7f_ffff, 32'h7f80_0000) || t_less(32'h7f80_0000, 32'h7f80_0000)) failures++;
+    if (!t_less(32'h0000_0001, 32'h0000_0002) || t_less(32'h3f80_0000, 32'hbf80_0000)) failures++;
+
+    // a new t below zero never wins, while -0 still wins against a positive t
+    if (t_less(32'hbf80_0000, 32'h3f80_0000) || t_less(32'hbf80_0000, 32'h8000_0000)) failures++;
+    if (t_less(32'h8000_0001, 32'h0000_0000) || t_less(32'h8000_0001, 32'h0000_0001)) failures++;
+    if (t_less(32'h8000_0002, 32'h8000_0001) || t_less(32'h807f_ffff, 32'h7f80_0000)) failures++;
+    if (t_less(32'hff80_0000, 32'hc2c8_0000) || t_less(32'hff80_0000, 32'h4120_0000)) failures++;
+    if (t_less(32'hc2c8_0000, 32'h7fc0_0000) || t_less(32'hffc0_0001, 32'h3f80_0000)) failures++;
+    if (!t_less(32'h8000_0000, 32'h0000_0001) || !t_less(32'h8000_0000, 32'h7f80_0000)) failures++;
 
-    // a hit group: lane 0 wins, lane 1 ties, lane 2 has NaN, lane 3 has no hit
+    // a hit group: lane 0 wins, lane 1 ties, lane 2 has NaN, lane 3 has no hit, lanes 4 and 6 lie below zero
+    // and lane 5 wins with -0
     beat = make_beat(KIND_CFG, 0, 0, 0, 0, CFG_TMAX, 8'h00, 0);
     beat = set_lane(beat, 0, 32'h4120_0000);
     void'(m.apply(beat));
     beat = make_beat(KIND_INIT, 0, 1, 0, 0, 8'hff, 8'h00, 0);
     void'(m.apply(beat));
-    beat = make_beat(KIND_HIT, 0, 1, 0, 0, 8'h07, 8'h00, 0);
+    beat = make_beat(KIND_HIT, 0, 1, 0, 0, 8'h77, 8'h00, 0);
     beat = set_lane(beat, 0, 32'h40a0_0000);
     beat = set_lane(beat, 1, 32'h4120_0000);
     beat = set_lane(beat, 2, 32'h7fc0_0000);
+    beat = set_lane(beat, 4, 32'hbf80_0000);
+    beat = set_lane(beat, 5, 32'h8000_0000);
+    beat = set_lane(beat, 6, 32'h8000_0001);
     r = m.apply(beat);
-    if (r.beat[18:11] != 8'h01 || lane_word(r.beat, 0) != 32'h40a0_0000 || lane_word(r.beat, 1) != 32'h4120_0000 ||
+    if (r.beat[18:11] != 8'h21 || lane_word(r.beat, 0) != 32'h40a0_0000 || lane_word(r.beat, 1) != 32'h4120_0000 ||
         lane_word(r.beat, 2) != 32'h4120_0000 || lane_word(r.beat, 3) != 32'h4120_0000) failures++;
-    beat = make_beat(KIND_HIT, 0, 1, 0, 1, 8'h07, 8'h00, 0);
+    if (lane_word(r.beat, 4) != 32'h4120_0000 || lane_word(r.beat, 5) != 32'h8000_0000 ||
+        lane_word(r.beat, 6) != 32'h4120_0000) failures++;
+    beat = make_beat(KIND_HIT, 0, 1, 0, 1, 8'h77, 8'h00, 0);
     beat = set_lane(beat, 0, 32'h1234);
     beat = set_lane(beat, 1, 32'h5678);
+    beat = set_lane(beat, 4, 32'h9abc);
+    beat = set_lane(beat, 5, 32'hdef0);
     r = m.apply(beat);
-    if (r.beat[18:11] != 8'h01 || lane_word(r.beat, 0) != 32'h0) failures++;
+    if (r.beat[18:11] != 8'h21 || lane_word(r.beat, 0) != 32'h0) failures++;
     if (m.latest(0, 32).field[1] != 32'h1234 || m.latest(0, 33).field[1] != PRIM_NONE) failures++;
+    if (m.latest(0, 36).field[1] != PRIM_NONE || m.latest(0, 37).field[1] != 32'hdef0) failures++;
 
     if (failures != 0) fail($sformatf("reference model self-test: %0d wrong answers", failures));
   endfunction
