module tsb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tsb_pkg::*;
  import tsb_ref_pkg::*;
  import tsb_tb_pkg::*;

  localparam int READ_OFF = 0;
  localparam int READ_EVERY_SECOND = 1;
  localparam int READ_FULL = 2;
  localparam int READ_BURST = 3;

  localparam int OPERAND_PIPELINE_CYCLES = 8;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic rt_step_in_valid;
  logic rt_step_in_ready;
  logic [BEAT_BITS-1:0] rt_step_in_beat;
  logic rt_step_out_valid;
  logic rt_step_out_ready;
  logic [BEAT_BITS-1:0] rt_step_out_beat;
  logic vrf_opr_req_valid;
  logic vrf_opr_req_ready;
  logic [1:0] vrf_opr_req_part;
  logic [2:0] vrf_opr_req_warp;
  logic vrf_opr_req_half;
  logic [1:0] vrf_opr_req_field;
  logic [TAG_BITS-1:0] vrf_opr_req_tag;
  logic vrf_opr_rsp_valid;
  logic [TAG_BITS-1:0] vrf_opr_rsp_tag;
  logic [OPERAND_BITS-1:0] vrf_opr_rsp_data;

  tsb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rt_step_in_valid(rt_step_in_valid),
    .rt_step_in_ready(rt_step_in_ready),
    .rt_step_in_beat(rt_step_in_beat),
    .rt_step_out_valid(rt_step_out_valid),
    .rt_step_out_ready(rt_step_out_ready),
    .rt_step_out_beat(rt_step_out_beat),
    .vrf_opr_req_valid(vrf_opr_req_valid),
    .vrf_opr_req_ready(vrf_opr_req_ready),
    .vrf_opr_req_part(vrf_opr_req_part),
    .vrf_opr_req_warp(vrf_opr_req_warp),
    .vrf_opr_req_half(vrf_opr_req_half),
    .vrf_opr_req_field(vrf_opr_req_field),
    .vrf_opr_req_tag(vrf_opr_req_tag),
    .vrf_opr_rsp_valid(vrf_opr_rsp_valid),
    .vrf_opr_rsp_tag(vrf_opr_rsp_tag),
    .vrf_opr_rsp_data(vrf_opr_rsp_data)
  );

  // run settings
  string test_name;
  int seed;
  longint max_cycles;
  tsb_ref model;
  tsb_random rng;
  tsb_stimulus stim;

  // checker state
  longint cycle;
  int errors;
  string error_lines [$];
  tsb_response expected [4][$];
  longint expected_taken [4][$];
  tsb_read reads_out [4][$];
  tsb_read tag_read [64];
  bit tag_busy [64];
  int next_tag;
  longint last_progress;

  // reset tracking
  bit reset_acted;
  bit reset_low_prev;
  bit in_reset;
  longint reset_edge;
  longint release_edge;
  bit step_ready_risen;
  bit read_ready_risen;
  bit first_access_pending;
  beat_t after_reset_steps [$];
  read_request_t after_reset_reads [$];

  // drivers
  bit step_offered;
  bit read_offered;
  bit auto_steps;
  bit auto_reads;
  int step_offer_percent;
  int read_mode;
  int burst_left;
  int gap_left;
  int out_ready_mode;
  int out_ready_percent;
  int stall_left;

  // measurement
  bit measuring;
  longint count_step_in;
  longint count_step_out;
  longint count_read_in;
  longint count_read_out;
  longint window_step_in;
  longint window_step_out;
  longint window_read_out;
  longint window_start;
  longint window_end;
  int latency_max;
  longint response_wait_max;
  int latency_min;
  longint latency_sum;
  longint latency_count;

  // clock from the period given on the command line
  initial begin
    real period_ns;
    realtime high;
    realtime low;
    period_ns = 0.937;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0;
    low = period_ns - high;
    clk = 1'b0;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  function automatic void fail(string message);
    string line;
    errors++;
    line = $sformatf("cycle %0d (%0t): %s", cycle, $realtime, message);
    if (error_lines.size() < 8) error_lines.push_back(line);
    if (errors <= 20) $display("MISMATCH %s", line);
  endfunction

  function automatic void end_run();
    $display("counts: step_in %0d step_out %0d read_in %0d read_out %0d", count_step_in, count_step_out, count_read_in, count_read_out);
    $display("counts: push %0d pop %0d empty_pop %0d spill %0d fill %0d truncate %0d drop %0d init %0d config %0d",
             model.count_push, model.count_pop, model.count_empty_pop, model.count_spill, model.count_fill,
             model.count_truncate, model.count_drop, model.count_init, model.count_config);
    $display("counts: hit_lane %0d win %0d tie %0d nan %0d zero_pair %0d read_lane %0d read_open %0d",
             model.count_hit_lane, model.count_win, model.count_tie, model.count_nan, model.count_zero_pair,
             model.count_read_lane, model.count_read_open);
    if (latency_count > 0) begin
      $display("operand latency: min %0d max %0d mean %0.2f over %0d reads", latency_min, latency_max,
               real'(latency_sum) / real'(latency_count), latency_count);
    end
    $display("response wait: max %0d cycles", response_wait_max);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      foreach (error_lines[i]) $display("first mismatches: %s", error_lines[i]);
      $display("BENCH FAIL: %0d mismatches in %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic bit outstanding();
    for (int p = 0; p < 4; p++) begin
      if (expected[p].size() != 0 || reads_out[p].size() != 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int free_tag();
    for (int k = 0; k < 64; k++) begin
      int tag;
      tag = (next_tag + k) % 64;
      if (!tag_busy[tag]) begin
        next_tag = (tag + 1) % 64;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic void clear_traffic();
    model.reset();
    for (int p = 0; p < 4; p++) begin
      expected[p].delete();
      expected_taken[p].delete();
      reads_out[p].delete();
    end
    for (int k = 0; k < 64; k++) begin
      tag_busy[k] = 1'b0;
      tag_read[k] = null;
    end
    stim.steps.delete();
    stim.reads.delete();
    step_offered = 1'b0;
    read_offered = 1'b0;
    foreach (after_reset_steps[i]) stim.steps.push_back(after_reset_steps[i]);
    foreach (after_reset_reads[i]) stim.reads.push_back(after_reset_reads[i]);
    after_reset_steps.delete();
    after_reset_reads.delete();
  endfunction

  // operand read taken on the west pins
  function automatic void take_read();
    tsb_read r;
    int tag;
    tag = int'(vrf_opr_req_tag);
    r = model.read_taken(int'(vrf_opr_req_part), int'(vrf_opr_req_warp), int'(vrf_opr_req_half), int'(vrf_opr_req_field), tag, cycle);
    reads_out[r.part].push_back(r);
    tag_read[tag] = r;
    count_read_in++;
  endfunction

  // operand return on the west pins
  function automatic void check_return();
    tsb_read r;
    string diff;
    int latency;
    int tag;
    tag = int'(vrf_opr_rsp_tag);
    r = tag_read[tag];
    last_progress = cycle;
    if (r == null) begin
      fail($sformatf("operand return with tag %0d that no read in flight has", tag));
      return;
    end
    if (reads_out[r.part][0] != r) begin
      fail($sformatf("operand return tag %0d of partition %0d out of request order (expected tag %0d)", tag, r.part, reads_out[r.part][0].tag));
    end
    foreach (reads_out[r.part][i]) begin
      if (reads_out[r.part][i] == r) begin
        reads_out[r.part].delete(i);
        break;
      end
    end
    tag_read[tag] = null;
    tag_busy[tag] = 1'b0;
    latency = int'(cycle - r.taken_cycle);
    latency_max = latency > latency_max ? latency : latency_max;
    latency_min = latency < latency_min ? latency : latency_min;
    latency_sum += longint'(latency);
    latency_count++;
    count_read_out++;
    if (measuring) window_read_out++;
    if (model.read_check(r, vrf_opr_rsp_data, diff) != 0) begin
      fail($sformatf("operand part %0d warp %0d half %0d field %0d tag %0d:%s", r.part, r.warp, r.half, r.field, tag, diff));
    end
  endfunction

  // response beat on rt_step_out
  function automatic void check_response();
    tsb_response e;
    string diff;
    int p;
    longint wait_cycles;
    p = int'(rt_step_out_beat[3:2]);
    last_progress = cycle;
    count_step_out++;
    if (measuring) window_step_out++;
    if (expected[p].size() == 0) begin
      fail($sformatf("response %08h for partition %0d with no beat in flight", rt_step_out_beat[31:0], p));
      return;
    end
    e = expected[p].pop_front();
    wait_cycles = cycle - expected_taken[p].pop_front();
    response_wait_max = wait_cycles > response_wait_max ? wait_cycles : response_wait_max;
    if (model.compare(e, rt_step_out_beat, diff) != 0) begin
      fail($sformatf("response %0d of partition %0d, header %08h:%s", e.index, p, e.beat[31:0], diff));
    end
    model.response_left(p);
  endfunction

  // beat taken on rt_step_in
  function automatic void take_step();
    tsb_response r;
    r = model.apply(rt_step_in_beat);
    count_step_in++;
    if (measuring) window_step_in++;
    if (r != null) begin
      expected[r.beat[3:2]].push_back(r);
      expected_taken[r.beat[3:2]].push_back(cycle);
    end
  endfunction

  function automatic bit offer_read_now();
    case (read_mode)
      READ_EVERY_SECOND: return cycle % 2 == 0;
      READ_FULL: return 1'b1;
      READ_BURST: begin
        if (burst_left > 0) begin
          burst_left--;
          return 1'b1;
        end
        if (gap_left > 0) begin
          gap_left--;
          return 1'b0;
        end
        burst_left = rng.range(4, 16);
        gap_left = rng.range(8, 60);
        return 1'b1;
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic next_out_ready();
    case (out_ready_mode)
      READY_RANDOM: return rng.chance(out_ready_percent);
      READY_STALLS: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if (rng.chance(1)) begin
          stall_left = rng.range(40, 300);
          return 1'b0;
        end
        return rng.chance(out_ready_percent);
      end
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin
    bit rst_now;
    bit judge;
    bit step_taken;
    bit read_taken;
    cycle++;
    rst_now = !rst_n;
    judge = reset_acted && !reset_low_prev && !(cycle - reset_edge >= 1 && cycle - reset_edge <= 2);

    // ready low in every cycle after an edge that sampled reset, valid outputs low from the third
    if (reset_acted && reset_low_prev) begin
      if (rt_step_in_ready !== 1'b0) fail("rt_step_in_ready is not low in reset");
      if (vrf_opr_req_ready !== 1'b0) fail("vrf_opr_req_ready is not low in reset");
      if (cycle - 1 - reset_edge >= 2) begin
        if (rt_step_out_valid !== 1'b0) fail("rt_step_out_valid is not low three cycles into reset");
        if (vrf_opr_rsp_valid !== 1'b0) fail("vrf_opr_rsp_valid is not low three cycles into reset");
      end
    end

    // ready outputs rise at most four cycles after release
    if (reset_acted && !reset_low_prev && !in_reset && cycle - release_edge <= 5) begin
      if (rt_step_in_ready === 1'b1) step_ready_risen = 1'b1;
      if (vrf_opr_req_ready === 1'b1) read_ready_risen = 1'b1;
      if (cycle - release_edge == 5) begin
        if (!step_ready_risen) fail("rt_step_in_ready did not rise within four cycles of release");
        if (!read_ready_risen) fail("vrf_opr_req_ready did not rise within four cycles of release");
      end
    end

    // beat offered through the release is taken in the first ready cycle
    if (first_access_pending && !reset_low_prev && !rst_now && rt_step_in_ready === 1'b1) begin
      first_access_pending = 1'b0;
      if (rt_step_in_valid !== 1'b1) fail("bench: no beat offered in the first ready cycle after reset");
    end

    step_taken = rt_step_in_valid && rt_step_in_ready === 1'b1 && !rst_now && reset_acted && !reset_low_prev;
    read_taken = vrf_opr_req_valid && vrf_opr_req_ready === 1'b1 && !rst_now && reset_acted && !reset_low_prev;

    if (read_taken) take_read();
    if (judge && vrf_opr_rsp_valid === 1'b1) check_return();
    if (judge && rt_step_out_valid === 1'b1 && rt_step_out_ready) check_response();
    if (step_taken) take_step();

    // reset entry and release
    if (rst_now && !in_reset) begin
      in_reset = 1'b1;
      reset_acted = 1'b1;
      reset_edge = cycle;
      clear_traffic();
      if (stim.steps.size() != 0) first_access_pending = 1'b1;
    end
    if (!rst_now && in_reset) begin
      in_reset = 1'b0;
      release_edge = cycle;
      step_ready_risen = 1'b0;
      read_ready_risen = 1'b0;
    end
    reset_low_prev = rst_now;

    // watchdogs
    if (!outstanding()) last_progress = cycle;
    if (cycle - last_progress > 3000) begin
      fail("no response or operand return for 3000 cycles with work in flight");
      end_run();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      end_run();
    end
    if (errors > 50) end_run();

    // step beats
    if (step_taken) begin
      void'(stim.steps.pop_front());
      step_offered = 1'b0;
    end
    if (!step_offered && !in_reset && auto_steps && stim.steps.size() == 0) stim.plan();
    if (!step_offered && stim.steps.size() != 0 && (step_offer_percent >= 100 || rng.chance(step_offer_percent))) begin
      step_offered = 1'b1;
      rt_step_in_beat <= stim.steps[0];
    end
    rt_step_in_valid <= step_offered;

    // operand reads
    if (read_taken) read_offered = 1'b0;
    if (!read_offered) begin
      bit offer;
      offer = stim.reads.size() != 0 && read_mode == READ_OFF;
      if (read_mode != READ_OFF) offer = offer_read_now();
      if (offer && !in_reset && auto_reads && stim.reads.size() == 0) stim.reads.push_back(stim.random_read());
      if (offer && stim.reads.size() != 0) begin
        int tag;
        tag = free_tag();
        if (tag >= 0) begin
          read_request_t request;
          request = stim.reads.pop_front();
          tag_busy[tag] = 1'b1;
          read_offered = 1'b1;
          vrf_opr_req_part <= request.part;
          vrf_opr_req_warp <= request.warp;
          vrf_opr_req_half <= request.half;
          vrf_opr_req_field <= request.field;
          vrf_opr_req_tag <= 6'(tag);
        end
      end
    end
    vrf_opr_req_valid <= read_offered;

    rt_step_out_ready <= next_out_ready();
  end

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // reset changes at the falling edge, half a cycle away from the edge that samples it
  task automatic drive_reset(bit level);
    @(negedge clk);
    rst_n = level;
  endtask

  task automatic power_on_reset();
    drive_reset(1'b0);
    cycles(8);
    drive_reset(1'b1);
    cycles(8);
  endtask

  task automatic wait_drained();
    while (stim.steps.size() != 0 || step_offered) @(posedge clk);
  endtask

  task automatic wait_quiet();
    longint start;
    start = cycle;
    while (stim.steps.size() != 0 || step_offered || stim.reads.size() != 0 || read_offered || outstanding()) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        fail("traffic did not drain within 5000 cycles");
        end_run();
      end
    end
  endtask

  task automatic init_all(bit [3:0] parts);
    for (int w = 0; w < WARPS; w++) begin
      for (int g = 0; g < 4; g++) begin
        for (int p = 0; p < 4; p++) begin
          if (parts[p]) stim.add_init(p, w, g, 8'hff);
        end
      end
    end
  endtask

  function automatic void add_read(int part, int warp, int half, int field);
    read_request_t r;
    r.part = 2'(part);
    r.warp = 3'(warp);
    r.half = 1'(half);
    r.field = 2'(field);
    stim.reads.push_back(r);
  endfunction

  // every record of the given partitions read back once traffic has stopped
  task automatic final_sweep(bit [3:0] parts);
    int saved_mode;
    wait_quiet();
    saved_mode = read_mode;
    read_mode = READ_FULL;
    for (int p = 0; p < 4; p++) begin
      if (!parts[p]) continue;
      for (int w = 0; w < WARPS; w++) begin
        for (int h = 0; h < 2; h++) begin
          for (int f = 0; f < 4; f++) add_read(p, w, h, f);
        end
      end
    end
    wait_quiet();
    read_mode = saved_mode;
  endtask

  task automatic stop_traffic();
    auto_steps = 1'b0;
    auto_reads = 1'b0;
    read_mode = READ_OFF;
    step_offer_percent = 100;
    out_ready_mode = READY_ALWAYS;
    wait_quiet();
  endtask

  function automatic void start_window();
    measuring = 1'b1;
    window_start = cycle;
    window_step_in = 0;
    window_step_out = 0;
    window_read_out = 0;
  endfunction

  function automatic void stop_window();
    measuring = 1'b0;
    window_end = cycle;
  endfunction

  function automatic real per_kcycle(longint count);
    return 1000.0 * real'(count) / real'(window_end - window_start);
  endfunction

  function automatic void print_window(string prefix);
    $display("FIGURE %sstep_in_per_kcycle %0.1f", prefix, per_kcycle(window_step_in));
    $display("FIGURE %sstep_out_per_kcycle %0.1f", prefix, per_kcycle(window_step_out));
    $display("FIGURE %soperand_per_kcycle %0.1f", prefix, per_kcycle(window_read_out));
  endfunction

  // sustained traffic with owners at random, or partition 0 alone
  task automatic run_workload(bit single_owner, int length);
    string prefix;
    prefix = single_owner ? "single_owner_" : "";
    if (single_owner) begin
      stim.owner = 0;
      stim.read_owner = 0;
    end
    power_on_reset();
    init_all(single_owner ? 4'b0001 : 4'b1111);
    wait_drained();
    auto_steps = 1'b1;
    auto_reads = 1'b1;
    read_mode = READ_EVERY_SECOND;
    cycles(400);
    start_window();
    $display("FIGURE %smeasure_start_ns %0.1f", prefix, $realtime);
    cycles(length);
    stop_window();
    $display("FIGURE %smeasure_end_ns %0.1f", prefix, $realtime);
    stop_traffic();
    print_window(prefix);
    final_sweep(single_owner ? 4'b0001 : 4'b1111);
  endtask

  // isolated reads, one in flight at a time, without step traffic
  task automatic run_latency();
    power_on_reset();
    init_all(4'b1111);
    for (int k = 0; k < 48; k++) stim.add_hit_group(k % 4, rng.below(WARPS), rng.below(4), 8'(rng.word()));
    wait_quiet();
    latency_max = 0;
    latency_min = 1000;
    latency_sum = 0;
    latency_count = 0;
    for (int k = 0; k < 160; k++) begin
      read_request_t r;
      r = stim.random_read();
      stim.reads.push_back(r);
      wait_quiet();
      cycles(rng.range(0, 3));
    end
    $display("FIGURE operand_latency_cycles %0d", latency_max);
    if (latency_max > 10) fail($sformatf("operand latency %0d cycles without conflicts, more than 10", latency_max));

    // nothing else uses the banks, so every read must take exactly the eight stages of the operand pipeline
    if (latency_min != OPERAND_PIPELINE_CYCLES || latency_max != OPERAND_PIPELINE_CYCLES) begin
      fail($sformatf("operand latency %0d to %0d cycles without conflicts, where the pipeline gives %0d", latency_min,
                     latency_max, OPERAND_PIPELINE_CYCLES));
    end
  endtask

  // reset asserted in mid-traffic, a beat and a read offered through the release
  task automatic run_reset();
    int lengths [4] = '{1, 3, 6, 2};
    power_on_reset();
    init_all(4'b1111);
    wait_drained();
    stim.step_warps = 1;
    stim.percent_push_grow = 85;
    auto_steps = 1'b1;
    auto_reads = 1'b1;
    read_mode = READ_EVERY_SECOND;
    out_ready_mode = READY_RANDOM;
    out_ready_percent = 70;
    foreach (lengths[n]) begin
      int part;
      int warp;
      int group;
      int best;

      // one lane group with a full overflow group before each reset
      stim.add_init(n % 4, 1, 0, 8'hff);
      for (int k = 0; k < 10; k++) stim.add_step(n % 4, 1, 0, 8'hff, 8'h00);
      cycles(rng.range(300, 500));

      // the deepest lane group pops on every lane after reset: its stacks must be empty and its
      // overflow groups free, so the second pop finds nothing to fill from
      best = -1;
      for (int p = 0; p < 4; p++) begin
        for (int t = 0; t < THREADS; t += LANES_PER_BEAT) begin
          if (model.depth(p, t) + 8 * model.overflow_full[p][t] > best) begin
            best = model.depth(p, t) + 8 * model.overflow_full[p][t];
            part = p;
            warp = t / 32;
            group = (t % 32) / LANES_PER_BEAT;
          end
        end
      end
      for (int k = 0; k < 3; k++) begin
        beat_t first;
        first = make_beat(KIND_STEP, part, warp, group, 0, k == 0 ? 8'hff : 8'h00, 8'hff, stim.next_seq());
        for (int i = 0; i < LANES_PER_BEAT; i++) first = set_lane(first, i, rng.word());
        after_reset_steps.push_back(first);
      end
      for (int w = 0; w < WARPS; w++) begin
        for (int g = 0; g < 4; g++) begin
          for (int p = 0; p < 4; p++) begin
            beat_t root;
            root = make_beat(KIND_INIT, p, w, g, 0, 8'hff, 8'h00, stim.next_seq());
            for (int i = 0; i < LANES_PER_BEAT; i++) root = set_lane(root, i, rng.word());
            after_reset_steps.push_back(root);
          end
        end
      end
      after_reset_reads.push_back(stim.random_read());

      drive_reset(1'b0);
      cycles(lengths[n]);
      drive_reset(1'b1);
      $display("reset %0d: %0d cycles, released at %0t", n, lengths[n], $realtime);
      cycles(20);
    end
    cycles(300);
    stop_traffic();
    final_sweep(4'b1111);
  endtask

  // back-pressure on every interface
  task automatic run_backpressure(int length);
    power_on_reset();
    init_all(4'b1111);
    wait_drained();

    // spills and fills at the spill slices' full rate while responses are held back
    out_ready_mode = READY_RANDOM;
    out_ready_percent = 55;
    spill_storm(7, 30);
    wait_quiet();
    out_ready_mode = READY_ALWAYS;

    stim.step_warps = 1;
    stim.percent_push_grow = 80;
    auto_steps = 1'b1;
    auto_reads = 1'b1;
    read_mode = READ_BURST;
    step_offer_percent = 75;
    out_ready_mode = READY_STALLS;
    out_ready_percent = 55;
    cycles(length);
    stop_traffic();
    final_sweep(4'b1111);
  endtask

  // hit groups on one lane pair with reads between
  task automatic lane_pair_groups(int part, int warp, int group, int lane);
    beat_t beat;
    logic [31:0] t_first [8];
    logic [31:0] t_second [8];
    logic [31:0] t_third [8];
    logic [7:0] pair;
    pair = 8'b11 << lane;
    for (int i = 0; i < 8; i++) begin
      t_first[i] = 32'h4120_0000;
      t_second[i] = 32'h41a0_0000;
      t_third[i] = 32'h40a0_0000;
    end
    t_second[lane] = 32'h40a0_0000;
    t_third[lane] = 32'h40e0_0000;
    t_third[lane + 1] = 32'h4110_0000;

    // committed t of 10.0, then 5.0 wins on the even lane and 20.0 loses on the odd one
    for (int f = 0; f < 4; f++) begin
      beat = make_beat(KIND_HIT, part, warp, group, f, 8'hff, 8'h00, stim.next_seq());
      for (int i = 0; i < 8; i++) beat = set_lane(beat, i, f == 0 ? t_first[i] : rng.word());
      stim.steps.push_back(beat);
    end
    for (int f = 0; f < 4; f++) begin
      beat = make_beat(KIND_HIT, part, warp, group, f, pair, 8'h00, stim.next_seq());
      for (int i = 0; i < 8; i++) beat = set_lane(beat, i, f == 0 ? t_second[i] : rng.word());
      stim.steps.push_back(beat);
    end

    // then 7.0 loses against the 5.0 just committed and 9.0 wins against 10.0
    for (int f = 0; f < 4; f++) begin
      beat = make_beat(KIND_HIT, part, warp, group, f, pair, 8'h00, stim.next_seq());
      for (int i = 0; i < 8; i++) beat = set_lane(beat, i, f == 0 ? t_third[i] : rng.word());
      stim.steps.push_back(beat);
    end

    // and a tie at 5.0 keeps the earlier record
    for (int f = 0; f < 4; f++) begin
      beat = make_beat(KIND_HIT, part, warp, group, f, pair, 8'h00, stim.next_seq());
      for (int i = 0; i < 8; i++) beat = set_lane(beat, i, f == 0 ? 32'h40a0_0000 : rng.word());
      stim.steps.push_back(beat);
    end
    for (int k = 0; k < 24; k++) add_read(part, warp, group / 2, k % 4);
  endtask

  // half-word and whole-word writes to one stack word, back to back on one lane group
  task automatic word_collisions(int part, int warp, int group);
    logic [7:0] even;
    logic [7:0] odd;
    even = 8'h55;
    odd = 8'haa;
    stim.add_init(part, warp, group, 8'hff);
    stim.add_step(part, warp, group, 8'hff, 8'h00);
    stim.add_step(part, warp, group, 8'h00, 8'hff);
    stim.add_step(part, warp, group, 8'h00, 8'hff);
    stim.add_step(part, warp, group, 8'hff, 8'h00);
    stim.add_step(part, warp, group, 8'hff, 8'h00);
    stim.add_step(part, warp, group, 8'h00, 8'hff);
    stim.add_step(part, warp, group, 8'h00, 8'hff);
    stim.add_step(part, warp, group, 8'h00, 8'hff);

    // partner lanes out of step: one pushes while the other pops
    stim.add_init(part, warp, group, 8'hff);
    stim.add_step(part, warp, group, even, odd);
    stim.add_step(part, warp, group, odd, even);
    stim.add_step(part, warp, group, even, odd);
    stim.add_step(part, warp, group, 8'hff, 8'hff);
    stim.add_step(part, warp, group, odd, 8'hff);
    stim.add_step(part, warp, group, even, 8'hff);
    stim.add_step(part, warp, group, 8'h00, 8'hff);
    stim.add_step(part, warp, group, 8'h00, 8'hff);

    // the same across the rotation after a spill
    stim.add_init(part, warp, group, 8'hff);
    for (int k = 0; k < 8; k++) stim.add_step(part, warp, group, 8'hff, 8'h00);
    stim.add_step(part, warp, group, 8'hff, 8'h00);
    stim.add_step(part, warp, group, 8'h00, 8'hff);
    stim.add_step(part, warp, group, 8'h00, 8'hff);
    stim.add_step(part, warp, group, 8'hff, 8'h00);
    stim.add_step(part, warp, group, 8'hff, 8'h00);
    stim.add_step(part, warp, group, even, odd);
    for (int k = 0; k < 12; k++) stim.add_step(part, warp, group, 8'h00, 8'hff);
  endtask

  // writes held in the deferred-write buffers: two lane groups pop and push every lane in every other beat, so
  // the stack banks stay busy with reads, while the other two push twice and pop twice on one word at a time
  task automatic buffer_merges(int part, int warp, int rounds);
    int depth [4][8];
    for (int g = 0; g < 4; g++) begin
      stim.add_init(part, warp, g, 8'hff);
      stim.add_step(part, warp, g, 8'hff, 8'h00);
      for (int i = 0; i < 8; i++) depth[g][i] = 2;
    end
    for (int k = 0; k < 4; k++) begin
      for (int g = 0; g < 2; g++) stim.add_step(part, warp, g, 8'hff, 8'h00);
    end
    for (int round = 0; round < rounds; round++) begin
      int group;
      group = 2 + round % 2;
      for (int step = 0; step < 4; step++) begin
        logic [7:0] push_mask;
        logic [7:0] pop_mask;
        stim.add_step(part, warp, step % 2, 8'hff, 8'hff);
        push_mask = 8'h00;
        pop_mask = 8'h00;
        for (int i = 0; i < 8; i++) begin
          bit active;
          active = rng.chance(80);
          if (step < 2 && active && depth[group][i] < 7) begin
            push_mask[i] = 1'b1;
            depth[group][i]++;
          end else if (step >= 2 && active && depth[group][i] > 1) begin
            pop_mask[i] = 1'b1;
            depth[group][i]--;
          end
        end
        stim.add_step(part, warp, group, push_mask, pop_mask);
      end
    end

    // every entry read back
    for (int k = 0; k < 7; k++) begin
      for (int g = 0; g < 4; g++) stim.add_step(part, warp, g, 8'h00, 8'hff);
    end
  endtask

  // t compares with ties, zeros of both signs, NaN and denormals
  task automatic special_compares(int part, int warp, int group);
    logic [31:0] first [8] = '{32'h40a0_0000, 32'h40a0_0000, 32'h0000_0002, 32'h8000_0001,
                               32'h0000_0000, 32'h8000_0000, 32'h3f80_0000, 32'h7f7f_ffff};
    logic [31:0] second [8] = '{32'h40a0_0000, 32'hff80_0000, 32'h0000_0001, 32'h8000_0002,
                                32'h8000_0000, 32'h0000_0000, 32'h7fc0_0000, 32'h7f80_0000};
    logic [31:0] third [8] = '{32'h7fc0_0000, 32'hffc0_0001, 32'h8000_0000, 32'h0000_0000,
                               32'hff80_0000, 32'h7f80_0000, 32'h0000_0001, 32'hbf80_0000};
    logic [31:0] tmax_values [3] = '{32'h7fc0_0000, 32'h8000_0000, 32'h0000_0000};
    beat_t beat;
    stim.add_config(CFG_TMAX, 32'h7f80_0000);
    stim.add_init(part, warp, group, 8'hff);
    for (int round = 0; round < 3; round++) begin
      for (int f = 0; f < 4; f++) begin
        beat = make_beat(KIND_HIT, part, warp, group, f, 8'hff, 8'h00, stim.next_seq());
        for (int i = 0; i < 8; i++) begin
          logic [31:0] value;
          value = round == 0 ? first[i] : round == 1 ? second[i] : third[i];
          beat = set_lane(beat, i, f == 0 ? value : rng.word());
        end
        stim.steps.push_back(beat);
      end
    end

    // committed NaN, -0 and +0 from TMAX
    for (int k = 0; k < 3; k++) begin
      stim.add_config(CFG_TMAX, tmax_values[k]);
      stim.add_init(part, warp, group, 8'hff);
      for (int f = 0; f < 4; f++) begin
        beat = make_beat(KIND_HIT, part, warp, group, f, 8'hff, 8'h00, stim.next_seq());
        for (int i = 0; i < 8; i++) beat = set_lane(beat, i, f == 0 ? third[(i + k) % 8] : rng.word());
        stim.steps.push_back(beat);
      end
    end
    stim.add_config(CFG_TMAX, 32'h7f80_0000);
    for (int k = 0; k < 8; k++) add_read(part, warp, group / 2, k % 4);
  endtask

  function automatic void add_hit_values(int part, int warp, int group, logic [7:0] mask, logic [31:0] t);
    beat_t beat;
    for (int f = 0; f < 4; f++) begin
      beat = make_beat(KIND_HIT, part, warp, group, f, mask, 8'h00, stim.next_seq());
      for (int i = 0; i < 8; i++) beat = set_lane(beat, i, f == 0 ? t : rng.word());
      stim.steps.push_back(beat);
    end
  endfunction

  // inits between hit groups on the same lanes: each compare must see the TMAX just written, not the older t
  task automatic init_between_groups(int part, int warp, int group);
    stim.add_config(CFG_TMAX, 32'h7f80_0000);
    stim.add_init(part, warp, group, 8'hff);
    add_hit_values(part, warp, group, 8'hff, 32'h4120_0000);
    stim.add_config(CFG_TMAX, 32'h40c0_0000);
    stim.add_init(part, warp, group, 8'hff);
    add_hit_values(part, warp, group, 8'h5a, 32'h4100_0000);
    add_hit_values(part, warp, group, 8'hff, 32'h40a0_0000);
    stim.add_config(CFG_TMAX, 32'h7f80_0000);
    stim.add_init(part, warp, group, 8'hff);
    add_hit_values(part, warp, group, 8'hff, 32'h4100_0000);
    for (int k = 0; k < 8; k++) add_read(part, warp, group / 2, k % 4);
  endtask

  task automatic run_collisions(int length);
    int gap_percent [3] = '{100, 60, 30};
    power_on_reset();
    init_all(4'b1111);
    wait_quiet();
    for (int p = 0; p < 4; p += 3) begin
      lane_pair_groups(p, 1, 1, 0);
      lane_pair_groups(p, 1, 3, 6);
      lane_pair_groups(p, 2, 0, 2);
    end
    read_mode = READ_OFF;
    wait_quiet();
    for (int p = 0; p < 4; p += 2) begin
      word_collisions(p, 2, 0);
      word_collisions(p, 5, 3);
    end
    wait_quiet();
    buffer_merges(1, 4, 40);
    buffer_merges(2, 6, 40);
    wait_quiet();

    // the same with gaps between beats and responses held back
    out_ready_mode = READY_RANDOM;
    out_ready_percent = 50;
    foreach (gap_percent[k]) begin
      step_offer_percent = gap_percent[k];
      word_collisions(0, 6, k);
      word_collisions(1, 6, k);
      wait_quiet();
    end
    step_offer_percent = 100;
    out_ready_mode = READY_ALWAYS;
    special_compares(0, 3, 1);
    special_compares(1, 4, 2);
    init_between_groups(0, 7, 2);
    init_between_groups(2, 7, 3);
    wait_quiet();

    // random traffic on two lane groups, reads of the same warp at full rate
    stim.focus_groups = 2;
    stim.percent_same_group = 60;
    stim.percent_hit = 45;
    stim.percent_init = 3;
    stim.percent_t_special = 15;
    stim.config_interval = 40;
    stim.percent_tmax_special = 30;
    stim.read_focus_warps = 1;
    auto_steps = 1'b1;
    auto_reads = 1'b1;
    read_mode = READ_FULL;
    out_ready_mode = READY_RANDOM;
    out_ready_percent = 80;
    cycles(length);
    stop_traffic();
    final_sweep(4'b1111);
  endtask

  // lane pairs that push without end, so that they spill every fourth beat, or that cycle between a spill and a
  // fill, in every partition. the spill channels then carry spills of both threads of a spill-bank row among fill
  // requests, and the spill slices are busy enough for a spill to merge into the pending write of its row.
  task automatic spill_storm(int warp, int rounds);
    int depth [4][4][8];
    bit grow [4][4][8];
    bit pusher [4][4][8];
    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < 4; g++) begin
        stim.add_init(p, warp, g, 8'hff);
        for (int i = 0; i < 8; i += 2) begin
          int start;
          bit push_only;
          start = rng.range(1, 8);
          push_only = rng.chance(50);
          for (int j = 0; j < 2; j++) begin
            depth[p][g][i + j] = start;
            grow[p][g][i + j] = 1'b1;
            pusher[p][g][i + j] = push_only;
          end
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < 4; g++) begin
        logic [7:0] mask;
        for (int k = 0; k < 7; k++) begin
          for (int i = 0; i < 8; i++) mask[i] = k + 1 < depth[p][g][i];
          stim.add_step(p, warp, g, mask, 8'h00);
        end
      end
    end
    for (int round = 0; round < rounds; round++) begin
      for (int g = 0; g < 4; g++) begin
        for (int p = 0; p < 4; p++) begin
          logic [7:0] push_mask;
          logic [7:0] pop_mask;
          for (int i = 0; i < 8; i++) begin
            push_mask[i] = grow[p][g][i];
            pop_mask[i] = !grow[p][g][i];
            if (grow[p][g][i] && depth[p][g][i] == 8) begin
              depth[p][g][i] = 5;
              grow[p][g][i] = pusher[p][g][i];
            end else if (grow[p][g][i]) begin
              depth[p][g][i]++;
            end else begin
              depth[p][g][i]--;

              // the pop that empties the stack brings the spilled group back
              if (depth[p][g][i] == 0) begin
                depth[p][g][i] = 4;
                grow[p][g][i] = 1'b1;
              end
            end
          end
          stim.add_step(p, warp, g, push_mask, pop_mask);
        end
      end
    end

    // every entry and overflow group read back
    for (int k = 0; k < 13; k++) begin
      for (int g = 0; g < 4; g++) begin
        for (int p = 0; p < 4; p++) stim.add_step(p, warp, g, 8'h00, 8'hff);
      end
    end
  endtask

  // in one beat each even lane spills while its odd partner pops into a fill, and then the other way round, so
  // a fill request of a spill-bank row follows the spill into the same row on the channel
  task automatic pair_spill_fill(int part, int warp, int group);
    stim.add_init(part, warp, group, 8'hff);
    for (int k = 0; k < 7; k++) stim.add_step(part, warp, group, 8'hff, 8'h00);
    stim.add_step(part, warp, group, 8'haa, 8'h00);
    for (int k = 0; k < 4; k++) stim.add_step(part, warp, group, 8'h00, 8'haa);
    stim.add_step(part, warp, group, 8'h55, 8'haa);
    for (int k = 0; k < 4; k++) stim.add_step(part, warp, group, 8'haa, 8'h55);
    stim.add_step(part, warp, group, 8'haa, 8'h55);
    for (int k = 0; k < 10; k++) stim.add_step(part, warp, group, 8'h00, 8'hff);
  endtask

  // deep and diverged stacks, spills and fills
  task automatic run_stacks(int length);
    power_on_reset();
    init_all(4'b1111);
    wait_quiet();

    // thirteen pushes, then pops past empty, lane group by lane group back to back
    for (int p = 0; p < 4; p += 2) begin
      stim.add_init(p, 3, 2, 8'h00);
      for (int k = 0; k < 13; k++) stim.add_step(p, 3, 2, 8'hff, 8'h00);
      for (int k = 0; k < 11; k++) stim.add_step(p, 3, 2, 8'h00, 8'hff);
    end
    wait_quiet();

    // diverged depths: lane i pushes i + 6 times
    stim.add_init(0, 3, 1, 8'h0f);
    for (int k = 0; k < 14; k++) begin
      logic [7:0] mask;
      for (int i = 0; i < 8; i++) mask[i] = k < i + 6;
      stim.add_step(0, 3, 1, mask, 8'h00);
    end
    for (int k = 0; k < 16; k++) stim.add_step(0, 3, 1, 8'h00, 8'(rng.word()) | 8'h81);
    for (int k = 0; k < 16; k++) stim.add_step(0, 3, 1, 8'h00, 8'hff);
    wait_quiet();

    // a warp at eight entries spills on every lane, then one group pops at once into its fill
    out_ready_mode = READY_RANDOM;
    out_ready_percent = 50;
    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < 4; g++) stim.add_init(p, 4, g, 8'hff);
    end
    for (int k = 0; k < 7; k++) begin
      for (int p = 0; p < 4; p++) begin
        for (int g = 0; g < 4; g++) stim.add_step(p, 4, g, 8'hff, 8'h00);
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < 4; g++) stim.add_step(p, 4, g, 8'hff, 8'h00);
    end
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 7; k++) stim.add_step(p, 4, 0, 8'h00, 8'hff);
    end
    for (int k = 0; k < 10; k++) begin
      for (int p = 0; p < 4; p++) begin
        for (int g = 1; g < 4; g++) stim.add_step(p, 4, g, 8'h00, 8'hff);
      end
    end
    wait_quiet();
    out_ready_mode = READY_ALWAYS;

    for (int p = 0; p < 4; p++) pair_spill_fill(p, 7, p);
    wait_quiet();

    // spilling disabled: the four oldest entries are dropped, a full group stays and comes back later
    stim.add_init(0, 5, 1, 8'hff);
    stim.add_init(0, 5, 2, 8'hff);
    for (int k = 0; k < 8; k++) stim.add_step(0, 5, 1, 8'hff, 8'h00);
    stim.add_config(CFG_CTRL, 32'h0000_0000);
    for (int k = 0; k < 4; k++) stim.add_step(0, 5, 1, 8'hff, 8'h00);
    for (int k = 0; k < 9; k++) stim.add_step(0, 5, 2, 8'hff, 8'h00);
    stim.add_config(CFG_CTRL, 32'h0000_0001);
    for (int k = 0; k < 11; k++) stim.add_step(0, 5, 1, 8'h00, 8'hff);
    for (int k = 0; k < 7; k++) stim.add_step(0, 5, 2, 8'h00, 8'hff);
    wait_quiet();

    spill_storm(6, 30);
    wait_quiet();

    // random deep traffic with spilling switched on and off
    stim.percent_coherent = 50;
    stim.percent_hit = 10;
    stim.percent_init = 2;
    stim.config_interval = 30;
    stim.percent_ctrl_off = 30;
    auto_steps = 1'b1;
    auto_reads = 1'b1;
    read_mode = READ_EVERY_SECOND;
    out_ready_mode = READY_RANDOM;
    out_ready_percent = 85;
    cycles(length);
    stop_traffic();
  endtask

  // configuration writes among steps in flight to every partition
  task automatic run_config(int length);
    power_on_reset();
    init_all(4'b1111);
    wait_quiet();

    // responses held back so that every partition's queue is full when the writes arrive
    for (int round = 0; round < 4; round++) begin
      logic [31:0] value;
      out_ready_mode = READY_STALLS;
      stall_left = 120;
      for (int p = 0; p < 4; p++) stim.add_warp_step(p, round);
      value = {1'b0, 8'(rng.range(8'h78, 8'h88)), 23'(rng.word())};
      stim.add_config(CFG_TMAX, value);
      stim.add_config(CFG_CTRL, round % 2 == 0 ? 32'h0000_0000 : 32'h8000_0001);
      for (int p = 0; p < 4; p++) begin
        stim.add_init(p, round, 0, 8'hff);
        stim.add_hit_group(p, round, 0, 8'h00);
        stim.add_warp_step(p, round + 4);
      end
      stim.add_config(CFG_TMAX, value ^ 32'h0040_0000);
      stim.add_config(8'h02, rng.word());
      for (int p = 0; p < 4; p++) begin
        stim.add_init(p, round, 1, 8'hff);
        stim.add_hit_group(p, round, 1, 8'h00);
      end
      wait_quiet();
    end
    stim.add_config(CFG_CTRL, 32'h0000_0001);
    stim.add_config(CFG_TMAX, 32'h7f80_0000);

    // random mix with frequent writes
    stim.config_interval = 4;
    stim.percent_tmax_special = 60;
    stim.percent_ctrl_off = 40;
    stim.percent_init = 12;
    stim.init_whole_warp = 1'b0;
    stim.percent_hit = 35;
    stim.step_warps = 1;
    stim.percent_push_grow = 85;
    auto_steps = 1'b1;
    auto_reads = 1'b1;
    read_mode = READ_EVERY_SECOND;
    out_ready_mode = READY_STALLS;
    out_ready_percent = 80;
    cycles(length);
    stop_traffic();
    final_sweep(4'b1111);
  endtask

  // operand reads at full rate to partition 0 while its hit groups are in flight
  task automatic run_storm(int length);
    power_on_reset();
    init_all(4'b1111);
    wait_drained();
    stim.owner = 0;
    stim.read_owner = 0;
    stim.percent_hit = 70;
    stim.percent_init = 2;
    stim.config_interval = 0;
    auto_steps = 1'b1;
    auto_reads = 1'b1;
    read_mode = READ_FULL;
    cycles(length);
    stop_traffic();
    final_sweep(4'b0001);
  endtask

  // model answers worked out from the specification by hand
  function automatic void model_self_test();
    tsb_ref m;
    tsb_response r;
    beat_t beat;
    int failures;
    m = new();
    failures = 0;

    // thirteen pushes, the last one truncates, then pops through the fill and past empty
    beat = make_beat(KIND_INIT, 0, 0, 0, 0, 8'h00, 8'h00, 0);
    void'(m.apply(beat));
    for (int k = 0; k < 13; k++) begin
      beat = make_beat(KIND_STEP, 0, 0, 0, 0, 8'h01, 8'h00, 0);
      beat = set_lane(beat, 0, 32'h100 + k);
      r = m.apply(beat);
      if (r.beat[19] != (k == 12)) failures++;
    end
    for (int k = 0; k < 11; k++) begin
      logic [31:0] want;
      want = k < 5 ? 32'h100 + 12 - k : k < 9 ? 32'h100 + 7 - (k - 5) : 32'h0;
      beat = make_beat(KIND_STEP, 0, 0, 0, 0, 8'h00, 8'h01, 0);
      r = m.apply(beat);
      if (lane_word(r.beat, 0) != want || r.beat[11] != (k >= 9) || r.beat[19] != 1'b1) failures++;
    end

    // spilling disabled with a full group: the group survives the drop
    beat = make_beat(KIND_INIT, 0, 0, 0, 0, 8'h00, 8'h00, 0);
    void'(m.apply(beat));
    for (int k = 0; k < 9; k++) begin
      beat = make_beat(KIND_STEP, 0, 0, 0, 0, 8'h01, 8'h00, 0);
      beat = set_lane(beat, 0, 32'h200 + k);
      void'(m.apply(beat));
    end
    beat = make_beat(KIND_CFG, 0, 0, 0, 0, CFG_CTRL, 8'h00, 0);
    beat = set_lane(beat, 0, 32'h0);
    void'(m.apply(beat));
    for (int k = 9; k < 13; k++) begin
      beat = make_beat(KIND_STEP, 0, 0, 0, 0, 8'h01, 8'h00, 0);
      beat = set_lane(beat, 0, 32'h200 + k);
      void'(m.apply(beat));
    end
    for (int k = 0; k < 10; k++) begin
      logic [31:0] want;
      want = k < 5 ? 32'h200 + 12 - k : k < 9 ? 32'h200 + 3 - (k - 5) : 32'h0;
      beat = make_beat(KIND_STEP, 0, 0, 0, 0, 8'h00, 8'h01, 0);
      r = m.apply(beat);
      if (lane_word(r.beat, 0) != want || r.beat[19] != 1'b1) failures++;
    end

    // compares: ties, zeros, NaN, denormals and infinities
    if (t_less(32'h0000_0000, 32'h8000_0000) || t_less(32'h8000_0000, 32'h0000_0000)) failures++;
    if (t_less(32'h7fc0_0000, 32'h3f80_0000) || t_less(32'h3f80_0000, 32'h7fc0_0000)) failures++;
    if (t_less(32'h3f80_0000, 32'h3f80_0000) || !t_less(32'h3f80_0000, 32'h4000_0000)) failures++;
    if (!t_less(32'hbf80_0000, 32'h8000_0000) || !t_less(32'h8000_0001, 32'h0000_0000)) failures++;
    if (!t_less(32'h8000_0002, 32'h8000_0001) || t_less(32'h8000_0000, 32'h8000_0001)) failures++;
    if (!t_less(32'hff80_0000, 32'hc2c8_0000) || !t_less(32'h7f7f_ffff, 32'h7f80_0000)) failures++;
    if (t_less(32'h7f80_0000, 32'h7f80_0000) || !t_less(32'h0000_0001, 32'h0000_0002)) failures++;

    // a hit group: lane 0 wins, lane 1 ties, lane 2 has NaN, lane 3 has no hit
    beat = make_beat(KIND_CFG, 0, 0, 0, 0, CFG_TMAX, 8'h00, 0);
    beat = set_lane(beat, 0, 32'h4120_0000);
    void'(m.apply(beat));
    beat = make_beat(KIND_INIT, 0, 1, 0, 0, 8'hff, 8'h00, 0);
    void'(m.apply(beat));
    beat = make_beat(KIND_HIT, 0, 1, 0, 0, 8'h07, 8'h00, 0);
    beat = set_lane(beat, 0, 32'h40a0_0000);
    beat = set_lane(beat, 1, 32'h4120_0000);
    beat = set_lane(beat, 2, 32'h7fc0_0000);
    r = m.apply(beat);
    if (r.beat[18:11] != 8'h01 || lane_word(r.beat, 0) != 32'h40a0_0000 || lane_word(r.beat, 1) != 32'h4120_0000 ||
        lane_word(r.beat, 2) != 32'h4120_0000 || lane_word(r.beat, 3) != 32'h4120_0000) failures++;
    beat = make_beat(KIND_HIT, 0, 1, 0, 1, 8'h07, 8'h00, 0);
    beat = set_lane(beat, 0, 32'h1234);
    beat = set_lane(beat, 1, 32'h5678);
    r = m.apply(beat);
    if (r.beat[18:11] != 8'h01 || lane_word(r.beat, 0) != 32'h0) failures++;
    if (m.latest(0, 32).field[1] != 32'h1234 || m.latest(0, 33).field[1] != PRIM_NONE) failures++;

    if (failures != 0) fail($sformatf("reference model self-test: %0d wrong answers", failures));
  endfunction

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rt_step_in_valid = 1'b0;
    rt_step_in_beat = '0;
    rt_step_out_ready = 1'b0;
    vrf_opr_req_valid = 1'b0;
    vrf_opr_req_part = '0;
    vrf_opr_req_warp = '0;
    vrf_opr_req_half = 1'b0;
    vrf_opr_req_field = '0;
    vrf_opr_req_tag = '0;

    test_name = "workload";
    seed = 1;
    max_cycles = 40000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    model = new();
    rng = new(longint'(seed));
    stim = new(model, rng);
    cycle = 0;
    errors = 0;
    next_tag = 0;
    last_progress = 0;
    reset_acted = 1'b0;
    reset_low_prev = 1'b0;
    in_reset = 1'b0;
    reset_edge = -100;
    release_edge = -100;
    first_access_pending = 1'b0;
    step_offered = 1'b0;
    read_offered = 1'b0;
    auto_steps = 1'b0;
    auto_reads = 1'b0;
    step_offer_percent = 100;
    read_mode = READ_OFF;
    burst_left = 0;
    gap_left = 0;
    out_ready_mode = READY_ALWAYS;
    out_ready_percent = 100;
    stall_left = 0;
    measuring = 1'b0;
    latency_max = 0;
    latency_min = 1000;
    latency_sum = 0;
    latency_count = 0;
    response_wait_max = 0;
    for (int k = 0; k < 64; k++) begin
      tag_busy[k] = 1'b0;
      tag_read[k] = null;
    end
    $display("test %s seed %0d", test_name, seed);

    model_self_test();
    case (test_name)
      "workload": run_workload(1'b0, 8000);
      "single_owner": run_workload(1'b1, 3000);
      "latency": run_latency();
      "reset": run_reset();
      "backpressure": run_backpressure(5000);
      "collisions": run_collisions(3000);
      "stacks": run_stacks(3000);
      "configuration": run_config(3000);
      "operand_storm": run_storm(3000);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // an idle block offers ready without waiting for valid
    wait_quiet();
    cycles(10);
    if (rt_step_in_ready !== 1'b1 || vrf_opr_req_ready !== 1'b1) fail("ready outputs low in an idle block");
    end_run();
  end

endmodule
