package dir_tb_pkg;

  import dir_pkg::*;

  typedef logic [LINE_BITS-1:0] line_t;

  localparam int DIRECTORY_WAYS = 8;

  // home agent requests
  typedef struct packed {
    logic [3:0]               opcode;
    logic [CLUSTER_BITS-1:0]  cluster;
    line_t                    line;
    logic [HOST_TAG_BITS-1:0] host_tag;
    logic                     exact;
    logic [3:0]               status;
    logic [CLUSTERS-1:0]      snoop;
    logic [63:0]              not_before;
    logic [63:0]              accept_cycle;
  } request_t;

  // a request with the cycle of its response
  typedef struct packed {
    request_t            request;
    logic [3:0]          status;
    logic [CLUSTERS-1:0] snoop;
    logic [63:0]         cycle;
  } answered_t;

  // device answers and the M2S record
  typedef struct packed {
    logic        is_drs;
    logic [4:0]  tag;
    line_t       line;
    logic [1:0]  meta_field;
    logic [1:0]  meta_value;
    logic [63:0] ready_cycle;
  } answer_t;

  typedef struct packed {
    logic [63:0] cycle;
    logic [3:0]  opcode;
    logic [1:0]  meta_value;
    logic [15:0] tag;
    line_t       line;
  } m2s_record_t;

  typedef struct packed {
    logic        is_drs;
    logic [31:0] data;
  } s2m_header_t;

  int unsigned failures = 0;
  bit          trace = 1'b0;
  logic [63:0] core_cycle = '0;
  logic [WINDOW_BITS-1:0] window_base = '0;

  // pseudo-random source, independent of the simulator's seeding
  int unsigned random_state = 32'h2545_f491;

  function automatic void fail(string message);
    failures++;
    if (failures <= 25) begin
      $display("BENCH FAIL at core cycle %0d: %s", core_cycle, message);
    end
  endfunction

  // a run that cannot go on ends here rather than piling up time-outs
  function automatic void abort(string message);
    fail(message);
    $display("%0d failures", failures);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void section(string name);
    $display("[%0d] -- %s", core_cycle, name);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", core_cycle, message);
  endfunction

  function automatic void random_seed(int unsigned seed);
    random_state = seed * 32'h9e37_79b9 + 32'h7f4a_7c15;
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) begin
      return 0;
    end
    return random_next() % limit;
  endfunction

  function automatic bit random_percent(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  function automatic line_t make_line(int bank, int set, int tag);
    line_t line;
    line[1:0]   = bank[1:0];
    line[9:2]   = set[7:0];
    line[30:10] = tag[20:0];
    line[45:31] = window_base;
    return line;
  endfunction

  function automatic logic [CLUSTERS-1:0] bit_of(int cluster);
    return 32'd1 << cluster;
  endfunction

  function automatic logic [CLUSTERS-1:0] all_but(int cluster);
    return ~(32'd1 << cluster);
  endfunction

  function automatic string opcode_name(logic [3:0] opcode);
    case (opcode)
      HA_RD_SHARED: return "RdShared";
      HA_RD_OWN:    return "RdOwn";
      HA_EVICT:     return "Evict";
      default:      return $sformatf("opcode %0d", opcode);
    endcase
  endfunction

  // clusters that may hold each line, and those that may hold it modified
  logic [CLUSTERS-1:0] holders [line_t];
  logic [CLUSTERS-1:0] modified [line_t];

  // device meta-state of each line; a line never written is Invalid
  logic [1:0] device_meta [line_t];

  // old meta-state that the last DRS for each line gave, as the directory must read it
  logic [1:0] drs_meta [line_t];

  function automatic logic [CLUSTERS-1:0] holders_of(line_t line);
    return holders.exists(line) ? holders[line] : '0;
  endfunction

  function automatic logic [CLUSTERS-1:0] modified_of(line_t line);
    return modified.exists(line) ? modified[line] : '0;
  endfunction

  function automatic logic [1:0] meta_of(line_t line);
    return device_meta.exists(line) ? device_meta[line] : META_INVALID;
  endfunction

  function automatic void host_grant(line_t line, int cluster, bit exclusive);
    holders[line] = holders_of(line) | bit_of(cluster);
    if (exclusive) begin
      modified[line] = modified_of(line) | bit_of(cluster);
    end
  endfunction

  function automatic void host_drop(line_t line, int cluster);
    holders[line] = holders_of(line) & all_but(cluster);
    modified[line] = modified_of(line) & all_but(cluster);
  endfunction

  // device meta-state must cover every cluster that may hold the line
  function automatic void check_line_cover(line_t line, string where);
    logic [1:0] meta;
    meta = meta_of(line);
    if (meta == META_INVALID && holders_of(line) != 0) begin
      fail($sformatf("%s: line %h is Invalid in the device but clusters %h may hold it",
                     where, line, holders_of(line)));
    end
    if (meta == META_SHARED && modified_of(line) != 0) begin
      fail($sformatf("%s: line %h is Shared in the device but clusters %h may hold it modified",
                     where, line, modified_of(line)));
    end
  endfunction

  // home agent state
  request_t request_queue [$];
  request_t pending [logic [HOST_TAG_BITS-1:0]];
  int unsigned pending_reads [line_t];
  bit pair_busy [logic [CLUSTER_BITS+LINE_BITS-1:0]];
  logic [HOST_TAG_BITS-1:0] next_host_tag = '0;
  int unsigned accepted_count = 0;
  int unsigned response_count = 0;
  int unsigned request_gap_percent = 0;
  int unsigned rsp_credit_mode = 0;
  int unsigned rsp_credit_percent = 50;
  int unsigned extra_rsp_credits = 0;
  int unsigned rsp_owed = 0;
  int unsigned rsp_uncredited = 0;
  logic [63:0] rsp_surplus_edge = '0;
  logic [63:0] last_response_latency = '0;
  request_t last_response_request = '0;
  answered_t answered_log [$];
  bit ecc_injected = 1'b0;
  int unsigned request_watchdog_cycles = 20000;

  // +home_drops keeps the model of a home agent that drops its requests at a core reset without snoops
  bit home_snoops_at_reset = 1'b1;

  // MemInv writes whose cover check waits for the responses to reads of the line that were already accepted
  bit cover_owed [line_t];

  localparam int CREDIT_PROMPT = 0;
  localparam int CREDIT_HOLD   = 1;
  localparam int CREDIT_RANDOM = 2;

  function automatic logic [CLUSTER_BITS+LINE_BITS-1:0] pair_key(int cluster, line_t line);
    return {cluster[CLUSTER_BITS-1:0], line};
  endfunction

  function automatic bit is_read(logic [3:0] opcode);
    return opcode == HA_RD_SHARED || opcode == HA_RD_OWN;
  endfunction

  function automatic bit in_window(line_t line);
    return line[45:31] == window_base;
  endfunction

  function automatic void queue_request(logic [3:0] opcode, int cluster, line_t line, bit exact,
                                        logic [3:0] status, logic [CLUSTERS-1:0] snoop,
                                        logic [63:0] not_before);
    request_t request;
    request = '0;
    request.opcode = opcode;
    request.cluster = cluster[CLUSTER_BITS-1:0];
    request.line = line;
    request.exact = exact;
    request.status = status;
    request.snoop = snoop;
    request.not_before = not_before;
    pair_busy[pair_key(cluster, line)] = 1'b1;
    request_queue.push_back(request);
  endfunction

  function automatic logic [HOST_TAG_BITS-1:0] take_host_tag();
    while (pending.exists(next_host_tag)) begin
      next_host_tag++;
    end
    next_host_tag++;
    return next_host_tag - 1'b1;
  endfunction

  function automatic void accept_request(request_t request);
    request.accept_cycle = core_cycle;
    if (trace) begin
      note($sformatf("accept %s line %h cluster %0d host tag %h", opcode_name(request.opcode), request.line,
                     request.cluster, request.host_tag));
    end
    pending[request.host_tag] = request;
    accepted_count++;
    if (is_read(request.opcode)) begin
      pending_reads[request.line] = (pending_reads.exists(request.line) ? pending_reads[request.line] : 0) + 1;
    end
    if (request.opcode == HA_EVICT && in_window(request.line)) begin
      host_drop(request.line, request.cluster);
    end
  endfunction

  function automatic void settle_cover(line_t line);
    if (cover_owed.exists(line)) begin
      cover_owed.delete(line);
      check_line_cover(line, "after the responses to reads accepted before its MemInv");
    end
  endfunction

  function automatic void finish_request(request_t request);
    pending.delete(request.host_tag);
    pair_busy.delete(pair_key(request.cluster, request.line));
    if (is_read(request.opcode) && pending_reads.exists(request.line)) begin
      pending_reads[request.line]--;
      if (pending_reads[request.line] == 0) begin
        pending_reads.delete(request.line);
        settle_cover(request.line);
      end
    end
  endfunction

  function automatic void take_response(rsp_t response);
    request_t request;
    logic [CLUSTERS-1:0] others;
    logic [CLUSTERS-1:0] expected_snoop;
    logic [3:0] expected;
    string who;
    response_count++;
    if (trace) begin
      note($sformatf("response host tag %h cluster %0d snoop %h status %0d", response.host_tag,
                     response.cluster, response.snoop, response.status));
    end
    if (!pending.exists(response.host_tag)) begin
      fail($sformatf("response with host tag %h, cluster %0d, that no outstanding request has",
                     response.host_tag, response.cluster));
      return;
    end
    request = pending[response.host_tag];
    last_response_request = request;
    last_response_latency = core_cycle - request.accept_cycle;
    answered_log.push_back('{request, response.status, response.snoop, core_cycle});
    who = $sformatf("%s of line %h by cluster %0d (host tag %h)", opcode_name(request.opcode),
                    request.line, request.cluster, request.host_tag);
    if (response.cluster != request.cluster) begin
      fail($sformatf("%s: response names cluster %0d", who, response.cluster));
    end

    // errors, evictions and reads
    if (!in_window(request.line) || !(is_read(request.opcode) || request.opcode == HA_EVICT)) begin
      expected = !in_window(request.line) ? RSP_ERR_WINDOW : RSP_ERR_OPCODE;
      if (!(response.status == expected ||
            (!in_window(request.line) && !(is_read(request.opcode) || request.opcode == HA_EVICT)
             && response.status == RSP_ERR_OPCODE))) begin
        fail($sformatf("%s: status %0d, expected %0d", who, response.status, expected));
      end
      if (response.snoop != 0) begin
        fail($sformatf("%s: error response with snoop vector %h", who, response.snoop));
      end
    end else if (request.opcode == HA_EVICT) begin
      if (response.status != RSP_DIRECTORY || response.snoop != 0) begin
        fail($sformatf("%s: status %0d snoop %h, expected status 0 and no snoop", who,
                       response.status, response.snoop));
      end
    end else begin
      if (response.status != RSP_DIRECTORY && response.status != RSP_DEVICE) begin
        fail($sformatf("%s: status %0d", who, response.status));
      end
      if (response.snoop[request.cluster]) begin
        fail($sformatf("%s: the requester is named in snoop vector %h", who, response.snoop));
      end

      // a device response snoops exactly what the old meta-state in the DRS gives
      if (response.status == RSP_DEVICE) begin
        if (!drs_meta.exists(request.line)) begin
          fail($sformatf("%s: device response with no DRS for the line", who));
        end else begin
          expected_snoop = (drs_meta[request.line] == META_ANY ||
                            (request.opcode == HA_RD_OWN && drs_meta[request.line] == META_SHARED))
                           ? all_but(request.cluster) : '0;
          if (response.snoop != expected_snoop) begin
            fail($sformatf("%s: snoop vector %h after a DRS with meta-state %b, expected %h", who,
                           response.snoop, drs_meta[request.line], expected_snoop));
          end
        end
      end
      if (request.opcode == HA_RD_OWN) begin
        others = holders_of(request.line) & all_but(request.cluster);
        if ((others & ~response.snoop) != 0) begin
          fail($sformatf("%s: snoop vector %h misses clusters %h that may hold the line", who,
                         response.snoop, others & ~response.snoop));
        end
        holders[request.line] = bit_of(request.cluster);
        modified[request.line] = bit_of(request.cluster);
      end else begin
        others = modified_of(request.line) & all_but(request.cluster);
        if ((others & ~response.snoop) != 0) begin
          fail($sformatf("%s: snoop vector %h misses clusters %h that may hold the line modified",
                         who, response.snoop, others & ~response.snoop));
        end
        modified[request.line] = modified_of(request.line) & ~response.snoop & all_but(request.cluster);
        holders[request.line] = holders_of(request.line) | bit_of(request.cluster);
      end
      check_line_cover(request.line, who);
    end

    if (request.exact && (response.status != request.status || response.snoop != request.snoop)) begin
      fail($sformatf("%s: status %0d snoop %h, expected status %0d snoop %h", who,
                     response.status, response.snoop, request.status, request.snoop));
    end
    finish_request(request);
  endfunction

  // A read left without a response at a core reset is completed only after every other cluster has been snooped,
  // with a downgrade for RdShared and an invalidation for RdOwn, because the directory may already have written a
  // state to the device that only those snoops make true.
  function automatic void home_reset();
    request_t request;
    foreach (pending[tag]) begin
      request = pending[tag];
      pair_busy.delete(pair_key(request.cluster, request.line));
      if (is_read(request.opcode) && in_window(request.line) && home_snoops_at_reset) begin
        if (trace) begin
          note($sformatf("reset: %s of line %h by cluster %0d unanswered, other clusters snooped",
                         opcode_name(request.opcode), request.line, request.cluster));
        end
        modified[request.line] = modified_of(request.line) & bit_of(request.cluster);
        if (request.opcode == HA_RD_OWN) begin
          holders[request.line] = holders_of(request.line) & bit_of(request.cluster);
        end
      end
    end
    pending.delete();
    pending_reads.delete();
    foreach (cover_owed[line]) begin
      check_line_cover(line, "after the core reset");
    end
    cover_owed.delete();
    rsp_owed = 0;
    rsp_uncredited = 0;
    extra_rsp_credits = 0;
  endfunction

  // device state
  answer_t answers [$];
  s2m_header_t s2m_inject [$];
  m2s_record_t m2s_log [$];
  bit line_busy [line_t];
  bit tag_busy [logic [15:0]];
  int unsigned installed [line_t];
  bit hold_line [line_t];
  bit repeat_line [line_t];
  logic [3:0] drs_override [line_t];
  bit device_hold_all = 1'b0;
  int unsigned device_latency_min = 4;
  int unsigned device_latency_max = 12;
  int unsigned m2s_credit_mode = 0;
  int unsigned m2s_credit_percent = 50;
  int unsigned m2s_owed = 0;
  int unsigned extra_m2s_credits = 0;
  int unsigned m2s_uncredited = 0;
  logic [63:0] m2s_surplus_edge = '0;
  int unsigned m2s_outstanding = 0;
  int unsigned m2s_outstanding_peak = 0;
  int unsigned m2s_count = 0;
  int unsigned s2m_pairs = 0;

  function automatic void take_m2s(logic [79:0] data);
    logic [3:0]  opcode;
    logic [2:0]  snoop_type;
    logic [1:0]  meta_field;
    logic [1:0]  meta_value;
    logic [15:0] tag;
    line_t       line;
    logic [6:0]  zero_fields;
    answer_t     answer;
    m2s_record_t record;
    string       who;
    opcode = data[79:76];
    snoop_type = data[75:73];
    meta_field = data[72:71];
    meta_value = data[70:69];
    tag = data[68:53];
    line = data[52:7];
    zero_fields = data[6:0];
    who = $sformatf("M2S %s of line %h with tag %0d", opcode == M2S_MEM_RD ? "MemRd" :
                    opcode == M2S_MEM_INV ? "MemInv" : "request", line, tag);
    m2s_count++;
    if (trace) begin
      note($sformatf("%s meta %b", who, meta_value));
    end
    record.cycle = core_cycle;
    record.opcode = opcode;
    record.meta_value = meta_value;
    record.tag = tag;
    record.line = line;
    m2s_log.push_back(record);

    // fields
    if (opcode != M2S_MEM_RD && opcode != M2S_MEM_INV) begin
      fail($sformatf("%s: MemOpcode %b", who, opcode));
    end
    if (snoop_type != SNP_NO_OP || meta_field != META_FIELD_STATE || zero_fields != 0) begin
      fail($sformatf("%s: SnpType %b MetaField %b LD-ID/TC/spare %h", who, snoop_type,
                     meta_field, zero_fields));
    end
    if (tag >= TRACKERS) begin
      fail($sformatf("%s: tag outside the 32 tracker entries", who));
    end else if (tag_busy.exists(tag)) begin
      fail($sformatf("%s: tag already outstanding", who));
    end
    if (line_busy.exists(line)) begin
      fail($sformatf("%s: another M2S request for the line is outstanding", who));
    end
    tag_busy[tag] = 1'b1;
    line_busy[line] = 1'b1;
    m2s_outstanding++;
    if (m2s_outstanding > m2s_outstanding_peak) begin
      m2s_outstanding_peak = m2s_outstanding;
    end
    if (m2s_outstanding > TRACKERS) begin
      fail($sformatf("%s: %0d M2S requests outstanding", who, m2s_outstanding));
    end

    // meta-state and answer
    answer = '0;
    answer.tag = tag[4:0];
    answer.line = line;
    answer.ready_cycle = core_cycle + device_latency_min +
                         random_below(device_latency_max - device_latency_min + 1);
    if (opcode == M2S_MEM_RD) begin
      if (meta_value != META_ANY) begin
        fail($sformatf("%s: MetaValue %b, expected Any", who, meta_value));
      end
      if (!pending_reads.exists(line)) begin
        fail($sformatf("%s: no outstanding read of the line", who));
      end
      answer.is_drs = 1'b1;
      answer.meta_field = META_FIELD_STATE;
      answer.meta_value = meta_of(line);
      if (drs_override.exists(line)) begin
        answer.meta_field = drs_override[line][3:2];
        answer.meta_value = drs_override[line][1:0];
      end
      drs_meta[line] = (answer.meta_field != META_FIELD_STATE || answer.meta_value == 2'b01) ? META_ANY
                       : answer.meta_value;
      device_meta[line] = meta_value;
      installed[line] = (installed.exists(line) ? installed[line] : 0) + 1;
    end else begin
      if (meta_value != META_SHARED && meta_value != META_ANY) begin
        fail($sformatf("%s: MetaValue %b, expected Shared or Any", who, meta_value));
      end
      if (!installed.exists(line) || installed[line] == 0) begin
        fail($sformatf("%s: the line was not read since the last core reset", who));
      end else begin
        installed[line]--;
      end
      device_meta[line] = meta_value;

      // a read accepted earlier may carry the snoops that make the written state true in its response
      if (pending_reads.exists(line)) begin
        cover_owed[line] = 1'b1;
      end else begin
        check_line_cover(line, who);
      end
      answer.is_drs = 1'b0;
      answer.meta_field = META_FIELD_STATE;
      answer.meta_value = meta_value;
    end
    answers.push_back(answer);
  endfunction

  function automatic void device_reset();
    m2s_owed = 0;
    m2s_uncredited = 0;
    extra_m2s_credits = 0;
    installed.delete();
  endfunction

  function automatic int count_m2s(logic [3:0] opcode, line_t line);
    int count;
    count = 0;
    foreach (m2s_log[i]) begin
      if (m2s_log[i].opcode == opcode && m2s_log[i].line == line) begin
        count++;
      end
    end
    return count;
  endfunction

  // edge at which the device sampled the first M2S request of a line, or 0
  function automatic logic [63:0] first_m2s_cycle(logic [3:0] opcode, line_t line);
    foreach (m2s_log[i]) begin
      if (m2s_log[i].opcode == opcode && m2s_log[i].line == line) begin
        return m2s_log[i].cycle;
      end
    end
    return '0;
  endfunction

  function automatic logic [1:0] last_inv_meta(line_t line);
    logic [1:0] meta;
    meta = 2'b01;
    foreach (m2s_log[i]) begin
      if (m2s_log[i].opcode == M2S_MEM_INV && m2s_log[i].line == line) begin
        meta = m2s_log[i].meta_value;
      end
    end
    return meta;
  endfunction

  // latest response to a cluster's request for a line
  function automatic answered_t answer_of(line_t line, int cluster);
    answered_t found;
    found = '0;
    for (int i = answered_log.size() - 1; i >= 0; i--) begin
      if (answered_log[i].request.line == line && answered_log[i].request.cluster == cluster[CLUSTER_BITS-1:0]) begin
        return answered_log[i];
      end
    end
    fail($sformatf("no response to cluster %0d for line %h", cluster, line));
    return found;
  endfunction

  function automatic int tag_of_line(line_t line);
    int tag;
    tag = -1;
    foreach (m2s_log[i]) begin
      if (m2s_log[i].line == line) begin
        tag = m2s_log[i].tag;
      end
    end
    return tag;
  endfunction

endpackage
