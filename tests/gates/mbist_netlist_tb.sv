`timescale 1ns/1ps

module mbist_netlist_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 5.0;
  localparam int  CYCLE_LIMIT = 30000;
  localparam int  WAIT_LIMIT = 60000;

  localparam logic [1:0] READ = 2'd0;
  localparam logic [1:0] WRITE = 2'd1;
  localparam logic [1:0] RESPONSE = 2'd2;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ha_req_ready;
  logic        ha_rsp_valid;
  logic [55:0] ha_rsp_data;
  logic        cxl_m2s_req_valid;
  logic [79:0] cxl_m2s_req_data;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // scan and every functional input held at 0
  dir_top dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ha_req_valid       (1'b0),
    .ha_req_ready       (ha_req_ready),
    .ha_req_data        (70'd0),
    .ha_rsp_valid       (ha_rsp_valid),
    .ha_rsp_data        (ha_rsp_data),
    .ha_rsp_credit      (1'b0),
    .cxl_m2s_req_valid  (cxl_m2s_req_valid),
    .cxl_m2s_req_data   (cxl_m2s_req_data),
    .cxl_m2s_req_credit (1'b0),
    .cxl_s2m_ndr_valid  (1'b0),
    .cxl_s2m_ndr_data   (32'd0),
    .cxl_s2m_drs_valid  (1'b0),
    .cxl_s2m_drs_data   (32'd0),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            ('0),
    .scan_out           ()
  );

  int unsigned core_cycles = 0;
  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  logic        answered = 1'b0;
  logic [47:0] answer = '0;
  logic [7:0]  awaited = '0;
  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_out_valid === 1'b1 && ring_out_data[43:42] == RESPONSE &&
        ring_out_data[47:44] == 4'd0 && ring_out_data[39:32] == awaited) begin
      answered <= 1'b1;
      answer <= ring_out_data;
    end
  end

  task automatic stop(string reason);
    $display("mbist error: %s", reason);
    $display("mbist end");
    $finish;
  endtask

  // one register access over the ring, packet for this node (hop count 0)
  task automatic access(logic [1:0] command, logic [7:0] address, logic [31:0] data,
                        output logic [31:0] value);
    int waited;
    @(negedge ring_clk);
    awaited = address;
    answered = 1'b0;
    ring_in_valid = 1'b1;
    ring_in_data = {4'd0, command, 2'd0, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    waited = 0;
    while (!answered) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 200) begin
        stop($sformatf("no ring response to register %h", address));
      end
    end
    if (answer[41:40] !== 2'd0) begin
      stop($sformatf("ring access of register %h answered with status %0d", address, answer[41:40]));
    end
    value = answer[31:0];
  endtask

  logic [31:0] status;
  logic [31:0] done_bits;
  logic [31:0] pass_bits;
  logic [31:0] counted;
  logic [31:0] echo;
  int unsigned start_cycle;
  int unsigned end_cycle;
  int unsigned polls;

  initial begin
    repeat (8) @(posedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // directory clear after reset
    while (ha_req_ready !== 1'b1) begin
      @(posedge core_clk);
      if (core_cycles > WAIT_LIMIT) begin
        stop("ha_req_ready did not rise after reset");
      end
    end
    $display("mbist ready after reset at core cycle %0d", core_cycles);

    // start over the ring, then poll until done
    access(WRITE, 8'h08, 32'd1, echo);
    start_cycle = core_cycles;
    polls = 0;
    do begin
      access(READ, 8'h09, 32'd0, status);
      polls++;
      if (core_cycles - start_cycle > WAIT_LIMIT) begin
        stop($sformatf("BIST_STATUS still %h after %0d core cycles", status, core_cycles - start_cycle));
      end
    end while (status[2:0] !== 3'd4);
    end_cycle = core_cycles;

    access(READ, 8'h0a, 32'd0, done_bits);
    access(READ, 8'h0b, 32'd0, pass_bits);
    access(READ, 8'h0c, 32'd0, counted);
    $display("mbist status %h after %0d polls", status, polls);
    for (int i = 0; i < 18; i++) begin
      $display("mbist sram %0d done %b pass %b", i, done_bits[i], pass_bits[i]);
    end
    $display("mbist cycles %0d register %0d limit %0d", end_cycle - start_cycle, counted, CYCLE_LIMIT);
    $display("mbist ready after run %b", ha_req_ready);
    $display("mbist end");
    $finish;
  end

endmodule
