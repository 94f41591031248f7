`timescale 1ns/1ps

module reset_x_tb;
  import dir_pkg::*;

  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 5.0;
  localparam int  RESET_CORE_CYCLES = 48;
  localparam int  SETTLE_CORE_CYCLES = 16;
  localparam int  RUN_CORE_CYCLES = 600;

  logic                   core_clk = 1'b0;
  logic                   ring_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   ha_req_ready;
  logic                   ha_rsp_valid;
  logic [55:0]            ha_rsp_data;
  logic                   cxl_m2s_req_valid;
  logic [79:0]            cxl_m2s_req_data;
  logic                   ring_out_valid;
  logic [47:0]            ring_out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // every input at a known value, with no traffic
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
    .ring_in_valid      (1'b0),
    .ring_in_data       (48'd0),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            ({SCAN_CHAINS{1'b0}}),
    .scan_out           (scan_out)
  );

  localparam int OUTPUTS = 5;

  int unsigned            core_cycle = 0;
  int unsigned            ring_cycle = 0;
  int unsigned            errors = 0;
  int                     ready_cycle = -1;
  logic                   checking = 1'b0;
  // scan_out is driven low in the RTL only: on a netlist each bit is the last flop of its chain
  bit                     check_scan_out = $test$plusargs("check_scan_out");
  string                  output_name [OUTPUTS];
  string                  output_clock [OUTPUTS];
  int unsigned            unknown_cycles [OUTPUTS];
  int unsigned            first_unknown [OUTPUTS];
  int unsigned            last_unknown [OUTPUTS];
  logic [SCAN_CHAINS-1:0] unknown_bits [OUTPUTS];

  // checked from a few edges after reset is asserted, through reset and after it
  // An unknown bit of value leaves an x in unknown_bits, a known one a 0.
  function automatic void check(int index, string name, logic [SCAN_CHAINS-1:0] value, string clock,
                                int unsigned cycle);
    output_name[index] = name;
    output_clock[index] = clock;
    if (checking && $isunknown(value)) begin
      errors++;
      if (unknown_cycles[index] == 0) begin
        first_unknown[index] = cycle;
      end
      unknown_cycles[index]++;
      last_unknown[index] = cycle;
      unknown_bits[index] = unknown_bits[index] | (value ^ value);
      if (errors <= 20) begin
        $display("reset_x error: %s is %0b at %s cycle %0d", name, value, clock, cycle);
      end
    end
  endfunction

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_cycles[index] = 0;
      unknown_bits[index] = '0;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    check(0, "ha_req_ready", ha_req_ready, "core", core_cycle);
    check(1, "ha_rsp_valid", ha_rsp_valid, "core", core_cycle);
    check(2, "cxl_m2s_req_valid", cxl_m2s_req_valid, "core", core_cycle);
    if (check_scan_out) begin
      check(3, "scan_out", scan_out, "core", core_cycle);
    end
    if (core_rst_n && ha_req_ready === 1'b1 && ready_cycle < 0) begin
      ready_cycle = core_cycle;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    check(4, "ring_out_valid", ring_out_valid, "ring", ring_cycle);
  end

  initial begin
    repeat (SETTLE_CORE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    repeat (RESET_CORE_CYCLES - SETTLE_CORE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("reset_x released at core cycle %0d, ring cycle %0d", core_cycle, ring_cycle);
    repeat (RUN_CORE_CYCLES) @(posedge core_clk);
    $display("reset_x checked core cycles %0d to %0d, ring cycles to %0d", SETTLE_CORE_CYCLES, core_cycle,
             ring_cycle);
    $display("reset_x ha_req_ready rose at core cycle %0d", ready_cycle);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("reset_x unknown %s in %0d %s cycles from %0d to %0d, bits %b", output_name[index],
                 unknown_cycles[index], output_clock[index], first_unknown[index], last_unknown[index],
                 unknown_bits[index]);
      end
    end
    $display("reset_x errors %0d", errors);
    $display("reset_x end");
    $finish;
  end

endmodule
