module tsb_return_column
  import tsb_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic partitions_live,
  input  logic [1:0] rsp_valid,
  input  logic [1:0][TAG_BITS-1:0] rsp_tag,
  input  logic [1:0][OPERAND_BITS-1:0] rsp_data,
  output logic [1:0] rsp_credit,
  input  logic load_enable,
  input  logic out_taken,
  output logic merge_valid,
  output logic [TAG_BITS+OPERAND_BITS-1:0] merge_word
);

  localparam int RETURN_BITS = TAG_BITS + OPERAND_BITS;
  localparam int SOURCES = OPR_RSP_CREDITS + 1;

  logic [1:0] arrive;
  logic [1:0] empty;
  logic [1:0] request;
  logic [1:0] grant;
  logic [1:0] take;
  logic [1:0] push;
  logic [1:0] pop;
  logic [1:0][OPR_RSP_CREDITS-1:0] head_select;
  logic [1:0][OPR_RSP_CREDITS-1:0][RETURN_BITS-1:0] slots;
  logic [1:0][SOURCES-1:0] source_select;
  logic [1:0][SOURCES-1:0][RETURN_BITS-1:0] sources;
  logic [RETURN_BITS-1:0] selected_word;
  logic merge_free;
  logic advance;
  logic merge_clk;

  // oldest beat of each side
  for (genvar s = 0; s < 2; s++) begin : g_side
    assign arrive[s] = rsp_valid[s] & partitions_live;
    assign request[s] = ~empty[s] | arrive[s];
    assign take[s] = advance & grant[s];
    assign pop[s] = take[s] & ~empty[s];
    assign push[s] = arrive[s] & ~(take[s] & empty[s]);

    tsb_slot_queue #(
      .WIDTH(RETURN_BITS),
      .DEPTH(OPR_RSP_CREDITS)
    ) u_slots (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .push(push[s]),
      .push_data({rsp_tag[s], rsp_data[s]}),
      .pop(pop[s]),
      .empty(empty[s]),
      .empty_next(),
      .head_select(head_select[s]),
      .slots(slots[s])
    );

    assign sources[s] = {slots[s], rsp_tag[s], rsp_data[s]};
    assign source_select[s] = {head_select[s] & {OPR_RSP_CREDITS{~empty[s]}}, empty[s]} & {SOURCES{grant[s]}};
  end

  assign merge_free = ~merge_valid | out_taken;
  assign advance = merge_free & load_enable & |request;

  tsb_rr_arbiter #(
    .COUNT(2)
  ) u_arbiter (
    .clk(clk),
    .reset_n(reset_n),
    .request(request),
    .advance(merge_free & load_enable),
    .grant(grant)
  );

  tsb_onehot_mux #(
    .WIDTH(RETURN_BITS),
    .COUNT(2 * SOURCES)
  ) u_select (
    .select(source_select),
    .data(sources),
    .out(selected_word)
  );

  // column merge register
  tsb_clock_gate u_merge_gate (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk)
    merge_word <= selected_word;

  always_ff @(posedge clk) begin
    if (!reset_n)
      merge_valid <= 1'b0;
    else
      merge_valid <= advance | (merge_valid & ~out_taken);
  end

  // credit back as the beat enters the merge register
  always_ff @(posedge clk) begin
    if (!reset_n)
      rsp_credit <= '0;
    else
      rsp_credit <= take;
  end

endmodule
