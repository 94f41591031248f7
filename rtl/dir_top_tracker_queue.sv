module dir_top_tracker_queue
  import dir_pkg::*;
#(
  parameter int DEPTH = MERGE_TRACKER_DEPTH,
  parameter int HELD_BITS = 3
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            in_valid,
  input  logic [RSP_BITS-1:0]             in_data,
  input  logic [BANK_BITS-1:0]            in_bank,
  input  logic [BANKS-1:0][HELD_BITS-1:0] bank_held,
  input  logic [BANKS-1:0]                bank_pop,
  input  logic                            pop,
  output logic                            head_ready,
  output logic [RSP_BITS-1:0]             head_data,
  output logic                            empty
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][RSP_BITS-1:0] entries;
  logic [BANK_BITS-1:0]           entry_bank [DEPTH];
  logic [HELD_BITS-1:0]           ahead [DEPTH];
  logic [INDEX_BITS-1:0]          write_index;
  logic [INDEX_BITS-1:0]          read_index;
  logic [COUNT_BITS-1:0]          count;
  logic [HELD_BITS-1:0]           ahead_at_arrival;

  assign empty      = count == '0;
  assign head_ready = !empty && ahead[read_index] == '0;
  assign head_data  = entries[read_index];

  // count the bank responses held when a tracker response arrives, less one
  // leaving in that cycle, because they must all leave before it
  assign ahead_at_arrival = bank_held[in_bank] - HELD_BITS'(bank_pop[in_bank]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (in_valid) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + COUNT_BITS'(in_valid) - COUNT_BITS'(pop);
    end
  end

  // countdown of the bank responses ahead of each entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_order
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ahead[i] <= '0;
      end else if (in_valid && write_index == INDEX_BITS'(i)) begin
        ahead[i] <= ahead_at_arrival;
      end else if (bank_pop[entry_bank[i]] && ahead[i] != '0) begin
        ahead[i] <= ahead[i] - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid && write_index == INDEX_BITS'(i)) begin
        entry_bank[i] <= in_bank;
      end
    end
  end

  // queue entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                entry_clk;
    logic [RSP_BITS-1:0] value;

    dir_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && write_index == INDEX_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entries[i] = value;
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && !pop && count == COUNT_BITS'(DEPTH)));
      assert (!(pop && !head_ready));
    end
  end

endmodule
