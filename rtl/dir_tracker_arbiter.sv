module dir_tracker_arbiter #(
  parameter int WIDTH = 4,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [WIDTH-1:0]      request,
  input  logic                  advance,
  output logic [WIDTH-1:0]      grant,
  output logic [INDEX_BITS-1:0] grant_index
);

  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] first_masked;
  logic [WIDTH-1:0] first_any;
  logic [WIDTH-1:0] above_next;

  // round robin from the last grant
  assign masked = request & above;

  dir_tracker_first #(
    .WIDTH (WIDTH)
  ) u_first_masked (
    .value (masked),
    .first (first_masked)
  );

  dir_tracker_first #(
    .WIDTH (WIDTH)
  ) u_first_any (
    .value (request),
    .first (first_any)
  );

  assign grant = (|masked) ? first_masked : first_any;

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      grant_index = grant_index | (grant[i] ? INDEX_BITS'(i) : '0);
    end
  end

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      above_next[i] = INDEX_BITS'(i) > grant_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '0;
    end else if (advance) begin
      above <= above_next;
    end
  end

endmodule
