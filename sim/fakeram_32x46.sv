// Simulation model of the kit macro. The kit's own model ORs each write into
// the old word, so it can never clear a bit; this one writes the word.
module fakeram_32x46 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [4:0]   addr_in,
  input  logic [45:0]  wd_in,
  output logic [45:0]  rd_out
);

  logic [45:0]  mem [0:31];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
