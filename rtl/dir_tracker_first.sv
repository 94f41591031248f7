module dir_tracker_first #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] first
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] prefix [LEVELS+1];

  // log-depth prefix or, five levels at 32
  always_comb begin
    prefix[0] = value;
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= (1 << level)) begin
          prefix[level+1][i] = prefix[level][i] | prefix[level][i-(1<<level)];
        end else begin
          prefix[level+1][i] = prefix[level][i];
        end
      end
    end
  end

  assign first = value & ~{prefix[LEVELS][WIDTH-2:0], 1'b0};

endmodule
