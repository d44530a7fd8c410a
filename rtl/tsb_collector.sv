module tsb_collector
  import tsb_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // request input register
  input  logic                  request_valid,
  input  logic [2:0]            request_warp,
  input  logic                  request_half,
  input  logic [1:0]            request_field,
  input  logic [TAG_BITS-1:0]   request_tag,
  output logic                  request_credit_next,

  // closest-hit bank reads
  output logic                  read_valid,
  output logic [6:0]            read_row,
  output logic [2:0]            read_entry,
  output logic                  read_high,
  output logic [1:0]            read_field,
  input  logic                  read_grant,

  // crossbar lanes
  input  logic                  data_valid,
  input  logic [2:0]            data_entry,
  input  logic                  data_high,
  input  logic [7:0][31:0]      data_lanes,

  // return toward the output register
  input  logic                  return_credit,
  output logic                  return_valid_next,
  output logic [TAG_BITS-1:0]   return_tag_next,
  output logic [OPERAND_BITS-1:0] return_data_next
);

  localparam int QUEUE_SLOTS = OPR_REQ_CREDITS;
  localparam int INDEX_BITS = (COLLECTOR_ENTRIES > 4) ? 3 : 2;

  // request queue
  logic [QUEUE_SLOTS-1:0][11:0] queue_slot;
  logic [1:0]                   queue_write;
  logic [1:0]                   queue_read;
  logic [2:0]                   queue_count;
  logic                         queue_phase;
  logic [11:0]                  request_word;
  logic [11:0]                  current_word;
  logic                         current_valid;
  logic                         queue_pop;
  logic [INDEX_BITS-1:0]        phase_entry;

  assign request_word = {request_tag, request_field, request_half, request_warp};
  assign current_valid = (queue_count != 0) || request_valid;
  assign current_word = (queue_count != 0) ? queue_slot[queue_read] : request_word;

  always_ff @(posedge clk) begin
    if (request_valid) begin
      queue_slot[queue_write] <= request_word;
    end
  end

  // collector entries
  logic [COLLECTOR_ENTRIES-1:0]                 entry_valid;
  logic [COLLECTOR_ENTRIES-1:0]                 entry_low;
  logic [COLLECTOR_ENTRIES-1:0]                 entry_high;
  logic [COLLECTOR_ENTRIES-1:0][TAG_BITS-1:0]   entry_tag;
  logic [COLLECTOR_ENTRIES-1:0][1:0][255:0]     entry_data;
  logic [INDEX_BITS-1:0]                        entry_head;
  logic [INDEX_BITS-1:0]                        entry_tail;
  logic [3:0]                                   entry_count;
  logic                                         entry_free;
  logic                                         allocate;
  logic                                         head_full;
  logic                                         head_bypass;
  logic                                         send;
  logic [1:0]                                   credits;

  assign entry_free = entry_count < 4'(COLLECTOR_ENTRIES);

  // a request reads its low lane group first, then its high one
  assign read_valid = current_valid && (queue_phase || entry_free);
  assign read_row = {current_word[2:0], current_word[3], queue_phase, current_word[5:4]};
  assign read_entry = 3'(queue_phase ? phase_entry : entry_tail);
  assign read_high = queue_phase;
  assign read_field = current_word[5:4];
  assign allocate = read_grant && !queue_phase;
  assign queue_pop = read_grant && queue_phase;
  assign request_credit_next = queue_pop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      queue_phase <= 1'b0;
    end else begin
      if (request_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'b00, request_valid} - {2'b00, queue_pop};
      if (allocate) begin
        queue_phase <= 1'b1;
      end else if (queue_pop) begin
        queue_phase <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      phase_entry <= entry_tail;
    end
  end

  // return in request order, the high lanes can pass straight from the crossbar
  assign head_full = entry_valid[entry_head] && entry_low[entry_head] && entry_high[entry_head];
  assign head_bypass = entry_valid[entry_head] && entry_low[entry_head] && data_valid && data_high && data_entry == 3'(entry_head);
  assign send = (head_full || head_bypass) && credits != 0;

  assign return_valid_next = send;
  assign return_tag_next = entry_tag[entry_head];
  assign return_data_next[255:0] = entry_data[entry_head][0];
  assign return_data_next[511:256] = head_bypass ? data_lanes : entry_data[entry_head][1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_head <= '0;
      entry_tail <= '0;
      entry_count <= '0;
      credits <= 2'(OPR_RSP_CREDITS);
    end else begin
      if (allocate) begin
        entry_tail <= (entry_tail == INDEX_BITS'(COLLECTOR_ENTRIES - 1)) ? '0 : entry_tail + 1'b1;
      end
      if (send) begin
        entry_head <= (entry_head == INDEX_BITS'(COLLECTOR_ENTRIES - 1)) ? '0 : entry_head + 1'b1;
      end
      entry_count <= entry_count + {3'b000, allocate} - {3'b000, send};
      credits <= credits + {1'b0, return_credit} - {1'b0, send};
    end
  end

  // checks wait four clock edges, which the reset needs to pass the registers from rst_n, since a
  // simulation may start in any state
  // bank data lands only in an allocated entry
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $past(1'b1, 4) -> !data_valid || entry_valid[data_entry[INDEX_BITS-1:0]]);

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $past(1'b1, 4) -> credits <= 2'(OPR_RSP_CREDITS));

  for (genvar e = 0; e < COLLECTOR_ENTRIES; e++) begin : g_entry
    logic low_load;
    logic high_load;
    logic low_clk;
    logic high_clk;
    logic allocate_here;
    logic send_here;

    assign allocate_here = allocate && entry_tail == INDEX_BITS'(e);
    assign send_here = send && entry_head == INDEX_BITS'(e);
    assign low_load = data_valid && !data_high && data_entry == 3'(e);
    assign high_load = data_valid && data_high && data_entry == 3'(e);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry_valid[e] <= 1'b0;
        entry_low[e] <= 1'b0;
        entry_high[e] <= 1'b0;
      end else begin
        if (allocate_here) begin
          entry_valid[e] <= 1'b1;
          entry_low[e] <= 1'b0;
          entry_high[e] <= 1'b0;
        end else begin
          if (send_here) begin
            entry_valid[e] <= 1'b0;
          end
          if (low_load) begin
            entry_low[e] <= 1'b1;
          end
          if (high_load) begin
            entry_high[e] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (allocate_here) begin
        entry_tag[e] <= current_word[11:6];
      end
    end

    tsb_clock_gate u_low_gate (
      .clk(clk),
      .enable(low_load),
      .scan_en(scan_en),
      .gated_clk(low_clk)
    );

    tsb_clock_gate u_high_gate (
      .clk(clk),
      .enable(high_load),
      .scan_en(scan_en),
      .gated_clk(high_clk)
    );

    logic [255:0] low_data;
    logic [255:0] high_data;

    always_ff @(posedge low_clk) begin
      low_data <= data_lanes;
    end

    always_ff @(posedge high_clk) begin
      high_data <= data_lanes;
    end

    assign entry_data[e][0] = low_data;
    assign entry_data[e][1] = high_data;
  end

endmodule
