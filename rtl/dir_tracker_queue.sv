module dir_tracker_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 92
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic                    port_valid;
  logic [WIDTH-1:0]        storage [DEPTH];
  logic [DEPTH-1:0]        storage_clk;
  logic [POINTER_BITS-1:0] last_slot;
  logic [POINTER_BITS-1:0] capture_slot;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   total;
  logic                    capture;

  // the pins load the next free slot in every cycle and the registered valid then says whether it was used, so
  // the slots are the port register with no logic after the pins (a full queue means the bank holds no credit)
  assign capture_slot = last_slot + POINTER_BITS'(port_valid);
  assign total        = count + COUNT_BITS'(port_valid);
  assign capture      = total != COUNT_BITS'(DEPTH) || pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_storage
    logic [WIDTH-1:0] word;

    dir_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture && capture_slot == POINTER_BITS'(i)),
      .test_enable (test_enable),
      .gated_clk   (storage_clk[i])
    );

    always_ff @(posedge storage_clk[i]) begin
      word <= in_data;
    end

    assign storage[i] = word;
  end

  assign head_valid = total != '0;
  assign head_data  = storage[read_pointer];
  assign empty      = !head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slot    <= '0;
      read_pointer <= '0;
      count        <= '0;
    end else begin
      last_slot <= capture_slot;
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= total - COUNT_BITS'(pop);
    end
  end

  // no message lost
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && !capture));
      assert (!(pop && !head_valid));
    end
  end

endmodule
