module tsb_slot_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic empty,
  output logic empty_next,
  output logic [DEPTH-1:0] head_select,
  output logic [DEPTH-1:0][WIDTH-1:0] slots
);

  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] occupied_next;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] slot_clk;

  // one-hot pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select <= DEPTH'(1);
      head_select <= DEPTH'(1);
    end else begin
      if (push)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (pop)
        head_select <= {head_select[DEPTH-2:0], head_select[DEPTH-1]};
    end
  end

  assign occupied_next = (occupied & ~(head_select & {DEPTH{pop}})) | (write_select & {DEPTH{push}});

  always_ff @(posedge clk) begin
    if (!reset_n)
      occupied <= '0;
    else
      occupied <= occupied_next;
  end

  assign empty = ~|occupied;
  assign empty_next = ~|occupied_next;

  // slot storage, one clock gate per slot
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic [WIDTH-1:0] data;

    tsb_clock_gate u_gate (
      .clk(clk),
      .enable(push & write_select[i]),
      .scan_en(scan_en),
      .gated_clk(slot_clk[i])
    );

    always_ff @(posedge slot_clk[i])
      data <= push_data;

    assign slots[i] = data;
  end

endmodule
