module tsb_spill_port
  import tsb_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // from the stack issue
  output logic                  spill_ready,
  input  logic                  spill_allocate,
  input  logic [7:0]            spill_thread,
  output logic                  fill_request_ready,
  input  logic                  fill_request,
  input  logic [7:0]            fill_request_thread,
  input  logic [1:0]            spill_word_valid,
  input  logic [1:0][63:0]      spill_word_data,

  // channel toward the output register
  input  logic                  channel_credit,
  output logic                  channel_valid_next,
  output logic                  channel_fill_next,
  output logic [7:0]            channel_thread_next,
  output logic [GROUP_BITS-1:0] channel_data_next,

  // fill data from the input register
  input  logic                  fill_valid,
  input  logic [7:0]            fill_thread,
  input  logic [GROUP_BITS-1:0] fill_data,
  output logic [1:0]            fill_present,
  output logic [1:0][7:0]       fill_present_thread,
  output logic [GROUP_BITS-1:0] fill_head_data,
  input  logic                  fill_release
);

  localparam int CHANNEL_SLOTS = 4;

  // ordered channel queue of spills and fill requests
  logic [CHANNEL_SLOTS-1:0][8:0] queue_slot;
  logic [1:0]                    queue_write;
  logic [1:0]                    queue_read;
  logic [2:0]                    queue_count;
  logic                          queue_push;
  logic [8:0]                    queue_word;
  logic [8:0]                    head_word;
  logic                          head_valid;
  logic                          send;
  logic [2:0]                    credits;
  logic [1:0]                    outstanding;

  // spill group being read
  logic                          group_busy;
  logic [1:0]                    group_word_valid;
  logic [1:0][63:0]              group_data;

  assign queue_push = spill_allocate || fill_request;
  assign queue_word = spill_allocate ? {1'b0, spill_thread} : {1'b1, fill_request_thread};
  assign head_valid = queue_count != 0;
  assign head_word = queue_slot[queue_read];

  assign spill_ready = !group_busy && queue_count != 3'(CHANNEL_SLOTS);
  assign fill_request_ready = queue_count != 3'(CHANNEL_SLOTS);

  always_comb begin
    if (head_word[8]) begin
      send = head_valid && credits != 0 && outstanding != 2'(FILL_OUTSTANDING);
    end else begin
      send = head_valid && credits != 0 && (&group_word_valid);
    end
  end

  assign channel_valid_next = send;
  assign channel_fill_next = head_word[8];
  assign channel_thread_next = head_word[7:0];
  assign channel_data_next = group_data;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_slot[queue_write] <= queue_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      credits <= 3'(SPILL_CREDITS);
      outstanding <= '0;
      group_busy <= 1'b0;
      group_word_valid <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (send) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'b00, queue_push} - {2'b00, send};
      credits <= credits + {2'b00, channel_credit} - {2'b00, send};
      outstanding <= outstanding + {1'b0, send && head_word[8]} - {1'b0, fill_release};
      if (spill_allocate) begin
        group_busy <= 1'b1;
        group_word_valid <= '0;
      end else begin
        if (send && !head_word[8]) begin
          group_busy <= 1'b0;
        end
        group_word_valid <= group_word_valid | spill_word_valid;
      end
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_word
    logic word_clk;

    tsb_clock_gate u_gate (
      .clk(clk),
      .enable(spill_word_valid[w]),
      .scan_en(scan_en),
      .gated_clk(word_clk)
    );

    logic [63:0] word;

    always_ff @(posedge word_clk) begin
      word <= spill_word_data[w];
    end

    assign group_data[w] = word;
  end

  // fill data waits here until the step pipeline writes it
  logic [1:0]                        fill_entry_valid;
  logic [1:0][7:0]                   fill_entry_thread;
  logic [1:0][GROUP_BITS-1:0]        fill_entry_data;
  logic                              fill_head;
  logic                              fill_tail;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_entry_valid <= '0;
      fill_head <= 1'b0;
      fill_tail <= 1'b0;
    end else begin
      if (fill_valid) begin
        fill_tail <= !fill_tail;
      end
      if (fill_release) begin
        fill_head <= !fill_head;
      end
      for (int e = 0; e < 2; e++) begin
        if (fill_valid && fill_tail == 1'(e)) begin
          fill_entry_valid[e] <= 1'b1;
        end else if (fill_release && fill_head == 1'(e)) begin
          fill_entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_fill
    logic entry_clk;

    tsb_clock_gate u_gate (
      .clk(clk),
      .enable(fill_valid && fill_tail == 1'(e)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [7:0]            thread;
    logic [GROUP_BITS-1:0] data;

    always_ff @(posedge entry_clk) begin
      thread <= fill_thread;
      data <= fill_data;
    end

    assign fill_entry_thread[e] = thread;
    assign fill_entry_data[e] = data;
  end

  // checks wait four clock edges, which the reset needs to pass the registers from rst_n, since a
  // simulation may start in any state
  // the fill request limit keeps the fill queue from overflowing
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $past(1'b1, 4) -> !fill_valid || !fill_entry_valid[fill_tail]);

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $past(1'b1, 4) -> outstanding <= 2'(FILL_OUTSTANDING));

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $past(1'b1, 4) -> credits <= 3'(SPILL_CREDITS));

  assign fill_present[0] = fill_entry_valid[fill_head];
  assign fill_present[1] = fill_entry_valid[!fill_head];
  assign fill_present_thread[0] = fill_entry_thread[fill_head];
  assign fill_present_thread[1] = fill_entry_thread[!fill_head];
  assign fill_head_data = fill_entry_data[fill_head];

endmodule
