// a dir_reset_sync whose stages ignore async_rst_n, so core and ring logic
// never see a reset and check_reset_x.py must fail
module dir_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= 1'b1;
    stage2 <= stage1;
  end

  assign sync_rst_n = test_mode | stage2;

endmodule
