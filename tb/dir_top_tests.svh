// throughput workload
task automatic test_workload();
  int unsigned window_cycles;
  int unsigned accepted_before;
  int unsigned m2s_before;
  int unsigned per_kcycle;

  device_latency_min = 8;
  device_latency_max = 20;
  traffic_sets = 64;
  traffic_tags = 2;
  warm_pool();

  traffic_own_percent = 15;
  traffic_evict_percent = 5;
  traffic_cold_percent = 2;
  run_traffic(600);

  window_cycles = 4000;
  accepted_before = accepted_count;
  m2s_before = m2s_count;
  run_traffic(window_cycles);
  per_kcycle = (accepted_count - accepted_before) * 1000 / window_cycles;
  note($sformatf("steady state: %0d requests accepted in %0d cycles, %0d M2S requests",
                 accepted_count - accepted_before, window_cycles, m2s_count - m2s_before));
  $display("FIGURE host_req_per_kcycle %0d", per_kcycle);
  if (per_kcycle < 1000) begin
    fail($sformatf("%0d requests per thousand cycles, the specification requires 1000", per_kcycle));
  end

  run_traffic(400);
endtask

// latency and outcome tables
task automatic test_latency();
  line_t       line;
  logic [63:0] accept;
  int          latency [2];
  bit          measured [2];
  int          parity;
  int          record;

  device_latency_min = 10;
  device_latency_max = 10;

  section("R13: miss latency on even and odd cycles");
  measured[0] = 1'b0;
  measured[1] = 1'b0;
  for (int attempt = 0; attempt < 6 && !(measured[0] && measured[1]); attempt++) begin
    line = make_line(attempt % BANKS, 3 + attempt, 40 + attempt);
    wait_cycles(20);
    if (measured[core_cycle[0] ^ 1'b1]) begin
      step();
    end
    queue_request(HA_RD_SHARED, 1, line, 1'b1, RSP_DEVICE, '0, core_cycle);
    wait_answered();
    accept = last_response_request.accept_cycle;
    parity = accept[0];
    record = -1;
    foreach (m2s_log[i]) begin
      if (m2s_log[i].line == line && record < 0) begin
        record = i;
      end
    end
    if (record < 0) begin
      fail($sformatf("no MemRd for the miss of line %h", line));
      continue;
    end
    latency[parity] = int'(m2s_log[record].cycle - accept);
    measured[parity] = 1'b1;
    note($sformatf("miss accepted on cycle %0d (parity %0d), MemRd after %0d register stages",
                   accept, parity, latency[parity]));

    // hit latency on the filled line, once the fill has been written
    wait_cycles(30);
    access(HA_RD_SHARED, 2, line, RSP_DIRECTORY, '0);
    if (last_response_latency != 9) begin
      fail($sformatf("hit response after %0d edges, the specification gives 9 (valid after the eighth)",
                     last_response_latency));
    end
  end
  if (!(measured[0] && measured[1])) begin
    fail("the miss latency was not measured on both cycle parities");
  end else begin
    $display("FIGURE m2s_latency_cycles %0d", latency[0] > latency[1] ? latency[0] : latency[1]);
    if (latency[0] != latency[1]) begin
      fail($sformatf("miss latency %0d on even cycles and %0d on odd ones", latency[0], latency[1]));
    end
    if (latency[0] > 12 || latency[1] > 12) begin
      fail("miss latency above the specification's 12 register stages");
    end
  end

  section("hits on two sets of one bank");
  for (int bank = 0; bank < BANKS; bank++) begin
    access(HA_RD_SHARED, 1, make_line(bank, 30, 2), RSP_DEVICE, '0);
    access(HA_RD_SHARED, 1, make_line(bank, 31, 2), RSP_DEVICE, '0);
  end
  for (int bank = 0; bank < BANKS; bank++) begin
    for (int gap = 1; gap <= 6; gap++) begin
      hit_pair(bank, gap);
    end
  end

  section("hit table");
  line = make_line(1, 20, 1);
  access(HA_RD_SHARED, 4, line, RSP_DEVICE, '0);
  access(HA_RD_SHARED, 5, line, RSP_DIRECTORY, '0);
  access(HA_RD_OWN, 6, line, RSP_DIRECTORY, bit_of(4) | bit_of(5));
  access(HA_RD_SHARED, 6, line, RSP_DIRECTORY, '0);
  access(HA_RD_SHARED, 7, line, RSP_DIRECTORY, bit_of(6));
  access(HA_RD_OWN, 8, line, RSP_DIRECTORY, bit_of(6) | bit_of(7));
  access(HA_RD_OWN, 8, line, RSP_DIRECTORY, '0);
  access(HA_RD_SHARED, 9, line, RSP_DIRECTORY, bit_of(8));
  access(HA_EVICT, 8, line, RSP_DIRECTORY, '0);
  access(HA_RD_OWN, 10, line, RSP_DIRECTORY, bit_of(9));
  access(HA_EVICT, 10, line, RSP_DIRECTORY, '0);
  access(HA_RD_SHARED, 11, line, RSP_DEVICE, all_but(11));
  if (count_m2s(M2S_MEM_INV, line) != 0 || count_m2s(M2S_MEM_RD, line) != 2) begin
    fail($sformatf("line %h: %0d MemRd and %0d MemInv, expected 2 and none", line,
                   count_m2s(M2S_MEM_RD, line), count_m2s(M2S_MEM_INV, line)));
  end
  access(HA_RD_OWN, 12, line, RSP_DIRECTORY, all_but(12));

  // evictions of a line that is not held
  line = make_line(2, 21, 1);
  access(HA_EVICT, 3, line, RSP_DIRECTORY, '0);
  if (count_m2s(M2S_MEM_RD, line) + count_m2s(M2S_MEM_INV, line) != 0) begin
    fail("an eviction of a line that is not held reached the device");
  end

  section("miss table");
  line = make_line(3, 22, 1);
  device_meta[line] = META_SHARED;
  host_grant(line, 1, 1'b0);
  access(HA_RD_SHARED, 2, line, RSP_DEVICE, '0);
  access(HA_RD_OWN, 3, line, RSP_DIRECTORY, all_but(3));

  line = make_line(0, 23, 1);
  device_meta[line] = META_ANY;
  host_grant(line, 1, 1'b1);
  access(HA_RD_SHARED, 2, line, RSP_DEVICE, all_but(2));
  access(HA_RD_SHARED, 3, line, RSP_DIRECTORY, '0);

  line = make_line(1, 24, 1);
  access(HA_RD_OWN, 2, line, RSP_DEVICE, '0);
  access(HA_RD_SHARED, 3, line, RSP_DIRECTORY, bit_of(2));

  line = make_line(2, 25, 1);
  device_meta[line] = META_SHARED;
  host_grant(line, 1, 1'b0);
  access(HA_RD_OWN, 2, line, RSP_DEVICE, all_but(2));

  line = make_line(3, 26, 1);
  device_meta[line] = META_ANY;
  host_grant(line, 1, 1'b1);
  access(HA_RD_OWN, 2, line, RSP_DEVICE, all_but(2));

  // a MetaField other than Meta0-State, and the reserved MetaValue, read as Any
  line = make_line(0, 27, 1);
  drs_override[line] = {META_FIELD_NO_OP, META_INVALID};
  access(HA_RD_OWN, 2, line, RSP_DEVICE, all_but(2));
  line = make_line(1, 27, 1);
  drs_override[line] = {META_FIELD_STATE, 2'b01};
  access(HA_RD_SHARED, 2, line, RSP_DEVICE, all_but(2));
  access(HA_RD_OWN, 3, line, RSP_DIRECTORY, all_but(3));
endtask

// two hits that change nothing, on two sets of one bank, accepted gap cycles apart
task automatic hit_pair(int bank, int gap);
  line_t       first;
  line_t       second;
  answered_t   one;
  answered_t   two;
  logic [63:0] start;
  logic [63:0] expected;

  first = make_line(bank, 30, 2);
  second = make_line(bank, 31, 2);
  wait_cycles(12);
  start = core_cycle + 2;
  queue_request(HA_RD_SHARED, 1, first, 1'b1, RSP_DIRECTORY, '0, start);
  queue_request(HA_RD_SHARED, 1, second, 1'b1, RSP_DIRECTORY, '0, start + 64'(gap));
  wait_answered();
  one = answer_of(first, 1);
  two = answer_of(second, 1);
  if (two.request.accept_cycle - one.request.accept_cycle != 64'(gap)) begin
    fail($sformatf("bank %0d: requests accepted %0d cycles apart, the step needs %0d", bank,
                   two.request.accept_cycle - one.request.accept_cycle, gap));
  end

  // a bank starts an operation at most every second cycle, and at once when nothing holds it
  expected = two.request.accept_cycle + 9;
  if (expected < one.cycle + 2) begin
    expected = one.cycle + 2;
  end
  if (one.cycle - one.request.accept_cycle != 9 || two.cycle != expected) begin
    fail($sformatf("bank %0d, hits %0d cycles apart on two sets: responses after %0d and %0d edges, expected 9 and %0d",
                   bank, gap, one.cycle - one.request.accept_cycle, two.cycle - two.request.accept_cycle,
                   expected - two.request.accept_cycle));
  end
endtask

// memory test over the ring
task automatic run_mbist(bit first, bit restart, bit ring_cut, output int unsigned cycles, output logic [31:0] counted);
  logic [63:0] start;
  logic [31:0] status;
  logic [31:0] done;
  logic [31:0] passed;
  logic [31:0] previous;
  int unsigned accepted_before;
  int          polls;
  start = core_cycle;
  write_register(REG_BIST_CONTROL, 32'd1);

  // March C- makes ten operations at each address, so no SRAM can be done this soon
  if (first) begin
    read_register(REG_BIST_DONE, done);
    note($sformatf("BIST_DONE %h at %0d cycles after the start", done, core_cycle - start));
    if (core_cycle - start >= 10 * TRACKERS) begin
      fail($sformatf("BIST_DONE read back %0d cycles after the start, too late to judge", core_cycle - start));
    end else if (done[17:0] != 0) begin
      fail($sformatf("BIST_DONE %h only %0d cycles after the start", done, core_cycle - start));
    end
  end
  polls = 0;
  status = '0;
  previous = '0;
  accepted_before = accepted_count;
  while (status[2:0] != 3'd4 && polls < 400) begin
    read_register(REG_BIST_STATUS, status);
    polls++;
    if (status[2:0] == 3'd0 || status[2:0] > 3'd4 || status[2:0] < previous[2:0]) begin
      fail($sformatf("BIST_STATUS went from %h to %h", previous, status));
    end
    if (previous[2:0] == 3'd2 && status[2:0] == 3'd2 && accepted_count != accepted_before) begin
      fail("a host request was accepted while the memory test ran");
    end
    if (restart && status[2:0] == 3'd2 && previous[2:0] != 3'd2) begin
      write_register(REG_BIST_CONTROL, 32'd1);
    end
    // the node leaves reset two ring cycles after the pin, through its synchronizer
    if (ring_cut && status[2:0] == 3'd2 && previous[2:0] != 3'd2) begin
      ring_reset(6);
      repeat (2) @(posedge ring_clk);
    end
    previous = status;
    accepted_before = accepted_count;
  end
  if (status[2:0] != 3'd4) begin
    fail($sformatf("BIST_STATUS still %h after %0d reads", status, polls));
  end
  while (!ha_req_ready) begin
    step();
  end
  cycles = int'(core_cycle - start);
  read_register(REG_BIST_DONE, done);
  read_register(REG_BIST_PASS, passed);
  read_register(REG_BIST_CYCLES, counted);
  for (int i = 0; i < MBIST_SRAMS; i++) begin
    string where;
    string result;
    if (i < 16) begin
      where = $sformatf("bank %0d SRAM %0d", i / 4, i % 4);
    end else if (i == MBIST_PAYLOAD) begin
      where = "tracker payload SRAM";
    end else begin
      where = "tracker eviction queue SRAM";
    end
    result = !done[i] ? "not done" : passed[i] ? "pass" : "fail";
    note($sformatf("MBIST status bit %0d, %s: %s", i, where, result));
  end
  if (done[17:0] != '1 || passed[17:0] != '1 || !status[4]) begin
    fail($sformatf("memory test: BIST_DONE %h, BIST_PASS %h, BIST_STATUS %h", done, passed, status));
  end
  note($sformatf("memory test: %0d core cycles from the ring write to ha_req_ready, BIST_CYCLES %0d",
                 cycles, counted));
  if (counted == 0 || counted > cycles) begin
    fail($sformatf("BIST_CYCLES %0d against %0d cycles seen by the bench", counted, cycles));
  end
  installed.delete();
endtask

task automatic test_mbist();
  int unsigned cycles;
  logic [31:0] counted;
  logic [31:0] idle_counted;
  logic [31:0] errors;
  logic [31:0] status;
  int          polls;
  line_t       line;

  section("memory test, idle");
  run_mbist(1'b1, 1'b0, 1'b0, cycles, idle_counted);
  $display("FIGURE mbist_cycles %0d", cycles);
  if (cycles > 30000) begin
    fail("memory test above the specification's 30000 core cycles");
  end

  // the directory is usable after the clear
  line = make_line(0, 7, 7);
  access(HA_RD_SHARED, 1, line, RSP_DEVICE, '0);
  access(HA_RD_SHARED, 2, line, RSP_DIRECTORY, '0);

  section("R5: memory test started during traffic");
  plain_request(4'hc, 3, line);
  wait_answered();
  read_register(REG_REQUEST_ERRORS, errors);
  device_latency_min = 6;
  device_latency_max = 40;
  traffic_sets = 16;
  traffic_tags = 10;
  traffic_cold_percent = 3;
  request_gap_percent = 20;
  fork
    run_traffic(3000);
    begin
      wait_cycles(600);
      run_mbist(1'b0, 1'b1, 1'b0, cycles, counted);
      if (counted > idle_counted + idle_counted / 4) begin
        fail($sformatf("BIST_CYCLES %0d under traffic against %0d idle: a start while running was not ignored",
                       counted, idle_counted));
      end
    end
  join
  request_gap_percent = 0;
  wait_quiet();
  check_register(REG_REQUEST_ERRORS, 32'hffff, errors);

  section("core reset during a memory test");
  write_register(REG_BIST_CONTROL, 32'd1);
  status = '0;
  polls = 0;
  while (status[2:0] != 3'd2 && polls < 50) begin
    read_register(REG_BIST_STATUS, status);
    polls++;
  end
  if (status[2:0] != 3'd2) begin
    fail($sformatf("BIST_STATUS %h, the memory test did not start", status));
  end
  core_reset(10);
  wait_ready();
  check_register(REG_BIST_STATUS, 32'h1f, 32'h0);
  check_register(REG_BIST_DONE, 32'h3_ffff, 32'h0);
  check_register(REG_BIST_PASS, 32'h3_ffff, 32'h0);
  check_register(REG_BIST_CYCLES, 32'hffff, 32'h0);
  line = make_line(1, 8, 7);
  access(HA_RD_SHARED, 1, line, RSP_DEVICE, '0);
  access(HA_RD_SHARED, 2, line, RSP_DIRECTORY, '0);

  section("ring reset during a memory test");
  run_mbist(1'b0, 1'b0, 1'b1, cycles, counted);
  access(HA_RD_OWN, 3, line, RSP_DEVICE, all_but(3));
  access(HA_RD_SHARED, 4, line, RSP_DIRECTORY, bit_of(3));
endtask

// colliding requests
task automatic test_collide();
  line_t       line;
  line_t       victim [BANKS];
  line_t       fresh [BANKS];
  logic [63:0] start;
  int unsigned responses;

  device_latency_min = 6;
  device_latency_max = 6;

  section("R1: second request swept over the DRS return");
  for (int offset = -7; offset <= 7; offset++) begin
    line = make_line(0, 60 + offset + 7, 400);
    hold_line[line] = 1'b1;
    expect_request(HA_RD_SHARED, 1, line, RSP_DEVICE, '0);
    wait_m2s(M2S_MEM_RD, line);
    wait_cycles(12);
    start = core_cycle + 4;
    fork
      begin
        wait_until_cycle(start + 7);
        hold_line.delete(line);
      end
      begin
        wait_until_cycle(start + 64'(7 + offset));
        expect_request(HA_RD_SHARED, 2, line, RSP_DIRECTORY, '0);
      end
    join
    wait_answered();
    access(HA_RD_OWN, 3, line, RSP_DIRECTORY, bit_of(1) | bit_of(2));
    if (count_m2s(M2S_MEM_RD, line) != 1) begin
      fail($sformatf("offset %0d: %0d MemRd for line %h", offset, count_m2s(M2S_MEM_RD, line), line));
    end
  end

  section("R2: three misses to one set while the first is outstanding");
  fill_set(0, 10, 100, DIRECTORY_WAYS, 1);
  line = make_line(0, 10, 200);
  hold_line[line] = 1'b1;
  expect_request(HA_RD_OWN, 2, line, RSP_DEVICE, '0);
  wait_m2s(M2S_MEM_RD, line);
  for (int i = 1; i <= 6; i++) begin
    access(HA_RD_SHARED, 3, make_line(0, 10, 100 + i), RSP_DIRECTORY, '0);
  end
  access(HA_RD_SHARED, 4, make_line(0, 10, 201), RSP_DEVICE, '0);
  expect_request(HA_RD_OWN, 5, line, RSP_DEVICE, all_but(5));
  wait_cycles(40);
  if (count_m2s(M2S_MEM_RD, line) != 1) begin
    fail("a second MemRd left while the first was outstanding");
  end
  hold_line.delete(line);
  wait_answered();
  access(HA_RD_OWN, 6, line, RSP_DIRECTORY, bit_of(5));
  if (count_m2s(M2S_MEM_INV, make_line(0, 10, 100)) != 1 || count_m2s(M2S_MEM_INV, make_line(0, 10, 101)) != 1 ||
      count_m2s(M2S_MEM_INV, line) != 1 || last_inv_meta(line) != META_ANY ||
      count_m2s(M2S_MEM_RD, line) != 2) begin
    fail($sformatf("set of line %h: %0d MemRd and %0d MemInv (meta %b) of it, ways 0 and 1 written %0d and %0d times",
                   line, count_m2s(M2S_MEM_RD, line), count_m2s(M2S_MEM_INV, line), last_inv_meta(line),
                   count_m2s(M2S_MEM_INV, make_line(0, 10, 100)), count_m2s(M2S_MEM_INV, make_line(0, 10, 101))));
  end

  section("R8: DRS burst with response credits withheld");
  rsp_credit_mode = CREDIT_HOLD;
  for (int i = 0; i < HA_RSP_CREDITS; i++) begin
    expect_request(HA_EVICT, 9, make_line(2 + i % 2, 200 + i, 9), RSP_DIRECTORY, '0);
  end
  wait_answered();
  device_hold_all = 1'b1;
  for (int i = 0; i < 4; i++) begin
    expect_request(HA_RD_SHARED, 1, make_line(1, 20 + i, 300), RSP_DEVICE, '0);
  end
  for (int i = 0; i < 4; i++) begin
    wait_m2s(M2S_MEM_RD, make_line(1, 20 + i, 300));
  end
  responses = response_count;
  device_hold_all = 1'b0;
  wait_cycles(20);
  expect_request(HA_RD_OWN, 7, make_line(1, 23, 300), RSP_DIRECTORY, bit_of(1));
  expect_request(HA_RD_SHARED, 8, make_line(1, 20, 300), RSP_DIRECTORY, '0);
  wait_cycles(60);
  if (response_count != responses) begin
    fail("responses left with no response credit");
  end
  rsp_credit_mode = CREDIT_PROMPT;
  wait_answered();

  section("R9: four banks missing together");
  for (int bank = 0; bank < BANKS; bank++) begin
    fill_set(bank, 30, 600, DIRECTORY_WAYS, 1);
    victim[bank] = make_line(bank, 30, 600);
    fresh[bank] = make_line(bank, 30, 700);
  end
  for (int bank = 0; bank < BANKS; bank++) begin
    expect_request(HA_RD_SHARED, 2, fresh[bank], RSP_DEVICE, '0);
  end
  wait_answered();
  for (int bank = 0; bank < BANKS; bank++) begin
    if (count_m2s(M2S_MEM_INV, victim[bank]) != 1 || last_inv_meta(victim[bank]) != META_SHARED ||
        count_m2s(M2S_MEM_RD, fresh[bank]) != 1) begin
      fail($sformatf("bank %0d: victim written %0d times (meta %b), %0d MemRd", bank,
                     count_m2s(M2S_MEM_INV, victim[bank]), last_inv_meta(victim[bank]),
                     count_m2s(M2S_MEM_RD, fresh[bank])));
    end
  end

  section("case 1: eviction notice that finds P");
  for (int delay = 0; delay < 8; delay += 2) begin
    line = make_line(2, 40 + delay, 300);
    device_meta[line] = META_SHARED;
    host_grant(line, 3, 1'b0);
    hold_line[line] = 1'b1;
    expect_request(HA_RD_SHARED, 4, line, RSP_DEVICE, '0);
    wait_m2s(M2S_MEM_RD, line);
    access(HA_EVICT, 3, line, RSP_DIRECTORY, '0);
    responses = response_count;
    hold_line.delete(line);
    wait_response_count(responses + 1);
    wait_cycles(delay);
    access(HA_RD_SHARED, 3, line, RSP_DIRECTORY, '0);
    access(HA_RD_OWN, 5, line, RSP_DIRECTORY, all_but(5));
  end

  section("case 2: held hit response ahead of a device response");
  held_hit_ahead(50, 3);
  held_hit_ahead(51, 2);

  section("parked requests of two lines in one bank replayed together");
  for (int bank = 0; bank < BANKS; bank++) begin
    parked_replays(bank, 52, 1'b0);
    parked_replays(bank, 54, 1'b1);
  end

  section("parked requests behind the eviction of their P way");
  parked_behind_eviction(1, 60);
endtask

// requests that find P on two lines of one bank, replayed as the lines fill in either order; a request that
// could not yet take a tracker credit may hit after the fill instead, which the order rule allows
task automatic parked_replays(int bank, int set, bit reverse);
  line_t lines [2];

  for (int i = 0; i < 2; i++) begin
    lines[i] = make_line(bank, set + i, 900);
    hold_line[lines[i]] = 1'b1;
    expect_request(HA_RD_SHARED, 1, lines[i], RSP_DEVICE, '0);
  end
  for (int i = 0; i < 2; i++) begin
    wait_m2s(M2S_MEM_RD, lines[i]);
  end
  plain_request(HA_RD_OWN, 2, lines[0]);
  plain_request(HA_RD_SHARED, 3, lines[0]);
  plain_request(HA_RD_OWN, 7, lines[1]);
  plain_request(HA_RD_OWN, 4, lines[0]);
  plain_request(HA_RD_OWN, 8, lines[1]);
  plain_request(HA_RD_SHARED, 5, lines[0]);
  plain_request(HA_RD_SHARED, 9, lines[1]);
  plain_request(HA_RD_SHARED, 6, lines[0]);

  // misses that complete in the other banks free the entries that the parked requests need
  for (int i = 0; i < 24; i++) begin
    plain_request(HA_RD_SHARED, 10, make_line((bank + 1 + i % 3) % BANKS, 120 + i / 3, 2000 + 100 * bank + set));
  end
  wait_cycles(400);
  if (pending.size() != 10) begin
    fail($sformatf("%0d requests outstanding while two lines are pending, expected 10", pending.size()));
  end
  for (int i = 0; i < 2; i++) begin
    hold_line.delete(lines[reverse ? 1 - i : i]);
    wait_cycles(1);
  end
  wait_answered(3000);
  for (int i = 0; i < 2; i++) begin
    if (count_m2s(M2S_MEM_RD, lines[i]) != 1) begin
      fail($sformatf("line %h: %0d MemRd, expected one", lines[i], count_m2s(M2S_MEM_RD, lines[i])));
    end
  end
endtask

// the P way of a line with parked requests loses its way before the MemRd returns
task automatic parked_behind_eviction(int bank, int set);
  line_t       line;
  int          first_record;
  int          found;
  logic [3:0]  opcodes [3];
  logic [1:0]  metas [3];

  fill_set(bank, set, 600, DIRECTORY_WAYS, 1);
  line = make_line(bank, set, 700);
  hold_line[line] = 1'b1;
  first_record = m2s_log.size();
  expect_request(HA_RD_SHARED, 1, line, RSP_DEVICE, '0);
  wait_m2s(M2S_MEM_RD, line);
  expect_request(HA_RD_OWN, 2, line, RSP_DEVICE, all_but(2));
  expect_request(HA_RD_SHARED, 3, line, RSP_DIRECTORY, bit_of(2));
  wait_cycles(30);

  // ways 1 to 6 go next, then the P way of the line, which has the only not-recently-used bit left
  for (int i = 1; i <= 7; i++) begin
    access(HA_RD_SHARED, 4, make_line(bank, set, 710 + i), RSP_DEVICE, '0);
  end
  if (count_m2s(M2S_MEM_INV, line) != 0) begin
    fail("an evicted P way was written before its MemRd returned");
  end
  hold_line.delete(line);
  wait_answered(3000);

  // MemRd, then the eviction with the state the fill would have written, then the replayed RdOwn
  found = 0;
  for (int i = first_record; i < m2s_log.size(); i++) begin
    if (m2s_log[i].line == line) begin
      if (found < 3) begin
        opcodes[found] = m2s_log[i].opcode;
        metas[found] = m2s_log[i].meta_value;
      end
      found++;
    end
  end
  if (found != 3 || opcodes[0] != M2S_MEM_RD || opcodes[1] != M2S_MEM_INV || metas[1] != META_SHARED
      || opcodes[2] != M2S_MEM_RD) begin
    fail($sformatf("line %h: %0d M2S requests, expected MemRd, MemInv Shared and MemRd", line, found));
  end
  for (int i = 1; i <= 6; i++) begin
    if (count_m2s(M2S_MEM_INV, make_line(bank, set, 600 + i)) != 1) begin
      fail($sformatf("way %0d of set %0d was written %0d times", i, set,
                     count_m2s(M2S_MEM_INV, make_line(bank, set, 600 + i))));
    end
  end
endtask

// hit response held behind a later miss
task automatic held_hit_ahead(int set, int last_bank);
  line_t       line;
  line_t       first;
  line_t       second;
  int unsigned responses;

  line = make_line(3, set, 800);
  first = make_line(3, set, 820);
  second = make_line(3, set, 821);
  access(HA_RD_SHARED, 1, line, RSP_DEVICE, '0);
  fill_set(3, set, 801, DIRECTORY_WAYS - 1, 2);

  // hits leave way 6 the only one with its not-recently-used bit set
  access(HA_RD_SHARED, 1, line, RSP_DIRECTORY, '0);
  for (int i = 1; i <= 5; i++) begin
    access(HA_RD_SHARED, 2, make_line(3, set, 800 + i), RSP_DIRECTORY, '0);
  end

  // the last response before the credits run out comes from last_bank, which sets the merge's next turn
  rsp_credit_mode = CREDIT_HOLD;
  for (int i = 0; i < HA_RSP_CREDITS; i++) begin
    expect_request(HA_EVICT, 9, make_line(i < HA_RSP_CREDITS - 1 ? i % 3 : last_bank, 210 + i, set),
                   RSP_DIRECTORY, '0);
    wait_answered();
  end
  responses = response_count;
  hold_line[first] = 1'b1;
  hold_line[second] = 1'b1;
  expect_request(HA_RD_OWN, 3, line, RSP_DIRECTORY, bit_of(1));
  expect_request(HA_RD_SHARED, 4, first, RSP_DEVICE, '0);
  expect_request(HA_RD_SHARED, 4, second, RSP_DEVICE, '0);
  wait_m2s(M2S_MEM_INV, line);
  expect_request(HA_RD_OWN, 5, line, RSP_DEVICE, all_but(5));
  wait_m2s(M2S_MEM_RD, line, 2);
  wait_cycles(40);
  if (response_count != responses) begin
    fail("responses left with no response credit");
  end

  // the device response for the line is the only one waiting in the tracker
  rsp_credit_mode = CREDIT_PROMPT;
  wait_response_count(responses + 2);
  hold_line.delete(first);
  hold_line.delete(second);
  wait_answered();
  if (last_inv_meta(line) != META_ANY || count_m2s(M2S_MEM_INV, make_line(3, set, 806)) != 1) begin
    fail($sformatf("line %h held in E was written with meta %b, way 6 written %0d times", line,
                   last_inv_meta(line), count_m2s(M2S_MEM_INV, make_line(3, set, 806))));
  end
endtask

// tracker full
task automatic test_tracker_full();
  line_t       line;
  int unsigned issued;

  device_latency_min = 4;
  device_latency_max = 10;
  for (int bank = 0; bank < BANKS; bank++) begin
    fill_set(bank, 80, 900, DIRECTORY_WAYS, 1);
  end

  device_hold_all = 1'b1;
  line = make_line(0, 80, 500);
  expect_request(HA_RD_SHARED, 2, line, RSP_DEVICE, '0);
  wait_m2s(M2S_MEM_RD, line);
  expect_request(HA_RD_OWN, 3, line, RSP_DEVICE, all_but(3));
  wait_cycles(20);
  for (int i = 1; i <= 6; i++) begin
    access(HA_RD_SHARED, 4, make_line(0, 80, 900 + i), RSP_DIRECTORY, '0);
  end

  section("R3, R6: tracker full");
  expect_request(HA_RD_SHARED, 5, make_line(0, 80, 501), RSP_DEVICE, '0);
  expect_request(HA_RD_SHARED, 5, make_line(0, 80, 502), RSP_DEVICE, '0);
  expect_request(HA_RD_SHARED, 5, make_line(0, 80, 503), RSP_DEVICE, '0);
  for (int i = 0; i < 6; i++) begin
    for (int bank = 1; bank < BANKS; bank++) begin
      expect_request(HA_RD_SHARED, 6, make_line(bank, 80, 510 + i), RSP_DEVICE, '0);
    end
  end
  wait_cycles(300);
  issued = m2s_count;
  note($sformatf("tracker held: %0d M2S requests outstanding, %0d requests waiting",
                 m2s_outstanding, pending.size()));
  wait_cycles(100);
  if (m2s_count != issued) begin
    fail("M2S requests still leaving after the tracker should have filled");
  end
  device_hold_all = 1'b0;
  wait_answered();
  if (count_m2s(M2S_MEM_RD, line) != 2 || count_m2s(M2S_MEM_INV, line) != 1 ||
      last_inv_meta(line) != META_SHARED) begin
    fail($sformatf("line %h: %0d MemRd and %0d MemInv (meta %b), expected 2, 1 and Shared", line,
                   count_m2s(M2S_MEM_RD, line), count_m2s(M2S_MEM_INV, line), last_inv_meta(line)));
  end

  parked_on_last_entry();

  section("R6: misses under M2S credit starvation");
  m2s_credit_mode = CREDIT_RANDOM;
  m2s_credit_percent = 10;
  device_latency_max = 80;
  for (int i = 0; i < 40; i++) begin
    plain_request(HA_RD_OWN, i % CLUSTERS, make_line(i % BANKS, 81 + (i / 4) % 3, 520 + i));
  end
  wait_answered();
  m2s_credit_mode = CREDIT_PROMPT;
endtask

// a request parked on entry 30, the last entry that a token can name, behind 30 held misses
task automatic parked_on_last_entry();
  line_t       probes [BANKS];
  line_t       held [TRACKERS];
  int          held_bank [TRACKERS];
  bit          probing [BANKS];
  int          count;
  int          rounds;
  int          issued;
  int          waited;
  int          low_held;
  bit          zero_held;

  section("a request parked on entry 30 behind 30 held misses");
  for (int bank = 0; bank < BANKS; bank++) begin
    probes[bank] = make_line(bank, 190, 61);
    access(HA_RD_SHARED, 1, probes[bank], RSP_DEVICE, '0);
    probing[bank] = 1'b0;
  end
  wait_quiet();

  // A hit changes nothing and keeps its token, so an answered probe shows that its bank holds a token for one
  // more miss. Misses go only to such banks, so when the 30th miss has taken its entry no bank holds a token,
  // and the next token names entry 30.
  count = 0;
  rounds = 0;
  zero_held = 1'b0;
  while (count < TRACKERS - 2) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!probing[bank]) begin
        expect_request(HA_RD_SHARED, 1, probes[bank], RSP_DIRECTORY, '0);
        probing[bank] = 1'b1;
      end
    end
    wait_cycles(16);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (probing[bank] && !pair_busy.exists(pair_key(1, probes[bank])) && count < TRACKERS - 2) begin
        held[count] = make_line(bank, 160 + count, 60);

        // Line 0 once entries 0 to 11 hold misses. After an idle cycle the message register holds zeros, so a miss
        // on line 0 also matches the victim field of the message ahead, and its MemRd must still not wait.
        low_held = 0;
        for (int i = 0; i < count; i++) begin
          low_held += tag_of_line(held[i]) < 12;
        end
        if (bank == 0 && low_held == 12 && !zero_held) begin
          held[count] = make_line(0, 0, 0);
          zero_held = 1'b1;
        end
        held_bank[count] = bank;
        hold_line[held[count]] = 1'b1;
        expect_request(HA_RD_SHARED, 2, held[count], RSP_DEVICE, '0);
        waited = 0;
        while (count_m2s(M2S_MEM_RD, held[count]) == 0 && waited < 40) begin
          step();
          waited++;
        end
        if (waited >= 40) begin
          fail($sformatf("no MemRd for line %h with %0d other misses held", held[count], count));
        end
        wait_m2s(M2S_MEM_RD, held[count]);
        probing[bank] = 1'b0;
        count++;
      end
    end
    rounds++;
    if (rounds > 200) begin
      abort($sformatf("only %0d misses held after %0d rounds of probes", count, rounds));
    end
  end

  if (!zero_held) begin
    fail("no miss on line 0 was made with entries 0 to 11 held");
  end

  // the bank that holds the token of entry 30 parks its request there, and the others wait for a token
  issued = m2s_count;
  for (int bank = 0; bank < BANKS; bank++) begin
    for (int i = 0; i < count; i++) begin
      if (held_bank[i] == bank) begin
        expect_request(HA_RD_SHARED, 6, held[i], RSP_DIRECTORY, '0);
        break;
      end
    end
  end
  wait_cycles(60);
  note($sformatf("%0d misses held after %0d rounds, %0d requests waiting", count, rounds, pending.size()));
  if (m2s_count != issued) begin
    fail($sformatf("%0d M2S requests left while every entry but one was held", m2s_count - issued));
  end
  for (int i = 0; i < count; i++) begin
    hold_line.delete(held[i]);
  end
  wait_answered();

  // each line has its MemRd alone, and a replay that hits frees its entry without an M2S request
  for (int i = 0; i < count; i++) begin
    if (count_m2s(M2S_MEM_RD, held[i]) != 1 || count_m2s(M2S_MEM_INV, held[i]) != 0) begin
      fail($sformatf("line %h: %0d MemRd and %0d MemInv, expected one MemRd", held[i],
                     count_m2s(M2S_MEM_RD, held[i]), count_m2s(M2S_MEM_INV, held[i])));
    end
  end
endtask

// one surplus credit pulse swept over the first transfer of a port that holds all its credits
// Each offset is read back from the edge of the observed transfer and tried again if the latency moved, so the
// expectation does not rest on the pipeline depth.
task automatic surplus_credits(bit m2s);
  line_t       lines [21];
  logic [63:0] accept;
  logic [63:0] pulse;
  logic [63:0] sampled;
  int          latency;
  int          offset;
  int          round;
  int unsigned start_count;
  int unsigned further;
  int unsigned expected;
  string       item;

  item = m2s ? "MemRd" : "response";
  latency = -1;
  round = 0;
  for (int shift = -4; shift <= 2; shift++) begin
    offset = shift - 1;
    for (int attempt = 0; attempt < 3 && offset != shift; attempt++) begin

      // hits on warm lines, or misses on lines of their own in each round
      for (int i = 0; i < 21; i++) begin
        lines[i] = m2s ? make_line(i % BANKS, 100 + (6 * round + i / BANKS) % 96, 64 + round)
                       : make_line(i % BANKS, 220 + i / BANKS, 50);
      end
      round++;
      wait_quiet();
      wait_credits_back();
      if (rsp_uncredited != 0 || m2s_uncredited != 0) begin
        fail($sformatf("%0d responses and %0d M2S requests uncredited before the sweep step", rsp_uncredited,
                       m2s_uncredited));
      end
      if (m2s) begin
        m2s_credit_mode = CREDIT_HOLD;
        expect_request(HA_RD_SHARED, 1, lines[0], RSP_DEVICE, '0);
      end else begin
        rsp_credit_mode = CREDIT_HOLD;
        expect_request(HA_RD_SHARED, 1, lines[0], RSP_DIRECTORY, '0);
      end
      wait_accepted(1, lines[0], accept);

      // the first round only measures the latency, with the pulse well after the transfer
      pulse = accept + 64'(latency < 0 ? 40 : latency + shift);
      if (pulse <= core_cycle) begin
        abort($sformatf("credit pulse at edge %0d is already past", pulse));
      end
      if (m2s) begin
        m2s_surplus_edge = pulse;
        wait_m2s(M2S_MEM_RD, lines[0]);
      end else begin
        rsp_surplus_edge = pulse;
        while (pair_busy.exists(pair_key(1, lines[0]))) begin
          step();
        end
      end
      wait_until_cycle(pulse + 1);
      sampled = m2s ? first_m2s_cycle(M2S_MEM_RD, lines[0]) : answer_of(lines[0], 1).cycle;
      offset = int'(pulse - sampled);

      // further transfers with no credit returned
      start_count = m2s ? m2s_count : response_count;
      for (int i = 1; i < 21; i++) begin
        expect_request(HA_RD_SHARED, 1, lines[i], m2s ? RSP_DEVICE : RSP_DIRECTORY, '0);
      end
      wait_cycles(200);
      further = (m2s ? m2s_count : response_count) - start_count;
      expected = (m2s ? M2S_CREDITS : HA_RSP_CREDITS) - 1 + (offset >= 0 ? 1 : 0);
      note($sformatf("credit pulse %0d edges from the %s's valid: %0d further", offset, item, further));
      if (further != expected) begin
        fail($sformatf("credit pulse %0d edges from the %s's valid: %0d further transfers with no credit returned, expected %0d",
                       offset, item, further, expected));
      end
      latency = int'(sampled - accept);
      m2s_surplus_edge = '0;
      rsp_surplus_edge = '0;
      m2s_credit_mode = CREDIT_PROMPT;
      rsp_credit_mode = CREDIT_PROMPT;
      wait_answered();
    end
    if (offset != shift) begin
      fail($sformatf("no credit pulse placed %0d edges from the %s's valid in three attempts", shift, item));
    end
  end
  wait_quiet();
  wait_credits_back();
endtask

task automatic surplus_credit_pulses();
  device_latency_min = 4;
  device_latency_max = 8;
  for (int i = 0; i < 21; i++) begin
    access(HA_RD_SHARED, 1, make_line(i % BANKS, 220 + i / BANKS, 50), RSP_DEVICE, '0);
  end
  section("surplus response credit around the first response");
  surplus_credits(1'b0);
  section("surplus M2S credit around the first MemRd");
  surplus_credits(1'b1);
endtask

// credit starvation and back-pressure
task automatic test_backpressure();
  surplus_credit_pulses();

  device_latency_min = 1;
  device_latency_max = 40;
  traffic_sets = 4;
  traffic_tags = 12;
  traffic_own_percent = 30;
  traffic_evict_percent = 20;
  traffic_cold_percent = 0;
  traffic_queue_depth = 6;

  section("R6, R7: random gaps and credit returns");
  request_gap_percent = 30;
  rsp_credit_mode = CREDIT_RANDOM;
  rsp_credit_percent = 30;
  m2s_credit_mode = CREDIT_RANDOM;
  m2s_credit_percent = 30;
  run_traffic(3000);

  section("R7: response credits withheld");
  request_gap_percent = 0;
  m2s_credit_mode = CREDIT_PROMPT;
  for (int i = 0; i < 6; i++) begin
    rsp_credit_mode = CREDIT_HOLD;
    run_traffic(250);
    rsp_credit_mode = CREDIT_PROMPT;
    run_traffic(150);
  end

  section("M2S credits withheld");
  for (int i = 0; i < 6; i++) begin
    m2s_credit_mode = CREDIT_HOLD;
    run_traffic(250);
    m2s_credit_mode = CREDIT_PROMPT;
    run_traffic(150);
  end

  section("device stalls");
  for (int i = 0; i < 6; i++) begin
    device_hold_all = 1'b1;
    run_traffic(200);
    device_hold_all = 1'b0;
    run_traffic(150);
  end

  section("all back-pressure at once");
  request_gap_percent = 40;
  rsp_credit_mode = CREDIT_RANDOM;
  rsp_credit_percent = 20;
  m2s_credit_mode = CREDIT_RANDOM;
  m2s_credit_percent = 20;
  device_latency_max = 100;
  run_traffic(3000);
  rsp_credit_mode = CREDIT_PROMPT;
  m2s_credit_mode = CREDIT_PROMPT;
  request_gap_percent = 0;
endtask

// injected entry errors
task automatic arm_injection(int bank, int bits);
  logic [31:0] value;
  int          polls;
  write_register(REG_ECC_INJECT, (bank << 2) | bits);
  ecc_injected = 1'b1;
  polls = 0;
  value = 32'd3;
  while (value[1:0] != 0 && polls < 20) begin
    read_register(REG_ECC_INJECT, value);
    polls++;
  end
  if (value[1:0] != 0) begin
    fail($sformatf("ECC_INJECT still %h after %0d reads", value, polls));
  end
endtask

task automatic test_ecc();
  line_t line;
  line_t lines [BANKS];

  device_latency_min = 6;
  device_latency_max = 6;

  // every tag bit but one set with every sharer bit, then one tag bit with one sharer bit, in every way
  section("dense and sparse entries with no injection");
  for (int bank = 0; bank < BANKS; bank++) begin
    for (int way = 0; way < DIRECTORY_WAYS; way++) begin
      line = make_line(bank, 94, 21'h1f_ffff ^ (1 << way));
      device_meta[line] = META_ANY;
      access(HA_RD_SHARED, 1, line, RSP_DEVICE, all_but(1));
      access(HA_RD_OWN, 4 * way + 3, make_line(bank, 95, 1 << (way + 13)), RSP_DEVICE, '0);
    end
    for (int way = 0; way < DIRECTORY_WAYS; way++) begin
      access(HA_RD_SHARED, 1, make_line(bank, 94, 21'h1f_ffff ^ (1 << way)), RSP_DIRECTORY, '0);
      access(HA_RD_SHARED, 4 * way + 3, make_line(bank, 95, 1 << (way + 13)), RSP_DIRECTORY, '0);
    end
  end
  check_register(REG_ECC_CORRECTED, 32'hffff, 0);
  check_register(REG_ECC_UNCORRECTABLE, 32'hffff, 0);

  section("ECC_INJECT with no error selected");
  write_register(REG_ECC_INJECT, 32'hc);
  check_register(REG_ECC_INJECT, 32'hf, 32'hc);
  for (int way = 0; way < DIRECTORY_WAYS; way++) begin
    access(HA_RD_OWN, 2, make_line(3, 94, 21'h1f_ffff ^ (1 << way)), RSP_DIRECTORY, all_but(2));
    access(HA_RD_SHARED, 2, make_line(3, 94, 21'h1f_ffff ^ (1 << way)), RSP_DIRECTORY, '0);
  end
  check_register(REG_ECC_INJECT, 32'hf, 32'hc);
  write_register(REG_ECC_INJECT, 32'h0);
  check_register(REG_ECC_INJECT, 32'hf, 32'h0);
  check_register(REG_ECC_CORRECTED, 32'hffff, 0);
  check_register(REG_ECC_UNCORRECTABLE, 32'hffff, 0);

  section("single-bit error");
  line = make_line(1, 90, 600);
  access(HA_RD_SHARED, 1, line, RSP_DEVICE, '0);
  arm_injection(1, 1);
  access(HA_RD_SHARED, 2, line, RSP_DIRECTORY, '0);
  access(HA_RD_OWN, 3, line, RSP_DIRECTORY, bit_of(1) | bit_of(2));
  access(HA_RD_SHARED, 6, line, RSP_DIRECTORY, bit_of(3));
  check_register(REG_ECC_CORRECTED, 32'hffff, 1);
  check_register(REG_ECC_UNCORRECTABLE, 32'hffff, 0);

  section("double-bit error");
  arm_injection(1, 2);
  access(HA_RD_SHARED, 4, line, RSP_DIRECTORY, '0);
  access(HA_RD_OWN, 5, line, RSP_DEVICE, all_but(5));
  if (count_m2s(M2S_MEM_INV, line) != 0 || count_m2s(M2S_MEM_RD, line) != 2) begin
    fail($sformatf("freed line %h: %0d MemRd and %0d MemInv, expected 2 and none", line,
                   count_m2s(M2S_MEM_RD, line), count_m2s(M2S_MEM_INV, line)));
  end
  check_register(REG_ECC_CORRECTED, 32'hffff, 1);
  check_register(REG_ECC_UNCORRECTABLE, 32'hffff, 1);
  write_register(REG_ECC_CORRECTED, 0);
  write_register(REG_ECC_UNCORRECTABLE, 0);
  check_register(REG_ECC_CORRECTED, 32'hffff, 0);
  check_register(REG_ECC_UNCORRECTABLE, 32'hffff, 0);

  section("single-bit errors in every bank");
  for (int bank = 0; bank < BANKS; bank++) begin
    lines[bank] = make_line(bank, 91, 610);
    access(HA_RD_SHARED, 1, lines[bank], RSP_DEVICE, '0);
  end
  for (int bank = 0; bank < BANKS; bank++) begin
    arm_injection(bank, 1);
    access(HA_RD_SHARED, 2, lines[bank], RSP_DIRECTORY, '0);
  end
  for (int bank = 0; bank < BANKS; bank++) begin
    expect_request(HA_RD_OWN, 3, lines[bank], RSP_DIRECTORY, bit_of(1) | bit_of(2));
  end
  wait_answered();
  check_register(REG_ECC_CORRECTED, 32'hffff, 4);

  section("single-bit errors in two banks in one cycle");
  write_register(REG_ECC_CORRECTED, 0);
  lines[0] = make_line(0, 92, 620);
  lines[1] = make_line(1, 92, 620);
  line = make_line(0, 93, 620);
  access(HA_RD_SHARED, 1, line, RSP_DEVICE, '0);
  for (int bank = 0; bank < 2; bank++) begin
    access(HA_RD_SHARED, 1, lines[bank], RSP_DEVICE, '0);
    arm_injection(bank, 1);
    access(HA_RD_SHARED, 2, lines[bank], RSP_DIRECTORY, '0);
  end

  // bank 0 spaces its two reads by two cycles, so both banks decode in the same cycle
  expect_request(HA_RD_SHARED, 1, line, RSP_DIRECTORY, '0);
  expect_request(HA_RD_OWN, 3, lines[0], RSP_DIRECTORY, bit_of(1) | bit_of(2));
  expect_request(HA_RD_OWN, 3, lines[1], RSP_DIRECTORY, bit_of(1) | bit_of(2));
  wait_answered();
  check_register(REG_ECC_CORRECTED, 32'hffff, 2);

  section("double-bit errors in every bank");
  for (int bank = 0; bank < BANKS; bank++) begin
    arm_injection(bank, 2);
    access(HA_RD_SHARED, 4, lines[bank], RSP_DIRECTORY, bit_of(3));
  end
  for (int bank = 0; bank < BANKS; bank++) begin
    expect_request(HA_RD_SHARED, 5, lines[bank], RSP_DEVICE, all_but(5));
  end
  wait_answered();
  check_register(REG_ECC_UNCORRECTABLE, 32'hffff, 4);
  check_register(REG_ECC_CORRECTED, 32'hffff, 2);
endtask

// resets alone in mid-traffic
task automatic test_reset();
  line_t       line;
  line_t       fresh;
  logic [31:0] value;
  logic [1:0]  status;
  int unsigned responses;
  int unsigned issued;
  int          old_tag;
  int          new_tag;
  logic [63:0] window_start;
  int unsigned accepted_before;

  device_latency_min = 4;
  device_latency_max = 30;

  section("case 3: credits after a core reset");
  wait_quiet();
  core_reset(20);
  wait_ready();
  extra_rsp_credits = 3;
  extra_m2s_credits = 3;
  wait_cycles(10);
  rsp_credit_mode = CREDIT_HOLD;
  responses = response_count;
  for (int i = 0; i < 20; i++) begin
    expect_request(HA_EVICT, 1, make_line(i % BANKS, 100 + i, 5), RSP_DIRECTORY, '0);
  end
  wait_cycles(120);
  if (response_count - responses != HA_RSP_CREDITS) begin
    fail($sformatf("%0d responses with credits withheld after reset, expected %0d",
                   response_count - responses, HA_RSP_CREDITS));
  end
  rsp_credit_mode = CREDIT_PROMPT;
  wait_answered();

  m2s_credit_mode = CREDIT_HOLD;
  issued = m2s_count;
  for (int i = 0; i < 24; i++) begin
    plain_request(HA_RD_SHARED, 2, make_line(i % BANKS, 110 + i, 5));
  end
  wait_cycles(200);
  if (m2s_count - issued != M2S_CREDITS) begin
    fail($sformatf("%0d M2S requests with credits withheld after reset, expected %0d",
                   m2s_count - issued, M2S_CREDITS));
  end
  m2s_credit_mode = CREDIT_PROMPT;
  wait_quiet();

  section("core reset pulse shorter than a cycle");
  line = make_line(2, 150, 5);
  access(HA_RD_SHARED, 1, line, RSP_DEVICE, '0);
  set_window(15'h15);
  core_pulse(core_period_ns * 0.3);
  window_base = '0;
  expect_request(HA_RD_SHARED, 2, line, RSP_DEVICE, all_but(2));
  wait_answered();
  if (last_response_request.accept_cycle != first_ready_cycle) begin
    fail($sformatf("the first request after the pulse was accepted at cycle %0d, ready rose at %0d",
                   last_response_request.accept_cycle, first_ready_cycle));
  end
  check_register(REG_WINDOW_BASE, 32'h7fff, 32'h0);
  wait_quiet();

  section("R4, case 4: P entry and MemRd across a core reset");
  core_reset(10);
  wait_ready();
  line = make_line(0, 140, 5);
  hold_line[line] = 1'b1;
  expect_request(HA_RD_SHARED, 3, line, RSP_DEVICE, '0);
  wait_m2s(M2S_MEM_RD, line);
  old_tag = tag_of_line(line);
  traffic_sets = 8;
  traffic_set_base = 160;
  traffic_tags = 10;
  traffic_cold_percent = 0;
  run_traffic(300);
  core_reset(30);
  request_queue.delete();
  pair_busy.delete();
  expect_request(HA_RD_OWN, 4, line, RSP_DEVICE, all_but(4));
  hold_line.delete(line);
  wait_answered();
  if (last_response_request.accept_cycle != first_ready_cycle) begin
    fail($sformatf("the first request after reset was accepted at cycle %0d, ready rose at %0d",
                   last_response_request.accept_cycle, first_ready_cycle));
  end
  new_tag = tag_of_line(line);
  note($sformatf("MemRd tag %0d before the reset, %0d after", old_tag, new_tag));
  fresh = make_line(1, 141, 5);
  expect_request(HA_RD_SHARED, 4, fresh, RSP_DEVICE, '0);
  wait_answered();
  check_register(REG_S2M_DROPPED, 32'hffff, 0);

  section("core reset in mid-traffic");
  for (int i = 0; i < 3; i++) begin
    traffic_cold_percent = 5;
    run_traffic(200 + 97 * i);
    core_reset(5 + 7 * i);
    request_queue.delete();
    pair_busy.delete();
    wait_ready();
    run_traffic(200);
    wait_quiet();
  end

  section("ring request across a core reset");
  fork
    begin
      read_register(REG_ID, value);
      if (value != ID_VALUE) begin
        fail($sformatf("ID read across a core reset returned %h", value));
      end
    end
    begin
      repeat (3) @(posedge ring_clk);
      core_reset(10);
    end
  join
  wait_ready();

  section("ring reset in mid-traffic");
  plain_request(4'hf, 6, make_line(2, 3, 3));
  plain_request(4'h0, 6, make_line(3, 3, 3));
  wait_answered();
  traffic_sets = 16;
  traffic_set_base = 40;
  traffic_tags = 2;
  traffic_cold_percent = 0;
  traffic_evict_percent = 0;
  warm_pool();
  fork
    run_traffic(1500);
    begin
      wait_cycles(300);
      window_start = core_cycle;
      accepted_before = accepted_count;
      fork
        ring.access(RING_READ, REG_STATUS, '0, status, value);
        begin
          repeat (2) @(posedge ring_clk);
          ring_reset(6);
        end
      join

      // the read in progress is either answered or abandoned
      if (status != RING_OK && status != ring.NO_ANSWER) begin
        fail($sformatf("register read across the ring reset answered with status %0d", status));
      end
      for (int i = 0; i < 8; i++) begin
        ring.send(ring.make_packet(2, RING_READ, RING_OK, 8'h40 + i, 32'h1234_0000 + i), ring.PASS);
      end
      read_register(REG_ID, value);
      if (value != ID_VALUE) begin
        fail($sformatf("ID read after the ring reset returned %h", value));
      end
      check_register(REG_REQUEST_ERRORS, 32'hffff, 2);

      // warm hits alone, so the core should take a request in every cycle
      if (accepted_count - accepted_before + 2 < core_cycle - window_start) begin
        fail($sformatf("%0d requests accepted in the %0d cycles around the ring reset",
                       accepted_count - accepted_before, core_cycle - window_start));
      end
    end
  join
  wait_quiet();

  reset_drops_downgrade();
  line_zero_fill();
endtask

// a hit that downgrades the owner loses its response at a core reset after its line was written as Shared
task automatic reset_drops_downgrade();
  line_t ways [DIRECTORY_WAYS];
  line_t owned;
  line_t second;
  line_t third;

  section("M1: a downgrade whose response is lost at a core reset");
  for (int way = 0; way < DIRECTORY_WAYS; way++) begin
    ways[way] = make_line(2, 180, 10 + way);
  end
  owned = make_line(2, 180, 30);
  second = make_line(2, 180, 31);
  third = make_line(2, 180, 32);

  // cluster 1 owns the line in way 0, and hits leave way 6 the only way with its not-recently-used bit set
  fill_set(2, 180, 10, DIRECTORY_WAYS, 5);
  access(HA_RD_OWN, 1, owned, RSP_DEVICE, '0);
  for (int way = 1; way <= 5; way++) begin
    access(HA_RD_SHARED, 5, ways[way], RSP_DIRECTORY, '0);
  end
  wait_quiet();

  rsp_credit_mode = CREDIT_HOLD;
  for (int i = 0; i < HA_RSP_CREDITS; i++) begin
    expect_request(HA_EVICT, 9, make_line(i % 2, 200 + i, 9), RSP_DIRECTORY, '0);
  end
  wait_answered();

  // the downgrade waits in the block while two misses evict way 6 and then the line, which is S with both clusters
  expect_request(HA_RD_SHARED, 0, owned, RSP_DIRECTORY, bit_of(1));
  wait_cycles(20);
  plain_request(HA_RD_SHARED, 0, second);
  wait_m2s(M2S_MEM_INV, ways[6]);
  plain_request(HA_RD_SHARED, 0, third);
  wait_m2s(M2S_MEM_INV, owned);
  if (last_inv_meta(owned) != META_SHARED) begin
    fail($sformatf("line %h written with meta %b, expected Shared", owned, last_inv_meta(owned)));
  end
  wait_device_idle();
  wait_cycles(20);
  core_reset(10);
  rsp_credit_mode = CREDIT_PROMPT;
  wait_ready();

  // the device holds the line as Shared, so this read misses and snoops nobody
  expect_request(HA_RD_SHARED, 2, owned, RSP_DEVICE, '0);
  wait_answered();
endtask

// After an idle cycle the tracker's message register holds zeros, which name line 0 as a victim. A miss on line 0
// on one of entries 16 to 23, which read evict_held from the third copy of push_q, must still retire at its
// FILL_DONE without an eviction. The entry that a miss takes is known only from its M2S tag, so the case is
// repeated behind more held misses of the bank until one lands there, and an eviction notice frees the way each time.
task automatic line_zero_fill();
  line_t held [8];
  line_t zero;
  int    tag;
  int    attempts;
  int    reads;
  int    writes;
  string text;

  section("line 0 filled on an entry of the third push group");
  zero = make_line(0, 0, 0);
  reads = count_m2s(M2S_MEM_RD, zero);
  writes = count_m2s(M2S_MEM_INV, zero);
  text = "";
  tag = -1;
  attempts = 0;
  while (attempts < 8 && !(tag >= 16 && tag < 24)) begin
    for (int i = 0; i < attempts; i++) begin
      held[i] = make_line(0, 185 + i, 70 + attempts);
      hold_line[held[i]] = 1'b1;
      expect_request(HA_RD_SHARED, 1, held[i], RSP_DEVICE, '0);
      wait_m2s(M2S_MEM_RD, held[i]);
    end
    access(HA_RD_OWN, 2, zero, RSP_DEVICE, meta_of(zero) == META_INVALID ? '0 : all_but(2));
    tag = tag_of_line(zero);
    text = {text, $sformatf(" %0d", tag)};
    wait_cycles(30);
    for (int i = 0; i < attempts; i++) begin
      hold_line.delete(held[i]);
    end
    wait_answered();
    access(HA_EVICT, 2, zero, RSP_DIRECTORY, '0);
    attempts++;
  end
  note($sformatf("line 0 filled on entries%s", text));
  reads = count_m2s(M2S_MEM_RD, zero) - reads;
  writes = count_m2s(M2S_MEM_INV, zero) - writes;
  if (writes != 0 || reads != attempts) begin
    fail($sformatf("line 0: %0d MemRd and %0d MemInv, expected %0d MemRd", reads, writes, attempts));
  end
endtask

// a window base write that changes the value clears the directory, and one of the value held changes nothing
task automatic change_window(logic [WINDOW_BITS-1:0] base, bit clears);
  logic [WINDOW_BITS-1:0] old_base;
  logic [31:0]            status;
  bit                     written;
  bit                     ready_fell;
  bit                     clear_seen;
  int                     polls;

  old_base = window_base;
  written = 1'b0;
  ready_fell = 1'b0;
  clear_seen = 1'b0;
  polls = 0;
  status = '0;
  fork
    begin
      set_window(base);
      while (status[3:0] != 4'hd && polls < 40) begin
        read_register(REG_STATUS, status);
        clear_seen |= status[1];
        polls++;
      end
      written = 1'b1;
    end
    begin
      while (!written) begin
        step();
        ready_fell |= !ha_req_ready;
      end
    end
  join
  if (status[3:0] != 4'hd) begin
    fail($sformatf("STATUS %h after %0d reads following the window base write", status, polls));
  end
  if (clears && !(ready_fell && clear_seen)) begin
    fail($sformatf("window base %h written over %h: ha_req_ready fell %b, STATUS bit 1 seen %b, expected a directory clear",
                   base, old_base, ready_fell, clear_seen));
  end
  if (!clears && (ready_fell || clear_seen)) begin
    fail($sformatf("window base %h written with its own value: ha_req_ready fell %b, STATUS bit 1 seen %b",
                   base, ready_fell, clear_seen));
  end
endtask

// an entry of one window must not answer for the line with the same low bits in the next
task automatic window_change();
  logic [WINDOW_BITS-1:0] first;
  logic [WINDOW_BITS-1:0] second;
  line_t                  old_line;
  line_t                  new_line;

  section("window base changed with an entry held");
  first = window_base;
  second = first ^ 15'h0a3;
  old_line = make_line(1, 77, 9);
  access(HA_RD_OWN, 3, old_line, RSP_DEVICE, '0);
  wait_quiet();
  check_register(REG_STATUS, 32'hf, 32'hd);
  change_window(second, 1'b1);

  // same bits 30:0 as the held line, held as Any in the device
  new_line = make_line(1, 77, 9);
  device_meta[new_line] = META_ANY;
  host_grant(new_line, 1, 1'b1);
  access(HA_RD_OWN, 7, new_line, RSP_DEVICE, all_but(7));
  if (count_m2s(M2S_MEM_RD, new_line) != 1) begin
    fail($sformatf("line %h in the new window: %0d MemRd, expected one", new_line,
                   count_m2s(M2S_MEM_RD, new_line)));
  end
  wait_quiet();

  section("old window written back");
  change_window(first, 1'b1);
  access(HA_RD_SHARED, 5, old_line, RSP_DEVICE, all_but(5));
  if (count_m2s(M2S_MEM_RD, old_line) != 2) begin
    fail($sformatf("line %h read again in its window: %0d MemRd in all, expected 2", old_line,
                   count_m2s(M2S_MEM_RD, old_line)));
  end
  wait_quiet();

  section("window base written with the value held");
  change_window(first, 1'b0);
  access(HA_RD_SHARED, 6, old_line, RSP_DIRECTORY, '0);
  if (count_m2s(M2S_MEM_RD, old_line) != 2) begin
    fail($sformatf("line %h after a write of the same window base: %0d MemRd in all, expected 2", old_line,
                   count_m2s(M2S_MEM_RD, old_line)));
  end
endtask

// malformed inputs and the ring node
task automatic test_errors();
  line_t       line;
  line_t       victim;
  logic [31:0] value;
  logic [1:0]  status;
  int          tag;
  int unsigned responses;

  device_latency_min = 6;
  device_latency_max = 6;

  section("case 5: ring node");
  check_register(REG_ID, '1, ID_VALUE);
  ring.access(RING_READ, 8'h55, '0, status, value);
  if (status != RING_BAD_ADDRESS) begin
    fail($sformatf("read of register 55 answered with status %0d", status));
  end
  ring.send(ring.make_packet(1, RING_READ, RING_OK, REG_ID, 32'h0), ring.PASS);
  ring.send(ring.make_packet(5, RING_WRITE, RING_OK, REG_WINDOW_BASE, 32'h7), ring.PASS);
  ring.send(ring.make_packet(0, RING_RESPONSE, RING_OK, REG_STATUS, 32'h5a5a_0001), ring.PASS);
  ring.send(ring.make_packet(3, RING_RESPONSE, RING_BUSY, REG_ID, 32'h5a5a_0002), ring.PASS);
  ring.send(ring.make_packet(0, 2'd3, RING_OK, REG_ID, 32'h5a5a_0003), ring.PASS);
  ring.send(ring.make_packet(7, 2'd3, RING_OK, REG_ID, 32'h5a5a_0004), ring.PASS);
  ring.drain();
  fork
    ring.access(RING_READ, REG_ID, '0, status, value);
    begin
      @(posedge ring_clk);
      ring.send(ring.make_packet(0, RING_READ, RING_OK, REG_STATUS, '0), ring.BUSY);
      ring.send(ring.make_packet(0, RING_WRITE, RING_OK, REG_WINDOW_BASE, 32'h3), ring.BUSY);
    end
  join
  if (status != RING_OK || value != ID_VALUE) begin
    fail($sformatf("ID read beside busy answers returned status %0d value %h", status, value));
  end
  ring.drain();
  if (ring.busy_answers != 2) begin
    fail($sformatf("%0d busy answers, expected 2", ring.busy_answers));
  end
  check_register(REG_WINDOW_BASE, '1, 0);

  section("S2M headers that name no waiting entry");
  s2m_inject.push_back({1'b1, DRS_MEM_DATA, META_FIELD_STATE, META_ANY, 16'd40, 9'd0});
  s2m_inject.push_back({1'b0, NDR_CMP, META_FIELD_STATE, META_ANY, 16'd45, 9'd0});
  s2m_inject.push_back({1'b1, DRS_MEM_DATA, META_FIELD_STATE, META_ANY, 16'd7, 9'd0});
  wait_device_idle();
  wait_cycles(10);
  line = make_line(2, 70, 5);
  hold_line[line] = 1'b1;
  expect_request(HA_RD_SHARED, 1, line, RSP_DEVICE, '0);
  wait_m2s(M2S_MEM_RD, line);
  tag = tag_of_line(line);
  s2m_inject.push_back({1'b0, NDR_CMP, META_FIELD_STATE, META_SHARED, 16'(tag), 9'd0});
  wait_injected();
  wait_cycles(10);
  hold_line.delete(line);
  wait_answered();
  fill_set(3, 71, 10, DIRECTORY_WAYS, 1);
  victim = make_line(3, 71, 10);
  hold_line[victim] = 1'b1;
  expect_request(HA_RD_SHARED, 2, make_line(3, 71, 30), RSP_DEVICE, '0);
  wait_m2s(M2S_MEM_INV, victim);
  tag = tag_of_line(victim);
  s2m_inject.push_back({1'b1, DRS_MEM_DATA, META_FIELD_STATE, META_INVALID, 16'(tag), 9'd0});
  wait_injected();
  wait_cycles(20);
  hold_line.delete(victim);
  wait_quiet();
  check_register(REG_S2M_DROPPED, 32'hffff, 5);
  write_register(REG_S2M_DROPPED, 0);
  check_register(REG_S2M_DROPPED, 32'hffff, 0);

  section("window and opcode errors");
  change_window(15'h2a5, 1'b1);
  check_register(REG_WINDOW_BASE, 32'h7fff, 32'h2a5);
  line = make_line(0, 72, 5);
  line[45:31] = 15'h0;
  plain_request(HA_RD_SHARED, 3, line);
  plain_request(HA_EVICT, 3, line);
  line[45:31] = 15'h2a4;
  plain_request(HA_RD_OWN, 4, line);
  plain_request(4'h0, 5, make_line(1, 72, 5));
  plain_request(4'h4, 5, make_line(2, 72, 5));
  plain_request(4'hf, 5, make_line(3, 72, 5));
  access(HA_RD_SHARED, 6, make_line(0, 72, 5), RSP_DEVICE, '0);
  if (count_m2s(M2S_MEM_RD, line) != 0 || count_m2s(M2S_MEM_RD, make_line(1, 72, 5)) != 0) begin
    fail("a request answered with an error reached the device");
  end
  check_register(REG_REQUEST_ERRORS, 32'hffff, 6);
  write_register(REG_REQUEST_ERRORS, 0);
  check_register(REG_REQUEST_ERRORS, 32'hffff, 0);
  change_window(15'h0, 1'b1);

  window_change();

  section("error burst with response credits withheld");
  wait_quiet();
  rsp_credit_mode = CREDIT_HOLD;
  responses = response_count;
  for (int i = 0; i < 24; i++) begin
    line = make_line(i % BANKS, 73, i);
    if (i % 3 == 0) begin
      line[45:31] = 15'h1;
      plain_request(HA_RD_SHARED, 7, line);
    end else begin
      plain_request(4'h8 + 4'(i % 8), 7, line);
    end
  end
  wait_cycles(150);
  if (response_count - responses != HA_RSP_CREDITS) begin
    fail($sformatf("%0d responses with credits withheld, expected %0d", response_count - responses, HA_RSP_CREDITS));
  end
  rsp_credit_mode = CREDIT_PROMPT;
  wait_answered(2000);
  check_register(REG_REQUEST_ERRORS, 32'hffff, 24);

  section("errors between hits on every bank");
  for (int i = 0; i < 8; i++) begin
    access(HA_RD_SHARED, 8, make_line(i % BANKS, 74 + i / BANKS, 5), RSP_DEVICE, '0);
  end
  rsp_credit_mode = CREDIT_RANDOM;
  rsp_credit_percent = 30;
  for (int i = 0; i < 48; i++) begin
    if (i % 2 == 0) begin
      expect_request(HA_RD_SHARED, 8 + i / 16, make_line((i / 2) % BANKS, 74 + (i / 8) % 2, 5), RSP_DIRECTORY, '0);
    end else begin
      plain_request(4'h0, 9, make_line(i % BANKS, 75, 6 + i));
    end
  end
  wait_answered();
  rsp_credit_mode = CREDIT_PROMPT;
  check_register(REG_REQUEST_ERRORS, 32'hffff, 48);
  write_register(REG_REQUEST_ERRORS, 0);
endtask

// an NDR and a DRS header in each of 24 cycles, every one naming no entry
task automatic test_s2m_burst();
  section("burst of S2M headers that name no entry");
  for (int i = 0; i < 24; i++) begin
    s2m_inject.push_back({1'b1, DRS_MEM_DATA, META_FIELD_STATE, META_ANY, 16'(40 + i), 9'd0});
    s2m_inject.push_back({1'b0, NDR_CMP, META_FIELD_STATE, META_ANY, 16'(100 + i), 9'd0});
  end
  wait_injected();
  wait_cycles(80);
  check_register(REG_S2M_DROPPED, 32'hffff, 48);
  write_register(REG_S2M_DROPPED, 0);

  // the directory still answers
  access(HA_RD_SHARED, 1, make_line(1, 5, 5), RSP_DEVICE, '0);
  access(HA_RD_SHARED, 2, make_line(1, 5, 5), RSP_DIRECTORY, '0);
endtask

// a line's M2S requests from a point in the log, in order
function automatic string m2s_history(line_t line, int from, output int count, output logic [3:0] opcodes [4],
                                      output logic [1:0] metas [4]);
  string text;
  text = "";
  count = 0;
  for (int i = from; i < m2s_log.size(); i++) begin
    if (m2s_log[i].line == line) begin
      if (count < 4) begin
        opcodes[count] = m2s_log[i].opcode;
        metas[count] = m2s_log[i].meta_value;
      end
      text = {text, $sformatf(" %s/%b/tag %0d", m2s_log[i].opcode == M2S_MEM_RD ? "MemRd" : "MemInv",
                              m2s_log[i].meta_value, m2s_log[i].tag)};
      count++;
    end
  end
  return text;
endfunction

// a header repeated in the next cycle names no waiting entry
task automatic repeated_headers();
  line_t kept;
  line_t repeated;
  line_t read;

  section("headers repeated in the next cycle");
  for (int way = 0; way < DIRECTORY_WAYS; way++) begin
    expect_request(HA_RD_SHARED, 1, make_line(2, 20, way), RSP_DEVICE, '0);
    expect_request(HA_RD_SHARED, 1, make_line(3, 20, way), RSP_DEVICE, '0);
  end
  wait_answered();
  kept = make_line(2, 20, 0);
  repeated = make_line(3, 20, 0);
  read = make_line(1, 20, 50);
  hold_line[kept] = 1'b1;
  repeat_line[repeated] = 1'b1;
  repeat_line[read] = 1'b1;
  expect_request(HA_RD_SHARED, 1, make_line(2, 20, 8), RSP_DEVICE, '0);
  wait_m2s(M2S_MEM_INV, kept);
  expect_request(HA_RD_SHARED, 1, make_line(3, 20, 8), RSP_DEVICE, '0);
  expect_request(HA_RD_OWN, 2, read, RSP_DEVICE, '0);
  wait_answered();
  wait_cycles(20);
  hold_line.delete(kept);
  repeat_line.delete();
  wait_quiet();
  note($sformatf("MemInv tags %0d and %0d, MemRd tag %0d", tag_of_line(kept), tag_of_line(repeated),
                 tag_of_line(read)));
  check_register(REG_S2M_DROPPED, 32'hffff, 2);
  write_register(REG_S2M_DROPPED, 0);
endtask

// full sets of S lines whose way 7 alone has its not-recently-used bit clear
task automatic fill_sets(int first_set, int sets);
  for (int way = 0; way < DIRECTORY_WAYS; way++) begin
    for (int i = 0; i < sets; i++) begin
      plain_request(HA_RD_SHARED, 1, make_line(i % BANKS, first_set + i / BANKS, way));
    end
  end
  wait_answered();
endtask

// misses held in the device on many entries, each losing its P way, with RdOwn parked on some
task automatic held_evictions(int held, int parity, int first_set);
  line_t       lines [TRACKERS];
  int          tags [TRACKERS];
  bit          parked [TRACKERS];
  bit          owned [TRACKERS];
  line_t       victim;
  int          from;
  int          count;
  int          next;
  logic [3:0]  opcodes [4];
  logic [1:0]  metas [4];
  logic [1:0]  meta;
  string       text;

  section($sformatf("eviction lists on %0d held entries", held));
  fill_sets(first_set, held + BANKS);
  from = m2s_log.size();

  // RdOwn of an Invalid line, or RdShared of a line that is Any in the device, one bank each in a round
  // so that every bank uses its credits and no bank waits for one that another bank keeps idle
  for (int i = 0; i < held; i++) begin
    lines[i] = make_line(i % BANKS, first_set + i / BANKS, 100);
    hold_line[lines[i]] = 1'b1;
    parked[i] = i % 5 == 2;
    owned[i] = i % 2 == parity;
    if (owned[i]) begin
      expect_request(HA_RD_OWN, 2, lines[i], RSP_DEVICE, '0);
    end else begin
      device_meta[lines[i]] = META_ANY;
      expect_request(HA_RD_SHARED, 2, lines[i], RSP_DEVICE, all_but(2));
    end
    if (i % BANKS == BANKS - 1) begin
      for (int j = i + 1 - BANKS; j <= i; j++) begin
        wait_m2s(M2S_MEM_RD, lines[j]);
        tags[j] = tag_of_line(lines[j]);
      end
    end

    // a miss on the line that the miss before has just evicted, with many entries pending
    if (i == held / 2 - 1) begin
      victim = make_line(0, first_set + held / BANKS, 0);
      expect_request(HA_RD_SHARED, 3, make_line(0, first_set + held / BANKS, 100), RSP_DEVICE, '0);
      expect_request(HA_RD_SHARED, 3, victim, RSP_DEVICE, '0);
      wait_m2s(M2S_MEM_RD, victim);
    end
  end

  // hits on ways 1 to 6 leave each P way the next victim
  for (int i = 0; i < held; i++) begin
    for (int way = 1; way <= 6; way++) begin
      expect_request(HA_RD_SHARED, 1, make_line(i % BANKS, first_set + i / BANKS, way), RSP_DIRECTORY, '0);
    end
    expect_request(HA_RD_SHARED, 1, make_line(i % BANKS, first_set + i / BANKS, 8), RSP_DEVICE, '0);
    if (i % BANKS == BANKS - 1) begin
      for (int j = i + 1 - BANKS; j <= i; j++) begin
        wait_m2s(M2S_MEM_RD, make_line(j % BANKS, first_set + j / BANKS, 8));
      end
    end
  end

  // parked on the held entries, or a miss after the line has been written if no credit comes first
  for (int i = 0; i < held; i++) begin
    if (parked[i]) begin
      expect_request(HA_RD_OWN, 6, lines[i], RSP_DEVICE, all_but(6));
    end
  end
  wait_cycles(40);

  // released one at a time from the highest entry down
  text = "";
  for (int i = 0; i < held; i++) begin
    text = {text, $sformatf(" %0d", tags[i])};
  end
  note($sformatf("held MemRd tags:%s", text));
  for (int round = 0; round < held; round++) begin
    next = -1;
    for (int i = 0; i < held; i++) begin
      if (hold_line.exists(lines[i]) && (next < 0 || tags[i] > tags[next])) begin
        next = i;
      end
    end
    if (count_m2s(M2S_MEM_INV, lines[next]) != 0) begin
      fail($sformatf("line %h: an evicted P way was written before its MemRd returned", lines[next]));
    end
    hold_line.delete(lines[next]);
    wait_m2s(M2S_MEM_INV, lines[next]);
  end
  wait_quiet();

  // MemRd, MemInv with the state that the fill would have written, and the MemRd of the replay
  for (int i = 0; i < held; i++) begin
    meta = owned[i] ? META_ANY : META_SHARED;
    text = m2s_history(lines[i], from, count, opcodes, metas);
    if (count != (parked[i] ? 3 : 2) || opcodes[0] != M2S_MEM_RD || opcodes[1] != M2S_MEM_INV
        || metas[1] != meta || (parked[i] && opcodes[2] != M2S_MEM_RD)) begin
      fail($sformatf("line %h: M2S%s, expected MemRd, MemInv %b%s", lines[i], text, meta,
                     parked[i] ? " and MemRd" : ""));
    end
  end
  if (count_m2s(M2S_MEM_INV, victim) != 1 || count_m2s(M2S_MEM_RD, victim) != 2) begin
    fail($sformatf("line %h evicted and missed again: %0d MemInv and %0d MemRd", victim,
                   count_m2s(M2S_MEM_INV, victim), count_m2s(M2S_MEM_RD, victim)));
  end
endtask

task automatic test_evictions();
  device_latency_min = 4;
  device_latency_max = 6;
  repeated_headers();
  held_evictions(24, 0, 40);

  // from reset again, so the held misses take another set of entries
  core_reset(4);
  wait_ready();
  held_evictions(16, 1, 80);
endtask
