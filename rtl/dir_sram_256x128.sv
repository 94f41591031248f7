module dir_sram_256x128 (
  input  logic         clk,
  input  logic         test_select,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  input  logic         test_ce,
  input  logic         test_we,
  input  logic [7:0]   test_addr,
  input  logic [127:0] test_wdata,
  output logic [127:0] rdata
);

  // one 2:1 test mux on every input, nothing after the read data
  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;

  assign sram_ce    = test_select ? test_ce    : ce;
  assign sram_we    = test_select ? test_we    : we;
  assign sram_addr  = test_select ? test_addr  : addr;
  assign sram_wdata = test_select ? test_wdata : wdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (sram_ce),
    .we_in   (sram_we),
    .addr_in (sram_addr),
    .wd_in   (sram_wdata),
    .rd_out  (rdata)
  );

endmodule
