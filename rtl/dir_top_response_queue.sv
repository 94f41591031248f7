module dir_top_response_queue #(
  parameter int WIDTH = 56,
  parameter int DEPTH = 4,
  parameter int HELD_BITS = $clog2(DEPTH + 2)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [WIDTH-1:0]     in_data,
  input  logic                 pop,
  output logic                 head_valid,
  output logic [WIDTH-1:0]     head_data,
  output logic [HELD_BITS-1:0] held
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                        stage_valid;
  logic [WIDTH-1:0]            stage_data;
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [INDEX_BITS-1:0]       write_index;
  logic [INDEX_BITS-1:0]       read_index;
  logic [COUNT_BITS-1:0]       count;
  logic                        fifo_empty;
  logic                        push;
  logic                        fifo_pop;

  // the response arrives after a full cycle of strip wiring, so it lands in a
  // plain register first and is written into the queue one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= in_data;
  end

  // head and occupancy
  assign fifo_empty = count == '0;
  assign head_valid = stage_valid || !fifo_empty;
  assign head_data  = fifo_empty ? stage_data : entries[read_index];
  assign held       = HELD_BITS'(count) + HELD_BITS'(stage_valid);

  // an empty queue passes its input register straight to the head
  assign fifo_pop = pop && !fifo_empty;
  assign push     = stage_valid && !(pop && fifo_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (fifo_pop) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(fifo_pop);
    end
  end

  // queue entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    dir_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == INDEX_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= stage_data;
    end

    assign entries[i] = value;
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !fifo_pop && count == COUNT_BITS'(DEPTH)));
    end
  end

endmodule
