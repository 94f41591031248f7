module dir_bank_ways_tb #(
  parameter int WAYS = 8
);

  timeunit 1ns;
  timeprecision 1ps;

  import dir_pkg::*;

  localparam int  SRAMS = (WAYS + 1) / 2;
  localparam real PERIOD = 1.176;
  localparam int  MARCH_CYCLES = 10 * SETS;
  localparam int  CLEAR_CYCLES = SETS;
  localparam int  TEST_LIMIT = 4000;
  localparam int  HOLD_CYCLES = 64;

  logic                        core_clk;
  logic                        core_rst_n;
  logic                        mbist_start;
  logic                        mbist_done;
  logic [3:0]                  mbist_pass;
  logic                        clearing;
  logic                        idle;
  logic                        req_credit;
  logic                        rsp_valid;
  logic [RSP_BITS-1:0]         rsp_data;
  logic                        msg_valid;
  logic [BANK_MSG_BITS-1:0]    msg_data;
  logic                        ecc_corrected;
  logic                        ecc_uncorrectable;
  logic [BANK_SCAN_CHAINS-1:0] scan_out;

  int unsigned failures;
  int unsigned core_cycle;
  logic        stuck;
  logic [3:0]  expected_pass;
  logic        watch_unknown;
  logic        unknown_seen;

  dir_bank #(
    .WAYS (WAYS)
  ) u_bank (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .req_valid         (1'b0),
    .req_data          ('0),
    .req_credit        (req_credit),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data),
    .rsp_credit        (1'b0),
    .msg_valid         (msg_valid),
    .msg_data          (msg_data),
    .token_valid       (1'b0),
    .token_entry       ('0),
    .fill_valid        (1'b0),
    .fill_data         ('0),
    .ecc_inject        (2'd0),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .idle              (idle),
    .clearing          (clearing),
    .clear_start       (1'b0),
    .mbist_start       (mbist_start),
    .mbist_done        (mbist_done),
    .mbist_pass        (mbist_pass),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  initial begin
    core_clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at core cycle %0d: %s", core_cycle, message);
  endfunction

  task automatic stop(string message);
    fail(message);
    $fatal(1, "%0d checks failed", failures);
  endtask

  // four-state watch from the end of reset
  // Each output is tested alone, because Icarus 13 finds an unknown in a known concatenation of three.
  always @(negedge core_clk) begin
    if (watch_unknown && !unknown_seen
        && ($isunknown(mbist_done) || $isunknown(mbist_pass) || $isunknown(clearing))) begin
      unknown_seen = 1'b1;
      fail($sformatf("unknown output after reset: mbist_done %b, mbist_pass %b, clearing %b",
                     mbist_done, mbist_pass, clearing));
    end
  end

  task automatic check_result(string what);
    if (clearing !== 1'b0) begin
      fail($sformatf("%s: clearing is %b with mbist_done high", what, clearing));
    end
    if (mbist_pass !== expected_pass) begin
      fail($sformatf("%s: mbist_pass %b, expected %b", what, mbist_pass, expected_pass));
    end
  endtask

  task automatic hold_result(string what);
    for (int cycle = 1; cycle <= HOLD_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (mbist_done !== 1'b1 || mbist_pass !== expected_pass) begin
        fail($sformatf("%s: cycle %0d after done, mbist_done %b and mbist_pass %b, expected 1 and %b",
                       what, cycle, mbist_done, mbist_pass, expected_pass));
        return;
      end
    end
  endtask

  // one memory test, counted in edges after the one that samples mbist_start
  task automatic memory_test(string what, logic done_before);
    int cycles;

    mbist_start = 1'b1;
    @(negedge core_clk);
    mbist_start = 1'b0;
    if (done_before && mbist_done !== 1'b1) begin
      fail($sformatf("%s: mbist_done is %b at the edge that samples mbist_start, expected 1", what, mbist_done));
    end

    @(negedge core_clk);
    cycles = 1;
    if (mbist_done !== 1'b0) begin
      fail($sformatf("%s: mbist_done is %b at the edge after the one that samples mbist_start, expected 0",
                     what, mbist_done));
    end

    while (mbist_done !== 1'b1) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > TEST_LIMIT) begin
        stop($sformatf("%s: no mbist_done within %0d cycles", what, TEST_LIMIT));
      end
    end
    $display("%s: mbist_done after %0d cycles, mbist_pass %b", what, cycles, mbist_pass);

    // March C- is ten operations at each of 256 addresses, then the clear takes one cycle a set
    if (cycles < MARCH_CYCLES + CLEAR_CYCLES) begin
      fail($sformatf("%s: mbist_done after %0d cycles, under the %0d of March C- and the clear",
                     what, cycles, MARCH_CYCLES + CLEAR_CYCLES));
    end

    check_result(what);
    hold_result(what);
  endtask

  initial begin
    int    cycles;
    string model;

    failures = 0;
    core_cycle = 0;
    watch_unknown = 1'b0;
    unknown_seen = 1'b0;
    mbist_start = 1'b0;
    stuck = $test$plusargs("stuck");
    expected_pass = '1;
    for (int k = 0; k < SRAMS; k++) begin
      expected_pass[k] = !stuck;
    end
    model = stuck ? "stuck-bit" : "fault-free";
    $display("WAYS %0d, %0d SRAMs, %s SRAM model, expected mbist_pass %b", WAYS, SRAMS, model, expected_pass);

    // reset
    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    watch_unknown = 1'b1;

    // clear after reset
    cycles = 0;
    while (clearing !== 1'b1) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 16) begin
        stop("clearing did not rise after reset");
      end
    end
    cycles = 0;
    while (clearing !== 1'b0) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 2 * CLEAR_CYCLES) begin
        stop("the clear after reset did not end");
      end
    end
    if (cycles < CLEAR_CYCLES) begin
      fail($sformatf("the clear after reset took %0d cycles, fewer than one a set", cycles));
    end
    $display("clear after reset: %0d cycles, then mbist_done %b, mbist_pass %b", cycles, mbist_done, mbist_pass);
    repeat (4) @(negedge core_clk);

    // two memory tests in a row
    memory_test("first memory test", 1'b0);
    memory_test("second memory test", 1'b1);

    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "%0d checks failed", failures);
    end
  end

  initial begin
    #(PERIOD * 20000);
    stop("watchdog");
  end

endmodule
