module tsb_router
  import tsb_pkg::*;
#(
  parameter int ENTRIES = 8
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic rst_n,
  input  logic port_enable,
  input  logic partitions_live,
  input  logic rt_step_in_valid,
  output logic rt_step_in_ready,
  input  logic [BEAT_BITS-1:0] rt_step_in_beat,
  output logic rt_step_out_valid,
  input  logic rt_step_out_ready,
  output logic [BEAT_BITS-1:0] rt_step_out_beat,
  output logic [3:0] step_in_valid,
  output logic [BEAT_BITS-1:0] step_in_beat,
  input  logic [3:0] step_in_credit,
  input  logic [3:0] step_out_valid,
  input  logic [3:0][BEAT_BITS-1:0] step_out_beat,
  output logic [3:0] step_out_credit,
  input  logic markers_outstanding,
  output logic [3:0] marker_sent
);

  localparam int CREDIT_BITS = $clog2(STEP_IN_CREDITS + 1);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic port_take;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0][BEAT_BITS-1:0] entry_beat;
  logic [ENTRIES-1:0][ENTRIES-1:0] entry_older;
  logic [ENTRIES-1:0] entry_marker;
  logic [ENTRIES-1:0][1:0] entry_part;
  logic [ENTRIES-1:0] entry_blocked;
  logic [ENTRIES-1:0] entry_ready;
  logic [ENTRIES-1:0] entry_oldest;
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] step_select;
  logic [ENTRIES-1:0] out_select;
  logic [ENTRIES-1:0] entry_leave;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [BEAT_BITS-1:0] out_beat;
  logic [1:0] step_part;
  logic marker_head;

  logic [3:0][CREDIT_BITS-1:0] credit;
  logic [3:0] credit_return;
  logic [3:0] credit_available;

  logic step_send;
  logic marker_open;
  logic marker_complete;
  logic [3:0] marker_send;
  logic [3:0] marker_done;
  logic [3:0] send;
  logic broadcast_clk;

  // port entries, each of which may hold the next beat to leave
  assign port_take = rt_step_in_valid & rt_step_in_ready;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_marker[i] = entry_beat[i][1:0] == KIND_CFG;
      entry_part[i] = entry_beat[i][3:2];
    end
  end

  // the lowest free entry takes the arriving beat
  always_comb begin
    entry_free = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        entry_free = '0;
        entry_free[i] = 1'b1;
      end
    end
  end

  // step input credits, a returned credit counts in the cycle it arrives
  always_ff @(posedge clk) begin
    if (!reset_n)
      credit_return <= '0;
    else
      credit_return <= step_in_credit & {4{partitions_live}};
  end

  for (genvar p = 0; p < 4; p++) begin : g_credit
    assign credit_available[p] = (credit[p] != '0) | credit_return[p];

    always_ff @(posedge clk) begin
      if (!reset_n)
        credit[p] <= CREDIT_BITS'(STEP_IN_CREDITS);
      else
        credit[p] <= credit[p] - CREDIT_BITS'(send[p]) + CREDIT_BITS'(credit_return[p]);
    end
  end

  // a beat may pass older beats of other partitions, but never an older beat of its own partition or a marker
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_blocked[i] = 1'b0;
      entry_oldest[i] = entry_valid[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && entry_valid[j] && entry_older[j][i]) begin
          entry_oldest[i] = 1'b0;
          if (entry_marker[j] || entry_part[j] == entry_part[i])
            entry_blocked[i] = 1'b1;
        end
      end
      entry_ready[i] = entry_valid[i] & ~entry_marker[i] & ~entry_blocked[i] & credit_available[entry_part[i]];
    end
  end

  // the oldest ready beat leaves
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      step_select[i] = entry_ready[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && entry_ready[j] && entry_older[j][i])
          step_select[i] = 1'b0;
      end
    end
  end

  assign step_send = |step_select;
  assign marker_head = |(entry_oldest & entry_marker);

  always_comb begin
    step_part = '0;
    for (int i = 0; i < ENTRIES; i++)
      step_part = step_part | (entry_part[i] & {2{step_select[i]}});
  end

  // a marker leaves from the oldest entry, to each partition that has a credit, once all four have acknowledged the previous one
  assign marker_open = (marker_done != '0) | ~markers_outstanding;
  assign marker_send = {4{marker_head & marker_open}} & ~marker_done & credit_available;
  assign marker_complete = marker_head & ((marker_done | marker_send) == 4'b1111);

  always_ff @(posedge clk) begin
    if (!reset_n)
      marker_done <= '0;
    else if (marker_complete)
      marker_done <= '0;
    else
      marker_done <= marker_done | marker_send;
  end

  assign send = marker_send | ({4{step_send}} & (4'b0001 << step_part));
  assign out_select = marker_head ? entry_oldest : step_select;
  assign entry_leave = marker_head ? (entry_oldest & {ENTRIES{marker_complete}}) : step_select;

  tsb_onehot_mux #(
    .WIDTH(BEAT_BITS),
    .COUNT(ENTRIES)
  ) u_select (
    .select(out_select),
    .data(entry_beat),
    .out(out_beat)
  );

  assign marker_sent = marker_send;

  // entries and their order
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = port_take & entry_free[i];

    always_ff @(posedge clk) begin
      if (!reset_n)
        entry_valid[i] <= 1'b0;
      else
        entry_valid[i] <= entry_load | (entry_valid[i] & ~entry_leave[i]);
    end

    // an arriving beat is younger than every other entry
    always_ff @(posedge clk) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (entry_load)
          entry_older[i][j] <= 1'b0;
        else if (port_take && entry_free[j])
          entry_older[i][j] <= 1'b1;
      end
    end

    tsb_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [BEAT_BITS-1:0] beat;

    always_ff @(posedge entry_clk)
      beat <= rt_step_in_beat;

    assign entry_beat[i] = beat;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      count <= '0;
    else
      count <= count_next;
  end

  assign count_next = count + COUNT_BITS'(port_take) - COUNT_BITS'(|entry_leave);

  // broadcast register toward the partitions
  tsb_clock_gate u_broadcast_gate (
    .clk(clk),
    .enable(|send),
    .scan_en(scan_en),
    .gated_clk(broadcast_clk)
  );

  always_ff @(posedge broadcast_clk)
    step_in_beat <= out_beat;

  always_ff @(posedge clk) begin
    if (!reset_n)
      step_in_valid <= '0;
    else
      step_in_valid <= send;
  end

  // ready a cycle ahead, when an entry is sure to be free, and cleared by rst_n itself in step with the first reset register
  always_ff @(posedge clk) begin
    if (!rst_n)
      rt_step_in_ready <= 1'b0;
    else
      rt_step_in_ready <= port_enable & (count_next != COUNT_BITS'(ENTRIES));
  end

  // checks wait four clock edges, which the reset needs to pass the registers from rst_n, since a
  // simulation may start in any state
  // one beat leaves at a time, and an arriving beat always finds a free entry
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $past(1'b1, 4) -> (step_select & (step_select - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $past(1'b1, 4) -> !port_take || entry_free != '0);

  // responses
  tsb_step_merge u_step_merge (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .partitions_live(partitions_live),
    .step_out_valid(step_out_valid),
    .step_out_beat(step_out_beat),
    .step_out_credit(step_out_credit),
    .rt_step_out_valid(rt_step_out_valid),
    .rt_step_out_ready(rt_step_out_ready),
    .rt_step_out_beat(rt_step_out_beat)
  );

endmodule
