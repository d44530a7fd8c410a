module tsb_write_buffer #(
  parameter int ROW_BITS = 8,
  parameter int ENTRIES = 4,
  parameter int FIRST_AT = ENTRIES / 2,
  parameter bit INSERT_FIRST = 1'b0
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  input  logic                insert_valid,
  input  logic [ROW_BITS-1:0] insert_row,
  input  logic [1:0]          insert_halves,
  input  logic [63:0]         insert_data,
  output logic                insert_ready,

  input  logic [ROW_BITS-1:0] lookup_row,
  output logic [1:0]          lookup_halves,
  output logic [63:0]         lookup_data,

  output logic                service_valid,
  output logic                service_write,
  output logic [ROW_BITS-1:0] service_row,
  output logic [63:0]         service_data,
  output logic [1:0]          service_entry,
  output logic                crowded,
  input  logic                service_grant,

  input  logic                missing_valid,
  input  logic [1:0]          missing_entry,
  input  logic [63:0]         missing_data
);

  logic [ENTRIES-1:0]               entry_valid;
  logic [ENTRIES-1:0][ROW_BITS-1:0] entry_row;
  logic [ENTRIES-1:0][1:0]          entry_halves;
  logic [ENTRIES-1:0]               entry_missing_busy;
  logic [ENTRIES-1:0][1:0][31:0]    entry_data;

  logic [ENTRIES-1:0] insert_match;
  logic [ENTRIES-1:0] free_first;
  logic [ENTRIES-1:0] insert_target;
  logic               insert_hit;
  logic               insert_go;
  logic [ENTRIES-1:0] lookup_match;
  logic [ENTRIES-1:0] complete;
  logic [ENTRIES-1:0] partial;
  logic [ENTRIES-1:0] complete_first;
  logic [ENTRIES-1:0] partial_first;
  logic [ENTRIES-1:0] service_select;
  logic [2:0]         occupancy;

  // insert match and free entry
  always_comb begin
    insert_hit = 1'b0;
    for (int k = 0; k < ENTRIES; k++) begin
      insert_match[k] = entry_valid[k] && entry_row[k] == insert_row;
      insert_hit = insert_hit | insert_match[k];
    end
  end

  always_comb begin
    free_first = '0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      if (!entry_valid[k]) begin
        free_first = '0;
        free_first[k] = 1'b1;
      end
    end
  end

  // a returning missing half takes the data inputs, so an insert waits one cycle. with INSERT_FIRST the
  // insert goes ahead instead, and the entry reads its missing half again later.
  assign insert_ready = !(&entry_valid) && (INSERT_FIRST || !missing_valid);
  assign insert_go = insert_valid && insert_ready;
  assign insert_target = insert_hit ? insert_match : free_first;

  // forwarding lookup
  always_comb begin
    lookup_halves = '0;
    lookup_data = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      lookup_match[k] = entry_valid[k] && entry_row[k] == lookup_row;
      if (lookup_match[k]) begin
        lookup_halves = lookup_halves | entry_halves[k];
        lookup_data = lookup_data | entry_data[k];
      end
    end
  end

  // service candidate
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      complete[k] = entry_valid[k] && !entry_missing_busy[k] && entry_halves[k] == 2'b11;
      partial[k] = entry_valid[k] && !entry_missing_busy[k] && entry_halves[k] != 2'b11;
    end
  end

  always_comb begin
    complete_first = '0;
    partial_first = '0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      if (complete[k]) begin
        complete_first = '0;
        complete_first[k] = 1'b1;
      end
      if (partial[k]) begin
        partial_first = '0;
        partial_first[k] = 1'b1;
      end
    end
  end

  assign service_select = (|complete) ? complete_first : partial_first;
  assign service_valid = |service_select;
  assign service_write = |complete;

  always_comb begin
    service_row = '0;
    service_data = '0;
    service_entry = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (service_select[k]) begin
        service_row = service_row | entry_row[k];
        service_data = service_data | entry_data[k];
        service_entry = service_entry | 2'(k);
      end
    end
  end

  always_comb begin
    occupancy = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      occupancy = occupancy + {2'b00, entry_valid[k]};
    end
  end

  // from this occupancy the arbiter serves the buffer ahead of demand reads
  assign crowded = occupancy >= 3'(FIRST_AT);

  // one data input for inserts and returning missing halves
  logic [1:0][31:0] write_word;
  logic             missing_taken;

  assign missing_taken = missing_valid && !(INSERT_FIRST && insert_go);
  assign write_word = missing_taken ? missing_data : insert_data;

  // checks wait four clock edges, which the reset needs to pass the registers from rst_n, since a
  // simulation may start in any state
  // one entry per word
  for (genvar a = 0; a < ENTRIES; a++) begin : g_unique
    for (genvar b = a + 1; b < ENTRIES; b++) begin : g_pair
      assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $past(1'b1, 4) ->
        !(entry_valid[a] && entry_valid[b] && entry_row[a] == entry_row[b]));
    end
  end

  // missing halves return only to entries that wait for them
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $past(1'b1, 4) ->
    !missing_valid || (entry_valid[missing_entry] && entry_missing_busy[missing_entry]));

  // entry state
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic load;
    logic write_back;
    logic missing_here;
    logic missing_issue;
    logic missing_lost;

    assign load = insert_go && insert_target[k];
    assign write_back = service_grant && service_write && service_select[k];
    assign missing_issue = service_grant && !service_write && service_select[k];
    assign missing_here = missing_taken && missing_entry == 2'(k);
    assign missing_lost = missing_valid && !missing_taken && missing_entry == 2'(k);

    // a merge in the cycle of the write-back keeps the entry, so the new halves are written back again
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry_valid[k] <= 1'b0;
        entry_halves[k] <= '0;
        entry_missing_busy[k] <= 1'b0;
      end else begin
        if (load) begin
          entry_valid[k] <= 1'b1;
        end else if (write_back) begin
          entry_valid[k] <= 1'b0;
        end

        if (load && insert_hit) begin
          entry_halves[k] <= entry_halves[k] | insert_halves;
        end else if (load) begin
          entry_halves[k] <= insert_halves;
        end else if (missing_here) begin
          entry_halves[k] <= 2'b11;
        end

        if (missing_issue) begin
          entry_missing_busy[k] <= 1'b1;
        end else if (missing_here || missing_lost) begin
          entry_missing_busy[k] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load && !insert_hit) begin
        entry_row[k] <= insert_row;
      end
    end

    // data halves on gated clocks
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic from_insert;
      logic from_missing;
      logic half_enable;
      logic half_clk;

      assign from_insert = load && insert_halves[h];
      assign from_missing = missing_here && !entry_halves[k][h];
      assign half_enable = from_insert || from_missing;

      tsb_clock_gate u_gate (
        .clk(clk),
        .enable(half_enable),
        .scan_en(scan_en),
        .gated_clk(half_clk)
      );

      logic [31:0] word;

      always_ff @(posedge half_clk) begin
        word <= write_word[h];
      end

      assign entry_data[k][h] = word;
    end
  end

endmodule
