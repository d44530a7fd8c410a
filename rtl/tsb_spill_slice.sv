module tsb_spill_slice
  import tsb_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic partitions_live,
  input  logic [1:0] spill_valid,
  input  logic [1:0] spill_fill,
  input  logic [1:0][7:0] spill_thread,
  input  logic [1:0][GROUP_BITS-1:0] spill_data,
  output logic [1:0] spill_credit,
  output logic [1:0] fill_valid,
  output logic [7:0] fill_thread,
  output logic [GROUP_BITS-1:0] fill_data
);

  localparam int ENTRY_BITS = 1 + 8 + GROUP_BITS;
  localparam int ROW_BITS = 256;

  logic [1:0] empty;
  logic [1:0] request;
  logic [1:0] grant;
  logic [1:0] take;
  logic [1:0] merge_ready;
  logic [1:0][SPILL_CREDITS-1:0] head_select;
  logic [1:0][SPILL_CREDITS-1:0][ENTRY_BITS-1:0] slots;
  logic [1:0][SPILL_CREDITS-1:0][GROUP_BITS-1:0] slot_data;
  logic [1:0] head_fill;
  logic [1:0][7:0] head_thread;
  logic [2*SPILL_CREDITS-1:0] data_select;
  logic [GROUP_BITS-1:0] chosen_data;
  logic chosen_side;
  logic chosen_fill;
  logic [7:0] chosen_thread;
  logic chosen;
  logic issue;
  logic merge;
  logic spill_issue;
  logic fill_issue;

  logic write_due;
  logic rmw_side;
  logic [6:0] rmw_row;
  logic [1:0] rmw_mask;
  logic [1:0][GROUP_BITS-1:0] rmw_data;
  logic [1:0] rmw_clk;

  logic bank_enable;
  logic bank_write;
  logic [7:0] bank_address;
  logic [ROW_BITS-1:0] bank_write_data;
  logic [ROW_BITS-1:0] bank_read_data;

  logic fill_first_valid;
  logic fill_first_side;
  logic [7:0] fill_first_thread;
  logic fill_second_valid;
  logic fill_second_side;
  logic [7:0] fill_second_thread;
  logic fill_clk;

  // one channel per partition, served in order
  for (genvar s = 0; s < 2; s++) begin : g_side
    tsb_slot_queue #(
      .WIDTH(ENTRY_BITS),
      .DEPTH(SPILL_CREDITS)
    ) u_slots (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .push(spill_valid[s] & partitions_live),
      .push_data({spill_fill[s], spill_thread[s], spill_data[s]}),
      .pop(take[s]),
      .empty(empty[s]),
      .empty_next(),
      .head_select(head_select[s]),
      .slots(slots[s])
    );

    logic fill_bit;
    logic [7:0] thread;

    always_comb begin
      fill_bit = 1'b0;
      thread = '0;
      for (int i = 0; i < SPILL_CREDITS; i++) begin
        fill_bit = fill_bit | (slots[s][i][ENTRY_BITS-1] & head_select[s][i]);
        thread = thread | (slots[s][i][GROUP_BITS +: 8] & {8{head_select[s][i]}});
      end
    end

    assign head_fill[s] = fill_bit;
    assign head_thread[s] = thread;

    for (genvar i = 0; i < SPILL_CREDITS; i++) begin : g_data
      assign slot_data[s][i] = slots[s][i][GROUP_BITS-1:0];
    end

    // while a read-modify-write waits for its write, only a spill into the same row can go, by merging
    assign merge_ready[s] = ~empty[s] & ~head_fill[s] & (rmw_side == s) & (rmw_row == head_thread[s][7:1]);
    assign take[s] = write_due ? merge_ready[s] : grant[s];

    assign data_select[s*SPILL_CREDITS +: SPILL_CREDITS] = head_select[s] & {SPILL_CREDITS{chosen_side == s}};
  end

  // round robin between the two partitions for the bank
  assign request = ~empty;

  tsb_rr_arbiter #(
    .COUNT(2)
  ) u_arbiter (
    .clk(clk),
    .reset_n(reset_n),
    .request(request),
    .advance(~write_due),
    .grant(grant)
  );

  // the side alone selects the head, so the row compare only gates the take
  assign chosen_side = write_due ? rmw_side : grant[1];
  assign chosen_fill = chosen_side ? head_fill[1] : head_fill[0];
  assign chosen_thread = chosen_side ? head_thread[1] : head_thread[0];
  assign chosen = |take;
  assign issue = chosen & ~write_due;
  assign merge = chosen & write_due;
  assign spill_issue = issue & ~chosen_fill;
  assign fill_issue = issue & chosen_fill;

  always_ff @(posedge clk) begin
    if (!reset_n)
      spill_credit <= '0;
    else
      spill_credit <= take;
  end

  tsb_onehot_mux #(
    .WIDTH(GROUP_BITS),
    .COUNT(2 * SPILL_CREDITS)
  ) u_data_select (
    .select(data_select),
    .data(slot_data),
    .out(chosen_data)
  );

  // bank command
  always_ff @(posedge clk) begin
    if (!reset_n)
      bank_enable <= 1'b0;
    else
      bank_enable <= issue | write_due;
  end

  always_ff @(posedge clk) begin
    bank_write <= write_due;
    bank_address <= write_due ? {rmw_side, rmw_row} : {chosen_side, chosen_thread[7:1]};
  end

  // the write of a read-modify-write follows its read at once, and a spill into the same row in between merges
  always_ff @(posedge clk) begin
    if (!reset_n)
      write_due <= 1'b0;
    else
      write_due <= spill_issue;
  end

  always_ff @(posedge clk) begin
    if (spill_issue) begin
      rmw_side <= chosen_side;
      rmw_row <= chosen_thread[7:1];
      rmw_mask <= 2'b01 << chosen_thread[0];
    end else if (merge) begin
      rmw_mask <= rmw_mask | (2'b01 << chosen_thread[0]);
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    tsb_clock_gate u_rmw_gate (
      .clk(clk),
      .enable((spill_issue | merge) & (chosen_thread[0] == h)),
      .scan_en(scan_en),
      .gated_clk(rmw_clk[h])
    );

    always_ff @(posedge rmw_clk[h])
      rmw_data[h] <= chosen_data;

    // the other half comes straight from the read data of the cycle before
    assign bank_write_data[h*GROUP_BITS +: GROUP_BITS] = rmw_mask[h] ? rmw_data[h] : bank_read_data[h*GROUP_BITS +: GROUP_BITS];
  end

  tsb_sram_spill u_bank (
    .clk(clk),
    .enable(bank_enable),
    .write(bank_write),
    .address(bank_address),
    .write_data(bank_write_data),
    .read_data(bank_read_data)
  );

  // fill return
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_first_valid <= 1'b0;
      fill_second_valid <= 1'b0;
      fill_valid <= '0;
    end else begin
      fill_first_valid <= fill_issue;
      fill_second_valid <= fill_first_valid;
      fill_valid <= {fill_second_valid & fill_second_side, fill_second_valid & ~fill_second_side};
    end
  end

  always_ff @(posedge clk) begin
    fill_first_side <= chosen_side;
    fill_first_thread <= chosen_thread;
    fill_second_side <= fill_first_side;
    fill_second_thread <= fill_first_thread;
  end

  tsb_clock_gate u_fill_gate (
    .clk(clk),
    .enable(fill_second_valid),
    .scan_en(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_thread <= fill_second_thread;
    fill_data <= bank_read_data[fill_second_thread[0]*GROUP_BITS +: GROUP_BITS];
  end

endmodule
