module tsb_step_merge
  import tsb_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic partitions_live,
  input  logic [3:0] step_out_valid,
  input  logic [3:0][BEAT_BITS-1:0] step_out_beat,
  output logic [3:0] step_out_credit,
  output logic rt_step_out_valid,
  input  logic rt_step_out_ready,
  output logic [BEAT_BITS-1:0] rt_step_out_beat
);

  logic [3:0] empty;
  logic [3:0] empty_next;
  logic [3:0] request;
  logic [3:0] grant;
  logic [3:0] pop;
  logic [3:0][STEP_OUT_CREDITS-1:0] head_select;
  logic [3:0][STEP_OUT_CREDITS-1:0][BEAT_BITS-1:0] slots;
  logic [4*STEP_OUT_CREDITS-1:0] slot_select;
  logic [BEAT_BITS-1:0] selected_beat;
  logic output_free;
  logic advance;

  // receive slots
  for (genvar p = 0; p < 4; p++) begin : g_slots
    tsb_slot_queue #(
      .WIDTH(BEAT_BITS),
      .DEPTH(STEP_OUT_CREDITS)
    ) u_slots (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .push(step_out_valid[p] & partitions_live),
      .push_data(step_out_beat[p]),
      .pop(pop[p]),
      .empty(empty[p]),
      .empty_next(empty_next[p]),
      .head_select(head_select[p]),
      .slots(slots[p])
    );

    assign slot_select[p*STEP_OUT_CREDITS +: STEP_OUT_CREDITS] = head_select[p] & {STEP_OUT_CREDITS{grant[p]}};
  end

  // round robin over the partitions
  assign request = ~empty;
  assign output_free = ~rt_step_out_valid | rt_step_out_ready;
  assign advance = output_free & |request;
  assign pop = grant & {4{output_free}};

  // the grant is registered from the queues' next state, so that only an and gate stands between
  // a register and the 288-bit select
  tsb_rr_arbiter #(
    .COUNT(4),
    .LOOKAHEAD(1'b1)
  ) u_arbiter (
    .clk(clk),
    .reset_n(reset_n),
    .request(~empty_next),
    .advance(output_free),
    .grant(grant)
  );

  tsb_onehot_mux #(
    .WIDTH(BEAT_BITS),
    .COUNT(4 * STEP_OUT_CREDITS)
  ) u_select (
    .select(slot_select),
    .data(slots),
    .out(selected_beat)
  );

  // output register on the free clock: behind a clock gate of its own, these port registers
  // were clocked up to 60 ps later than the other port registers
  always_ff @(posedge clk) begin
    if (advance)
      rt_step_out_beat <= selected_beat;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      rt_step_out_valid <= 1'b0;
    else
      rt_step_out_valid <= advance | (rt_step_out_valid & ~rt_step_out_ready);
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      step_out_credit <= '0;
    else
      step_out_credit <= pop;
  end

endmodule
