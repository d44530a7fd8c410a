module tsb_rr_arbiter #(
  parameter int COUNT = 4,
  parameter bit LOOKAHEAD = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic [COUNT-1:0] request,
  input  logic advance,
  output logic [COUNT-1:0] grant
);

  localparam int INDEX_BITS = $clog2(COUNT);

  logic [INDEX_BITS-1:0] first;
  logic [INDEX_BITS-1:0] first_next;
  logic [INDEX_BITS-1:0] grant_index;

  // the lowest offset from start wins
  function automatic logic [COUNT-1:0] pick(input logic [COUNT-1:0] requests, input logic [INDEX_BITS-1:0] start);
    pick = '0;
    for (int k = COUNT - 1; k >= 0; k--) begin
      if (requests[INDEX_BITS'(start + INDEX_BITS'(k))]) begin
        pick = '0;
        pick[INDEX_BITS'(start + INDEX_BITS'(k))] = 1'b1;
      end
    end
  endfunction

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < COUNT; i++) begin
      if (grant[i])
        grant_index = INDEX_BITS'(i);
    end
  end

  assign first_next = (advance & |grant) ? grant_index + 1'b1 : first;

  always_ff @(posedge clk) begin
    if (!reset_n)
      first <= '0;
    else
      first <= first_next;
  end

  // with LOOKAHEAD the requests are those of the next cycle and the grant is a register
  if (LOOKAHEAD) begin : g_registered
    always_ff @(posedge clk) begin
      if (!reset_n)
        grant <= '0;
      else
        grant <= pick(request, first_next);
    end
  end else begin : g_direct
    assign grant = pick(request, first);
  end

endmodule
