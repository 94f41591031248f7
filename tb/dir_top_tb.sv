module dir_top_tb;

  import dir_pkg::*;
  import dir_tb_pkg::*;

  logic core_clk;
  logic core_rst_n;
  logic ring_clk;
  logic ring_rst_n;

  logic                   ha_req_valid;
  logic                   ha_req_ready;
  logic [69:0]            ha_req_data;
  logic                   ha_rsp_valid;
  logic [55:0]            ha_rsp_data;
  logic                   ha_rsp_credit;
  logic                   cxl_m2s_req_valid;
  logic [79:0]            cxl_m2s_req_data;
  logic                   cxl_m2s_req_credit;
  logic                   cxl_s2m_ndr_valid;
  logic [31:0]            cxl_s2m_ndr_data;
  logic                   cxl_s2m_drs_valid;
  logic [31:0]            cxl_s2m_drs_data;
  logic                   ring_in_valid;
  logic [47:0]            ring_in_data;
  logic                   ring_out_valid;
  logic [47:0]            ring_out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  real   core_period_ns;
  string test_name;
  int    seed;

  dir_top dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ha_req_valid       (ha_req_valid),
    .ha_req_ready       (ha_req_ready),
    .ha_req_data        (ha_req_data),
    .ha_rsp_valid       (ha_rsp_valid),
    .ha_rsp_data        (ha_rsp_data),
    .ha_rsp_credit      (ha_rsp_credit),
    .cxl_m2s_req_valid  (cxl_m2s_req_valid),
    .cxl_m2s_req_data   (cxl_m2s_req_data),
    .cxl_m2s_req_credit (cxl_m2s_req_credit),
    .cxl_s2m_ndr_valid  (cxl_s2m_ndr_valid),
    .cxl_s2m_ndr_data   (cxl_s2m_ndr_data),
    .cxl_s2m_drs_valid  (cxl_s2m_drs_valid),
    .cxl_s2m_drs_data   (cxl_s2m_drs_data),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out)
  );

  dir_home_agent home (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ha_req_valid  (ha_req_valid),
    .ha_req_ready  (ha_req_ready),
    .ha_req_data   (ha_req_data),
    .ha_rsp_valid  (ha_rsp_valid),
    .ha_rsp_data   (ha_rsp_data),
    .ha_rsp_credit (ha_rsp_credit)
  );

  dir_cxl_device device (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .cxl_m2s_req_valid  (cxl_m2s_req_valid),
    .cxl_m2s_req_data   (cxl_m2s_req_data),
    .cxl_m2s_req_credit (cxl_m2s_req_credit),
    .cxl_s2m_ndr_valid  (cxl_s2m_ndr_valid),
    .cxl_s2m_ndr_data   (cxl_s2m_ndr_data),
    .cxl_s2m_drs_valid  (cxl_s2m_drs_valid),
    .cxl_s2m_drs_data   (cxl_s2m_drs_data)
  );

  dir_ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // clocks
  initial begin
    core_period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // ring_clk starts at an offset that no core edge shares
  initial begin
    ring_clk = 1'b0;
    #0.37;
    forever begin
      #2.5;
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // core reset rules
  // ready is first sampled high at this edge after core_rst_n rises: two synchronizer stages, the partition reset
  // copy, the 256-set clear, the clearing station, the sequencer and the ready register, and the sampling edge
  localparam int READY_AFTER_RESET = 2 + 1 + SETS + 3 + 1;

  logic        ready_risen;
  logic [63:0] first_ready_cycle;
  logic [63:0] assert_cycle;
  logic [63:0] release_cycle;
  int          since_release;

  initial begin
    ready_risen = 1'b0;
    first_ready_cycle = '0;
    assert_cycle = '0;
    release_cycle = '0;
    since_release = 0;
  end

  // both ends of a reset are taken from the pin, because a pulse shorter than a cycle also resets the core
  always @(negedge core_rst_n) begin
    assert_cycle = core_cycle;
    ready_risen = 1'b0;
  end

  always @(posedge core_rst_n) begin
    release_cycle = core_cycle;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (core_cycle - assert_cycle >= 1 && (ha_req_ready || ha_rsp_valid)) begin
        fail($sformatf("ready %b, ha_rsp_valid %b while the core is in reset", ha_req_ready, ha_rsp_valid));
      end
      if (core_cycle - assert_cycle >= 2 && cxl_m2s_req_valid) begin
        fail("cxl_m2s_req_valid while the core is in reset");
      end
    end else if (!ready_risen) begin
      since_release = int'(core_cycle - release_cycle) + 1;
      if (core_cycle - assert_cycle >= 2 && (ha_rsp_valid || cxl_m2s_req_valid)) begin
        fail("valid output after core reset before the directory was cleared");
      end
      if (core_cycle - assert_cycle >= 1 && ha_req_ready === 1'b1) begin
        ready_risen = 1'b1;
        first_ready_cycle = core_cycle;
        if (since_release != READY_AFTER_RESET) begin
          fail($sformatf("ha_req_ready first sampled high at edge %0d after core reset, expected edge %0d",
                         since_release, READY_AFTER_RESET));
        end
      end
    end else begin
      // only a four-state simulator can see these
      if ($isunknown({ha_req_ready, ha_rsp_valid, cxl_m2s_req_valid, ring_out_valid})) begin
        fail("unknown value on a control output after reset");
      end
      if ((ha_rsp_valid && $isunknown(ha_rsp_data)) || (cxl_m2s_req_valid && $isunknown(cxl_m2s_req_data))) begin
        fail("unknown value on valid output data");
      end
    end
  end

  // request watchdog
  always @(posedge core_clk) begin
    if (core_cycle[9:0] == 0) begin
      foreach (pending[tag]) begin
        if (core_cycle - pending[tag].accept_cycle > request_watchdog_cycles) begin
          fail($sformatf("%s of line %h by cluster %0d (host tag %h) unanswered after %0d cycles",
                         opcode_name(pending[tag].opcode), pending[tag].line, pending[tag].cluster,
                         tag, core_cycle - pending[tag].accept_cycle));
          pending[tag].accept_cycle = core_cycle;
        end
      end
    end
  end

  // bench steps
  task automatic step();
    @(negedge core_clk);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_until_cycle(logic [63:0] cycle);
    while (core_cycle < cycle) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(core_rst_n && ready_risen && ha_req_ready)) begin
      step();
      waited++;
      if (waited > 20000) begin
        abort("ha_req_ready never rose");
      end
    end
  endtask

  task automatic wait_answered(int limit = 30000);
    int waited;
    waited = 0;
    while (request_queue.size() > 0 || ha_req_valid || pending.size() > 0) begin
      step();
      waited++;
      if (waited > limit) begin
        abort($sformatf("%0d requests queued and %0d outstanding after %0d cycles",
                        request_queue.size(), pending.size(), limit));
      end
    end
  endtask

  task automatic wait_injected();
    while (s2m_inject.size() > 0) begin
      step();
    end
  endtask

  task automatic wait_device_idle(int limit = 30000);
    int waited;
    waited = 0;
    while (answers.size() > 0 || s2m_inject.size() > 0) begin
      step();
      waited++;
      if (waited > limit) begin
        abort($sformatf("%0d device answers still waiting after %0d cycles", answers.size(), limit));
      end
    end
  endtask

  task automatic wait_quiet();
    wait_answered();
    wait_device_idle();
    wait_answered();
    wait_cycles(8);
  endtask

  // every credit owed returned and sampled
  task automatic wait_credits_back();
    int waited;
    waited = 0;
    while (rsp_owed > 0 || m2s_owed > 0) begin
      step();
      waited++;
      if (waited > 5000) begin
        abort($sformatf("%0d response and %0d M2S credits still owed", rsp_owed, m2s_owed));
      end
    end
    wait_cycles(2);
  endtask

  task automatic wait_m2s(logic [3:0] opcode, line_t line, int count = 1);
    int waited;
    waited = 0;
    while (count_m2s(opcode, line) < count) begin
      step();
      waited++;
      if (waited > 5000) begin
        abort($sformatf("no M2S %s for line %h", opcode == M2S_MEM_RD ? "MemRd" : "MemInv", line));
      end
    end
  endtask

  // the edge at which a cluster's request for a line was accepted
  task automatic wait_accepted(int cluster, line_t line, output logic [63:0] cycle);
    int  waited;
    bit  found;
    waited = 0;
    found = 1'b0;
    while (!found) begin
      foreach (pending[tag]) begin
        if (pending[tag].cluster == cluster[CLUSTER_BITS-1:0] && pending[tag].line == line) begin
          cycle = pending[tag].accept_cycle;
          found = 1'b1;
        end
      end
      if (!found) begin
        step();
        waited++;
        if (waited > 5000) begin
          abort($sformatf("request of line %h by cluster %0d not accepted", line, cluster));
        end
      end
    end
  endtask

  task automatic wait_response_count(int unsigned count);
    int waited;
    waited = 0;
    while (response_count < count) begin
      step();
      waited++;
      if (waited > 5000) begin
        abort($sformatf("%0d responses seen, %0d expected", response_count, count));
      end
    end
  endtask

  function automatic void expect_request(logic [3:0] opcode, int cluster, line_t line,
                                         logic [3:0] status, logic [CLUSTERS-1:0] snoop);
    queue_request(opcode, cluster, line, 1'b1, status, snoop, '0);
  endfunction

  function automatic void plain_request(logic [3:0] opcode, int cluster, line_t line);
    queue_request(opcode, cluster, line, 1'b0, '0, '0, '0);
  endfunction

  // one request, waiting for its own response only
  task automatic access(logic [3:0] opcode, int cluster, line_t line, logic [3:0] status,
                        logic [CLUSTERS-1:0] snoop);
    int waited;
    expect_request(opcode, cluster, line, status, snoop);
    waited = 0;
    while (pair_busy.exists(pair_key(cluster, line))) begin
      step();
      waited++;
      if (waited > 5000) begin
        abort($sformatf("%s of line %h by cluster %0d unanswered after %0d cycles", opcode_name(opcode),
                        line, cluster, waited));
      end
    end
  endtask

  // sequential misses from one cluster into ways 0 up, all Invalid in the device
  task automatic fill_set(int bank, int set, int first_tag, int count, int cluster);
    for (int i = 0; i < count; i++) begin
      access(HA_RD_SHARED, cluster, make_line(bank, set, first_tag + i), RSP_DEVICE, '0);
    end
  endtask

  // resets
  task automatic core_reset(int hold_cycles);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b0;
    home_reset();
    device_reset();
    wait_cycles(hold_cycles);
    wait_device_idle();
    wait_cycles(4);
    #(core_period_ns * 0.2);
    core_rst_n = 1'b1;
  endtask

  // a pulse that ends before the next clock edge, with nothing outstanding
  task automatic core_pulse(real width_ns);
    step();
    #(core_period_ns * 0.1);
    core_rst_n = 1'b0;
    home_reset();
    device_reset();
    #(width_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset(int ring_cycles);
    @(posedge ring_clk);
    #1.3;
    ring_rst_n = 1'b0;
    repeat (ring_cycles) @(posedge ring_clk);
    #0.9;
    ring_rst_n = 1'b1;
  endtask

  // registers
  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    ring.read(address, value);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value);
    ring.write(address, value);
  endtask

  task automatic check_register(logic [7:0] address, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] value;
    ring.read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
    end
  endtask

  task automatic set_window(logic [WINDOW_BITS-1:0] base);
    write_register(REG_WINDOW_BASE, {17'd0, base});
    window_base = base;
  endtask

  // random traffic
  int unsigned traffic_sets = 64;
  int unsigned traffic_set_base = 0;
  int unsigned traffic_tags = 2;
  int unsigned traffic_tag_base = 1000;
  int unsigned traffic_own_percent = 20;
  int unsigned traffic_evict_percent = 10;
  int unsigned traffic_cold_percent = 0;
  int unsigned traffic_cold_tag = 100000;
  int unsigned traffic_queue_depth = 4;
  int          traffic_bank = 0;
  int          recent_set [BANKS][2] = '{default: '{default: -1}};

  function automatic void generate_request();
    int    bank;
    int    set;
    int    tag;
    int    cluster;
    line_t line;
    bit    found;
    bank = traffic_bank;
    traffic_bank = (traffic_bank + 1) % BANKS;
    set = traffic_set_base;
    for (int tries = 0; tries < 8; tries++) begin
      set = traffic_set_base + random_below(traffic_sets);
      if (set != recent_set[bank][0] && set != recent_set[bank][1]) begin
        break;
      end
    end
    recent_set[bank][1] = recent_set[bank][0];
    recent_set[bank][0] = set;
    tag = traffic_tag_base + random_below(traffic_tags);
    if (random_percent(traffic_cold_percent)) begin
      tag = traffic_cold_tag;
      traffic_cold_tag++;
    end
    line = make_line(bank, set, tag);
    found = 1'b0;
    cluster = 0;
    for (int tries = 0; tries < 8 && !found; tries++) begin
      cluster = random_below(CLUSTERS);
      found = !pair_busy.exists(pair_key(cluster, line));
    end
    if (!found) begin
      return;
    end
    if (holders_of(line)[cluster]) begin
      if (random_percent(traffic_evict_percent)) begin
        plain_request(HA_EVICT, cluster, line);
      end else if (random_percent(traffic_own_percent)) begin
        plain_request(HA_RD_OWN, cluster, line);
      end else begin
        plain_request(HA_RD_SHARED, cluster, line);
      end
    end else if (random_percent(traffic_own_percent)) begin
      plain_request(HA_RD_OWN, cluster, line);
    end else begin
      plain_request(HA_RD_SHARED, cluster, line);
    end
  endfunction

  task automatic run_traffic(int cycles);
    repeat (cycles) begin
      step();
      while (request_queue.size() < traffic_queue_depth) begin
        generate_request();
      end
    end
  endtask

  // warm every line of the traffic pool into the directory
  task automatic warm_pool();
    for (int set = 0; set < traffic_sets; set++) begin
      for (int tag = 0; tag < traffic_tags; tag++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          plain_request(HA_RD_SHARED, random_below(CLUSTERS),
                        make_line(bank, traffic_set_base + set, traffic_tag_base + tag));
        end
      end
    end
    wait_quiet();
  endtask

  `include "dir_top_tests.svh"

  // test selection
  initial begin
    // Both resets fall just after time 0, whatever value they start with, because the reset
    // synchronizers clear only on a falling edge and the bench also runs from random starts.
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.05;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_seed(seed);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s, seed %0d, core period %.3f ns", test_name, seed, core_period_ns);
    wait_cycles(6);
    #0.4;
    ring_rst_n = 1'b1;
    wait_cycles(3);
    #0.2;
    core_rst_n = 1'b1;
    wait_ready();

    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "mbist":        test_mbist();
      "collide":      test_collide();
      "tracker_full": test_tracker_full();
      "backpressure": test_backpressure();
      "ecc":          test_ecc();
      "reset":        test_reset();
      "errors":       test_errors();
      "s2m_burst":    test_s2m_burst();
      "evictions":    test_evictions();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet();

    // counters of events that the run did not cause
    if (!ecc_injected) begin
      check_register(REG_ECC_CORRECTED, 32'hffff, 0);
      check_register(REG_ECC_UNCORRECTABLE, 32'hffff, 0);
    end
    check_register(REG_S2M_DROPPED, 32'hffff, 0);

    // nothing left in the tracker or the banks
    check_register(REG_STATUS, 32'hf, 32'hd);

    ring.drain();
    if (pending.size() != 0 || answers.size() != 0) begin
      fail($sformatf("%0d requests and %0d device answers left at the end", pending.size(), answers.size()));
    end
    $display("accepted %0d, responses %0d, M2S %0d (peak %0d outstanding), NDR and DRS together %0d, ring packets passed %0d",
             accepted_count, response_count, m2s_count, m2s_outstanding_peak, s2m_pairs, ring.packets_passed);
    $display("simulated %0d core cycles, %.1f us", core_cycle, $realtime / 1000.0);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // run watchdog
  initial begin
    int unsigned limit;
    limit = 200000;
    void'($value$plusargs("cycles=%d", limit));
    #(core_period_ns * limit);
    abort($sformatf("watchdog: the run did not finish within %0d core cycles", limit));
  end

endmodule
