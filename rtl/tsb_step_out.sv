module tsb_step_out
  import tsb_pkg::*;
#(
  parameter int ENTRIES = 4
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // allocation in input order
  input  logic                 allocate,
  input  logic [31:0]          allocate_header,
  input  logic [7:0]           allocate_pending,
  output logic                 allocate_ready,
  output logic [1:0]           allocate_index,

  // popped entries and committed t
  input  logic [7:0]           lane_valid,
  input  logic [7:0][1:0]      lane_response,
  input  logic [7:0][31:0]     lane_data,
  input  logic [7:0]           overwrite_valid,
  input  logic [1:0]           overwrite_response,
  input  logic [7:0][31:0]     overwrite_data,

  input  logic                 done,
  input  logic [1:0]           done_index,
  input  logic                 done_status_valid,
  input  logic [7:0]           done_status,

  // toward the output register
  input  logic                 output_credit,
  output logic                 output_valid_next,
  output logic [BEAT_BITS-1:0] output_beat_next
);

  logic [ENTRIES-1:0]             entry_valid;
  logic [ENTRIES-1:0]             entry_done;
  logic [ENTRIES-1:0][7:0]        entry_pending;
  logic [ENTRIES-1:0][7:0]        entry_filled;
  logic [ENTRIES-1:0][31:0]       entry_header;
  logic [ENTRIES-1:0][7:0][31:0]  entry_lanes;
  logic [1:0]                     head;
  logic [1:0]                     tail;
  logic [2:0]                     count;
  logic [1:0]                     credits;
  logic                           send;
  logic                           head_complete;

  logic [7:0][31:0] lane_word;

  assign allocate_ready = count != 3'(ENTRIES);
  assign allocate_index = tail;

  assign head_complete = entry_valid[head] && entry_done[head] && entry_pending[head] == 8'h00;
  // a credit that arrives in this cycle is spent at once
  assign send = head_complete && (credits != 0 || output_credit);

  assign output_valid_next = send;
  assign output_beat_next[31:0] = entry_header[head];

  for (genvar l = 0; l < 8; l++) begin : g_output_lane
    assign output_beat_next[32*l+63 -: 32] = entry_filled[head][l] ? entry_lanes[head][l] : 32'h0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      credits <= 2'(STEP_OUT_CREDITS);
    end else begin
      if (allocate) begin
        tail <= (tail == 2'(ENTRIES - 1)) ? 2'd0 : tail + 2'd1;
      end
      if (send) begin
        head <= (head == 2'(ENTRIES - 1)) ? 2'd0 : head + 2'd1;
      end
      count <= count + {2'b00, allocate} - {2'b00, send};
      credits <= credits + {1'b0, output_credit} - {1'b0, send};
    end
  end

  // winners' t replaces the committed t read a cycle earlier
  for (genvar l = 0; l < 8; l++) begin : g_lane_word
    assign lane_word[l] = overwrite_valid[l] ? overwrite_data[l] : lane_data[l];
  end

  // checks wait four clock edges, which the reset needs to pass the registers from rst_n, since a
  // simulation may start in any state
  // the winners' t never meets a popped entry on one lane
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $past(1'b1, 4) -> (overwrite_valid & lane_valid) == 8'h00);

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $past(1'b1, 4) -> credits <= 2'(STEP_OUT_CREDITS));

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic       allocate_here;
    logic       done_here;
    logic [7:0] lane_here;
    logic [7:0] overwrite_here;
    logic       header_enable;
    logic       header_clk;

    assign allocate_here = allocate && tail == 2'(e);
    assign done_here = done && done_index == 2'(e);

    always_comb begin
      for (int l = 0; l < 8; l++) begin
        lane_here[l] = lane_valid[l] && lane_response[l] == 2'(e);
        overwrite_here[l] = overwrite_valid[l] && overwrite_response == 2'(e);
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry_valid[e] <= 1'b0;
        entry_done[e] <= 1'b0;
        entry_pending[e] <= '0;
        entry_filled[e] <= '0;
      end else if (allocate_here) begin
        entry_valid[e] <= 1'b1;
        entry_done[e] <= 1'b0;
        entry_pending[e] <= allocate_pending;
        entry_filled[e] <= '0;
      end else begin
        if (send && head == 2'(e)) begin
          entry_valid[e] <= 1'b0;
        end
        if (done_here) begin
          entry_done[e] <= 1'b1;
        end
        entry_pending[e] <= entry_pending[e] & ~lane_here;
        entry_filled[e] <= entry_filled[e] | lane_here | overwrite_here;
      end
    end

    // status a of a hit beat arrives with its completion
    assign header_enable = allocate_here || (done_here && done_status_valid);

    tsb_clock_gate u_header_gate (
      .clk(clk),
      .enable(header_enable),
      .scan_en(scan_en),
      .gated_clk(header_clk)
    );

    logic [31:0] header;

    always_ff @(posedge header_clk) begin
      if (allocate_here) begin
        header <= allocate_header;
      end else begin
        header[18:11] <= done_status;
      end
    end

    assign entry_header[e] = header;

    for (genvar l = 0; l < 8; l++) begin : g_lane
      logic lane_clk;

      tsb_clock_gate u_lane_gate (
        .clk(clk),
        .enable(lane_here[l] || overwrite_here[l]),
        .scan_en(scan_en),
        .gated_clk(lane_clk)
      );

      logic [31:0] lane;

      always_ff @(posedge lane_clk) begin
        lane <= lane_word[l];
      end

      assign entry_lanes[e][l] = lane;
    end
  end

endmodule
