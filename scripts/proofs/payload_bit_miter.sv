// Tracker mutant 6 sets bit 26 of the payload SRAM's functional write data ("bit 26 of a constant inverted in
// 'test_select ? test_wdata : wdata'"). Copy 1 of the SRAM has that change and copy 0 has none. One memory test
// controller drives both, which is exact because its sequence never depends on read data, and bit 26 of the two
// copies must agree wherever the controller compares it. With WRONG_PATH, copy 1 instead inverts bit 26 of the
// test write data, which the compare must see.
module payload_bit_miter #(
  parameter bit WRONG_PATH = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        ce,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [21:0] payload,
  input  logic [45:0] evict_read_q
);

  logic        test_select;
  logic        test_ce;
  logic        test_we;
  logic [4:0]  test_addr;
  logic [45:0] test_wdata;
  logic [45:0] sram_test_wdata [2];
  logic [45:0] wdata [2];
  logic [45:0] read_data [2];
  logic [45:0] read_q [2];
  logic        done;
  logic [1:0]  pass;
  logic [1:0]  compare;

  // the tracker's payload write register holds zeros above the payload
  assign wdata[0] = {24'd0, payload};
  assign wdata[1] = {19'd0, !WRONG_PATH, 4'd0, payload};
  assign sram_test_wdata[0] = test_wdata;
  assign sram_test_wdata[1] = test_wdata ^ (46'(WRONG_PATH) << 26);

  for (genvar c = 0; c < 2; c++) begin : g_copy
    dir_sram_32x46 u_sram (
      .clk         (clk),
      .test_select (test_select),
      .ce          (ce),
      .we          (we),
      .addr        (addr),
      .wdata       (wdata[c]),
      .test_ce     (test_ce),
      .test_we     (test_we),
      .test_addr   (test_addr),
      .test_wdata  (sram_test_wdata[c]),
      .rdata       (read_data[c])
    );

    // the tracker's first register after the SRAM loads in every cycle
    always_ff @(posedge clk) begin
      read_q[c] <= read_data[c];
    end
  end

  dir_mbist_ctrl #(
    .SRAMS     (2),
    .ADDR_BITS (5),
    .DATA_BITS (46)
  ) u_mbist (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .test_select (test_select),
    .test_ce     (test_ce),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .read_data   ({evict_read_q, read_q[0]}),
    .done        (done),
    .pass        (pass)
  );

  // a test read is compared two cycles after it leaves the controller, as check_valid does it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare <= '0;
    end else begin
      compare <= {compare[0], test_ce && !test_we};
    end
  end

  always_comb begin
    if (compare[1] && test_select) begin
      assert (read_q[0][26] == read_q[1][26]);
    end
  end

endmodule

module payload_bit_miter_wrong_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        ce,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [21:0] payload,
  input  logic [45:0] evict_read_q
);

  payload_bit_miter #(.WRONG_PATH(1'b1)) u_miter (.*);

endmodule
