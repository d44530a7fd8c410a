module tsb_stack_issue (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // decoded item from the step input
  input  logic             item_valid,
  output logic             item_ready,
  input  logic [1:0]       item_kind,
  input  logic [4:0]       item_warp_group,
  input  logic [1:0]       item_field,
  input  logic [7:0]       item_mask,
  input  logic [2:0]       item_slot,
  input  logic [1:0]       item_response,
  input  logic [7:0]       item_read_a,
  input  logic [7:0][1:0]  item_read_a_bank,
  input  logic [7:0]       item_read_a_spill,
  input  logic [7:0]       item_read_a_half,
  input  logic [7:0]       item_read_b,
  input  logic [7:0][1:0]  item_read_b_bank,
  input  logic [7:0]       item_write_c,
  input  logic [7:0][1:0]  item_write_c_bank,
  input  logic [7:0][1:0]  item_write_c_halves,
  input  logic [7:0]       item_fill_request,

  // current item
  output logic [2:0]       current_slot,
  output logic             idle,
  input  logic [7:0][31:0] lane_words,

  // returned fill group, ahead of the item's writes
  input  logic             fill_insert,
  input  logic [7:0]       fill_insert_thread,
  input  logic [1:0]       fill_insert_low_bank,
  input  logic [1:0]       fill_insert_high_bank,
  output logic             fill_insert_ready,
  input  logic [127:0]     fill_words,

  // stack bank requests
  output logic [3:0]       read_valid,
  output logic [3:0][7:0]  read_row,
  output logic [3:0]       read_spill,
  output logic [3:0][1:0]  read_response,
  output logic [3:0]       read_select,
  input  logic [3:0]       read_grant,
  output logic [3:0]       insert_valid,
  output logic [3:0][7:0]  insert_row,
  output logic [3:0][1:0]  insert_halves,
  output logic [3:0][63:0] insert_data,
  input  logic [3:0]       insert_ready,

  // spill channel
  input  logic             spill_ready,
  output logic             spill_allocate,
  output logic [7:0]       spill_thread,
  input  logic             fill_request_ready,
  output logic             fill_request,
  output logic [7:0]       fill_request_thread,

  // closest-hit commit
  output logic             commit_item_valid,
  output logic             commit_item_init,
  output logic [4:0]       commit_item_warp_group,
  output logic [1:0]       commit_item_field,
  output logic [7:0]       commit_item_mask,
  output logic [1:0]       commit_item_response,
  input  logic             commit_done,
  input  logic [7:0]       commit_status,

  // completion
  output logic             slot_release,
  output logic             response_done,
  output logic [1:0]       response_done_index,
  output logic             response_status_valid,
  output logic [7:0]       response_status
);

  localparam logic [1:0] ITEM_STEP = 2'd0;
  localparam logic [1:0] ITEM_HIT = 2'd1;
  localparam logic [1:0] ITEM_INIT = 2'd2;

  // two waiting items
  localparam int ITEM_BITS = 134;

  logic [ITEM_BITS-1:0]      item_word;
  logic [1:0][ITEM_BITS-1:0] wait_word;
  logic [1:0]                wait_count;
  logic                      wait_push;
  logic                      next_valid;
  logic [1:0]      next_kind;
  logic [4:0]      next_warp_group;
  logic [1:0]      next_field;
  logic [7:0]      next_mask;
  logic [2:0]      next_slot;
  logic [1:0]      next_response;
  logic [7:0]      next_read_a;
  logic [7:0][1:0] next_read_a_bank;
  logic [7:0]      next_read_a_spill;
  logic [7:0]      next_read_a_half;
  logic [7:0]      next_read_b;
  logic [7:0][1:0] next_read_b_bank;
  logic [7:0]      next_write_c;
  logic [7:0][1:0] next_write_c_bank;
  logic [7:0][1:0] next_write_c_halves;
  logic [7:0]      next_fill_request;

  // item that starts executing, from the waiting items or straight from decode
  logic [ITEM_BITS-1:0] start_word;
  logic            direct;
  logic            wait_advance;
  logic [1:0]      start_kind;
  logic [2:0]      start_slot;
  logic [4:0]      start_warp_group;
  logic [1:0]      start_field;
  logic [7:0]      start_mask;
  logic [1:0]      start_response;
  logic [7:0]      start_read_a;
  logic [7:0][1:0] start_read_a_bank;
  logic [7:0]      start_read_a_spill;
  logic [7:0]      start_read_a_half;
  logic [7:0]      start_read_b;
  logic [7:0][1:0] start_read_b_bank;
  logic [7:0]      start_write_c;
  logic [7:0][1:0] start_write_c_bank;
  logic [7:0][1:0] start_write_c_halves;
  logic [7:0]      start_fill_request;

  // executing item, the pending flags clear as operations issue
  logic [1:0]      current_kind;
  logic [4:0]      current_warp_group;
  logic [1:0]      current_field;
  logic [7:0]      current_mask;
  logic [1:0]      current_response;
  logic [7:0]      pending_a;
  logic [7:0][1:0] current_read_a_bank;
  logic [7:0]      current_read_a_spill;
  logic [7:0]      current_read_a_half;
  logic [7:0]      pending_b;
  logic [7:0][1:0] current_read_b_bank;
  logic [7:0]      pending_c;
  logic [7:0][1:0] current_write_c_bank;
  logic [7:0][1:0] current_write_c_halves;
  logic [7:0]      pending_fill;
  logic            commit_finished;
  logic            current_valid;

  // staged lane writes, one per lane, on their way into the deferred-write buffers
  logic [7:0]       stage_valid;
  logic [7:0][4:0]  stage_group;
  logic [7:0][1:0]  stage_bank;
  logic [7:0][1:0]  stage_halves;
  logic [7:0][31:0] stage_data;
  logic [7:0]       stage_go;
  logic [7:0]       stage_free;
  logic [7:0]       reads_left;
  logic [7:0]       move;
  logic [7:0]       stage_same;

  logic [7:0]      lane_reads;
  logic [7:0][1:0] lane_read_bank;
  logic [7:0]      spill_candidate;
  logic [7:0]      spill_permit;
  logic [7:0]      clear_a;
  logic [7:0]      clear_b;
  logic [7:0]      fill_candidate;
  logic [7:0]      fill_select;
  logic [7:0]      clear_fill;
  logic            commit_kind;
  logic            item_done;
  logic            advance;
  logic            spill_granted;

  assign item_word = {item_kind, item_warp_group, item_field, item_mask, item_slot, item_response,
                       item_read_a, item_read_a_bank, item_read_a_spill, item_read_a_half,
                       item_read_b, item_read_b_bank, item_write_c, item_write_c_bank,
                       item_write_c_halves, item_fill_request};

  assign {next_kind, next_warp_group, next_field, next_mask, next_slot, next_response,
          next_read_a, next_read_a_bank, next_read_a_spill, next_read_a_half,
          next_read_b, next_read_b_bank, next_write_c, next_write_c_bank,
          next_write_c_halves, next_fill_request} = wait_word[0];

  assign next_valid = wait_count != 2'd0;
  assign item_ready = wait_count != 2'd2;
  assign idle = !next_valid && !current_valid;

  // an item that finds nothing waiting and nothing executing starts at once
  assign direct = !next_valid && item_valid && !current_valid;
  assign wait_push = item_valid && item_ready && !direct;
  assign wait_advance = next_valid && (!current_valid || item_done);
  assign start_word = next_valid ? wait_word[0] : item_word;
  assign {start_kind, start_warp_group, start_field, start_mask, start_slot, start_response,
          start_read_a, start_read_a_bank, start_read_a_spill, start_read_a_half,
          start_read_b, start_read_b_bank, start_write_c, start_write_c_bank,
          start_write_c_halves, start_fill_request} = start_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_count <= '0;
    end else begin
      wait_count <= wait_count + {1'b0, wait_push} - {1'b0, wait_advance};
    end
  end

  always_ff @(posedge clk) begin
    if (wait_advance && wait_count == 2'd2) begin
      wait_word[0] <= wait_word[1];
    end else if (wait_push && (wait_count == 2'd0 || (wait_count == 2'd1 && wait_advance))) begin
      wait_word[0] <= item_word;
    end
    if (wait_push && ((wait_count == 2'd1 && !wait_advance) || (wait_count == 2'd2 && wait_advance))) begin
      wait_word[1] <= item_word;
    end
  end

  // lane operations in order: read a, read b, then write c. a read of the executing item also waits while
  // its lane holds a staged write of the same thread, and a read of the waiting item while it holds any.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_reads[l] = pending_a[l] || pending_b[l];
      lane_read_bank[l] = pending_a[l] ? current_read_a_bank[l] : current_read_b_bank[l];
      spill_candidate[l] = pending_a[l] && current_read_a_spill[l] && !stage_same[l];
    end
  end

  // one spill group at a time, lowest lane first
  always_comb begin
    spill_permit = '0;
    for (int l = 7; l >= 0; l--) begin
      if (spill_candidate[l]) begin
        spill_permit = '0;
        spill_permit[l] = spill_ready;
      end
    end
  end

  // a returned fill group goes into its two banks once no staged write is waiting for them
  logic [3:0] fill_low;
  logic [3:0] fill_high;
  logic [3:0] lane_insert;

  assign fill_low = fill_insert_ready ? (4'b0001 << fill_insert_low_bank) : 4'b0000;
  assign fill_high = fill_insert_ready ? (4'b0001 << fill_insert_high_bank) : 4'b0000;
  assign fill_insert_ready = fill_insert && insert_ready[fill_insert_low_bank] && insert_ready[fill_insert_high_bank]
    && !lane_insert[fill_insert_low_bank] && !lane_insert[fill_insert_high_bank];

  // pops of the waiting item issue beside the executing item when the two serve different threads.
  // a response lane takes one word a cycle, so such a pop waits until the same lane here has read.
  logic [7:0]      early_done;
  logic [7:0]      early_candidate;
  logic [7:0]      early_clear;
  logic            early_allowed;
  logic [3:0]      read_early;

  assign early_allowed = current_valid && next_valid && next_kind == ITEM_STEP && next_warp_group != current_warp_group;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      early_candidate[l] = early_allowed && next_read_a[l] && !next_read_a_spill[l] && !early_done[l] && !lane_reads[l] && !stage_valid[l];
    end
  end

  // per bank, the lowest lane with a read and the lowest staged write. a stage that holds up a write of
  // the executing item drains first, since the item can only finish once that write has moved.
  logic [3:0][2:0] read_lane;
  logic [3:0][2:0] write_lane;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic       current_found;
      logic [2:0] current_lane;
      logic       early_found;
      logic [2:0] early_lane;
      logic [2:0] stage_lane;
      logic       urgent_found;
      logic [2:0] urgent_lane;
      current_found = 1'b0;
      current_lane = '0;
      early_found = 1'b0;
      early_lane = '0;
      lane_insert[b] = 1'b0;
      stage_lane = '0;
      urgent_found = 1'b0;
      urgent_lane = '0;
      for (int l = 7; l >= 0; l--) begin
        if (lane_reads[l] && !stage_same[l] && lane_read_bank[l] == 2'(b) && (!spill_candidate[l] || spill_permit[l])) begin
          current_lane = 3'(l);
          current_found = 1'b1;
        end
        if (early_candidate[l] && next_read_a_bank[l] == 2'(b)) begin
          early_lane = 3'(l);
          early_found = 1'b1;
        end
        if (stage_valid[l] && stage_bank[l] == 2'(b)) begin
          stage_lane = 3'(l);
          lane_insert[b] = 1'b1;
          if (pending_c[l]) begin
            urgent_lane = 3'(l);
            urgent_found = 1'b1;
          end
        end
      end
      read_valid[b] = current_found || early_found;
      read_early[b] = !current_found && early_found;
      read_lane[b] = current_found ? current_lane : early_lane;
      write_lane[b] = urgent_found ? urgent_lane : stage_lane;
    end
  end

  assign insert_valid = lane_insert | fill_low | fill_high;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (read_early[b]) begin
        read_row[b] = {next_warp_group, read_lane[b]};
        read_spill[b] = 1'b0;
        read_response[b] = next_response;
        read_select[b] = next_read_a_half[read_lane[b]];
      end else begin
        read_row[b] = {current_warp_group, read_lane[b]};
        read_spill[b] = pending_a[read_lane[b]] ? current_read_a_spill[read_lane[b]] : 1'b1;
        read_response[b] = current_response;
        read_select[b] = pending_a[read_lane[b]] ? current_read_a_half[read_lane[b]] : 1'b1;
      end
      insert_row[b] = {stage_group[write_lane[b]], write_lane[b]};
      insert_halves[b] = stage_halves[write_lane[b]];
      insert_data[b] = {stage_data[write_lane[b]], stage_data[write_lane[b]]};
      if (fill_low[b] || fill_high[b]) begin
        insert_row[b] = fill_insert_thread;
        insert_halves[b] = 2'b11;
        insert_data[b] = fill_low[b] ? fill_words[63:0] : fill_words[127:64];
      end
    end
  end

  // operations that issue in this cycle
  always_comb begin
    clear_a = '0;
    clear_b = '0;
    early_clear = '0;
    spill_granted = 1'b0;
    spill_thread = {current_warp_group, 3'd0};
    for (int b = 0; b < 4; b++) begin
      if (read_early[b] && read_grant[b]) begin
        early_clear[read_lane[b]] = 1'b1;
      end else if (read_valid[b] && read_grant[b]) begin
        if (pending_a[read_lane[b]]) begin
          clear_a[read_lane[b]] = 1'b1;
          if (current_read_a_spill[read_lane[b]]) begin
            spill_granted = 1'b1;
            spill_thread = {current_warp_group, read_lane[b]};
          end
        end else begin
          clear_b[read_lane[b]] = 1'b1;
        end
      end
    end
  end

  // staged writes that enter a buffer in this cycle
  always_comb begin
    stage_go = '0;
    for (int b = 0; b < 4; b++) begin
      if (lane_insert[b] && insert_ready[b]) begin
        stage_go[write_lane[b]] = 1'b1;
      end
    end
  end

  // a lane's write moves to its stage once the lane's reads have issued. it may move in the cycle of the
  // last read, because the write reaches the buffer a cycle later, after the read's forwarding snapshot.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      stage_free[l] = !stage_valid[l] || stage_go[l];
      reads_left[l] = (pending_a[l] && !clear_a[l]) || (pending_b[l] && !clear_b[l]);
      move[l] = current_valid && pending_c[l] && !reads_left[l] && stage_free[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= move | (stage_valid & ~stage_go);
    end
  end

  // whether a stage holds a write of the thread that the lane serves in the next cycle, compared ahead of
  // the move and the advance so that the read requests start from a register
  logic start_same;

  assign start_same = start_warp_group == current_warp_group;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_same <= '0;
    end else begin
      for (int l = 0; l < 8; l++) begin
        if (move[l]) begin
          stage_same[l] <= !advance || start_same;
        end else if (advance) begin
          stage_same[l] <= stage_valid[l] && !stage_go[l] && stage_group[l] == start_warp_group;
        end else begin
          stage_same[l] <= stage_valid[l] && !stage_go[l] && stage_group[l] == current_warp_group;
        end
      end
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_stage
    logic stage_clk;

    tsb_clock_gate u_gate (
      .clk(clk),
      .enable(move[l]),
      .scan_en(scan_en),
      .gated_clk(stage_clk)
    );

    logic [4:0]  group;
    logic [1:0]  bank;
    logic [1:0]  halves;
    logic [31:0] data;

    always_ff @(posedge stage_clk) begin
      group <= current_warp_group;
      bank <= current_write_c_bank[l];
      halves <= current_write_c_halves[l];
      data <= lane_words[l];
    end

    assign stage_group[l] = group;
    assign stage_bank[l] = bank;
    assign stage_halves[l] = halves;
    assign stage_data[l] = data;
  end

  assign spill_allocate = spill_granted;

  // checks wait four clock edges, which the reset needs to pass the registers from rst_n, since a
  // simulation may start in any state
  // a spill group is allocated only when the spill port can take it
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $past(1'b1, 4) -> !spill_granted || spill_ready);

  // fill requests once the lane's reads have issued, never beside a spill allocation
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      fill_candidate[l] = pending_fill[l] && !pending_a[l] && !pending_b[l];
    end
  end

  always_comb begin
    fill_select = '0;
    fill_request_thread = {current_warp_group, 3'd0};
    for (int l = 7; l >= 0; l--) begin
      if (fill_candidate[l]) begin
        fill_select = '0;
        fill_select[l] = 1'b1;
        fill_request_thread = {current_warp_group, 3'(l)};
      end
    end
  end

  assign fill_request = (|fill_select) && fill_request_ready && !spill_granted;
  assign clear_fill = fill_request ? fill_select : 8'h00;

  // completion
  assign commit_kind = current_kind == ITEM_HIT || current_kind == ITEM_INIT;
  assign commit_item_valid = current_valid && commit_kind && !commit_finished;
  assign commit_item_init = current_kind == ITEM_INIT;
  assign commit_item_warp_group = current_warp_group;
  assign commit_item_field = current_field;
  assign commit_item_mask = current_mask;
  assign commit_item_response = current_response;

  assign item_done = current_valid
    && ((pending_a & ~clear_a) == 8'h00)
    && ((pending_b & ~clear_b) == 8'h00)
    && ((pending_c & ~stage_free) == 8'h00)
    && ((pending_fill & ~clear_fill) == 8'h00)
    && (!commit_kind || commit_finished || commit_done);
  assign advance = wait_advance || direct;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      early_done <= '0;
    end else if (advance) begin
      early_done <= '0;
    end else begin
      early_done <= early_done | early_clear;
    end
  end

  assign slot_release = item_done;
  assign response_done = item_done;
  assign response_done_index = current_response;
  assign response_status_valid = current_kind == ITEM_HIT;
  assign response_status = commit_status;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_valid <= 1'b0;
      pending_a <= '0;
      pending_b <= '0;
      pending_c <= '0;
      pending_fill <= '0;
      commit_finished <= 1'b0;
    end else if (advance) begin
      current_valid <= 1'b1;
      pending_a <= start_read_a & ~(early_done | early_clear);
      pending_b <= start_read_b;
      pending_c <= start_write_c;
      pending_fill <= start_fill_request;
      commit_finished <= 1'b0;
    end else begin
      if (item_done) begin
        current_valid <= 1'b0;
      end
      pending_a <= pending_a & ~clear_a;
      pending_b <= pending_b & ~clear_b;
      pending_c <= pending_c & ~move;
      pending_fill <= pending_fill & ~clear_fill;
      if (commit_done) begin
        commit_finished <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      current_kind <= start_kind;
      current_warp_group <= start_warp_group;
      current_field <= start_field;
      current_mask <= start_mask;
      current_slot <= start_slot;
      current_response <= start_response;
      current_read_a_bank <= start_read_a_bank;
      current_read_a_spill <= start_read_a_spill;
      current_read_a_half <= start_read_a_half;
      current_read_b_bank <= start_read_b_bank;
      current_write_c_bank <= start_write_c_bank;
      current_write_c_halves <= start_write_c_halves;
    end
  end

endmodule
