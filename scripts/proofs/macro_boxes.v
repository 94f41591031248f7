module fakeram_32x46 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [4:0]   addr_in,
  input  logic [45:0]  wd_in,
  output logic [45:0]  rd_out
);
endmodule
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
endmodule
