// the project's 256x128 model with bit 77 of word 200 stuck at 0, a cell
// fault that March C- must find, so check_mbist_netlist.py must fail on it
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  localparam int FAULT_WORD = 200;
  localparam int FAULT_BIT = 77;

  logic [127:0] mem [0:255];
  logic [127:0] word;

  always_comb begin
    word = mem[addr_in];
    if (addr_in == FAULT_WORD) begin
      word[FAULT_BIT] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= word;
    end
  end

endmodule
