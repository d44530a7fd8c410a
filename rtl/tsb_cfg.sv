module tsb_cfg (
  input  logic clk,
  input  logic reset_n,
  input  logic partitions_live,
  input  logic [3:0] marker_sent,
  input  logic [3:0] cfg_ack,
  output logic markers_outstanding
);

  logic [3:0] ack;
  logic [3:0] ack_pending;

  // marker acknowledgements
  always_ff @(posedge clk) begin
    if (!reset_n)
      ack <= '0;
    else
      ack <= cfg_ack & {4{partitions_live}};
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      ack_pending <= '0;
    else
      ack_pending <= marker_sent | (ack_pending & ~ack);
  end

  assign markers_outstanding = |ack_pending;

endmodule
