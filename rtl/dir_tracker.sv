module dir_tracker
  import dir_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst_n,

  input  logic                           bank0_msg_valid,
  input  logic [BANK_MSG_BITS-1:0]       bank0_msg_data,
  input  logic                           bank1_msg_valid,
  input  logic [BANK_MSG_BITS-1:0]       bank1_msg_data,
  input  logic                           bank2_msg_valid,
  input  logic [BANK_MSG_BITS-1:0]       bank2_msg_data,
  input  logic                           bank3_msg_valid,
  input  logic [BANK_MSG_BITS-1:0]       bank3_msg_data,

  output logic                           bank0_token_valid,
  output logic [TRACKER_BITS-1:0]        bank0_token_entry,
  output logic                           bank1_token_valid,
  output logic [TRACKER_BITS-1:0]        bank1_token_entry,
  output logic                           bank2_token_valid,
  output logic [TRACKER_BITS-1:0]        bank2_token_entry,
  output logic                           bank3_token_valid,
  output logic [TRACKER_BITS-1:0]        bank3_token_entry,

  output logic                           bank0_fill_valid,
  output logic [FILL_BITS-1:0]           bank0_fill_data,
  output logic                           bank1_fill_valid,
  output logic [FILL_BITS-1:0]           bank1_fill_data,
  output logic                           bank2_fill_valid,
  output logic [FILL_BITS-1:0]           bank2_fill_data,
  output logic                           bank3_fill_valid,
  output logic [FILL_BITS-1:0]           bank3_fill_data,

  output logic                           rsp_valid,
  output logic [RSP_BITS-1:0]            rsp_data,
  output logic [BANK_BITS-1:0]           rsp_bank,
  input  logic                           rsp_credit,

  output logic                           cxl_m2s_req_valid,
  output logic [79:0]                    cxl_m2s_req_data,
  input  logic                           cxl_m2s_req_credit,
  input  logic                           cxl_s2m_ndr_valid,
  // the directory reads only opcode, meta field, meta value and tag of a header
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                    cxl_s2m_ndr_data,
  input  logic                           cxl_s2m_drs_valid,
  input  logic [31:0]                    cxl_s2m_drs_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [WINDOW_BITS-1:0]         window_base,
  output logic [1:0]                     s2m_dropped,
  output logic                           idle,

  input  logic                           mbist_start,
  output logic                           mbist_done,
  output logic [1:0]                     mbist_pass,

  input  logic                           scan_en,
  // chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TRACKER_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TRACKER_SCAN_CHAINS-1:0] scan_out
);

  localparam int LINE_WIDTH        = TAG_BITS + SET_BITS + BANK_BITS;
  localparam int INDEX_WIDTH       = SET_BITS + BANK_BITS;
  localparam int QUEUE_DEPTH       = BANK_TOKENS + BANK_FILL_SLOTS;
  localparam int SPARE_BITS        = 7;
  localparam int BANK_COUNT_BITS   = 3;
  localparam int M2S_CREDIT_BITS   = 5;
  localparam int MERGE_CREDIT_BITS = 3;
  localparam int PAYLOAD_BITS      = 2 + CLUSTER_BITS + HOST_TAG_BITS;
  localparam int SRAM_WIDTH        = 46;
  localparam int PUSH_GROUP        = 8;
  localparam int PUSH_COPIES       = TRACKERS / PUSH_GROUP;

  localparam logic [3:0] STATE_FREE             = 4'd0;
  localparam logic [3:0] STATE_TOKEN            = 4'd1;
  localparam logic [3:0] STATE_PARKED           = 4'd2;
  localparam logic [3:0] STATE_REPLAYED         = 4'd3;
  localparam logic [3:0] STATE_LINE_WAIT        = 4'd4;
  localparam logic [3:0] STATE_READ_READY       = 4'd5;
  localparam logic [3:0] STATE_READ_SENT        = 4'd6;
  localparam logic [3:0] STATE_RESPOND          = 4'd7;
  localparam logic [3:0] STATE_RESPONSE_SENT    = 4'd8;
  localparam logic [3:0] STATE_FILL_READY       = 4'd9;
  localparam logic [3:0] STATE_FILL_SENT        = 4'd10;
  localparam logic [3:0] STATE_PASS             = 4'd11;
  localparam logic [3:0] STATE_PASS_READ        = 4'd12;
  localparam logic [3:0] STATE_INVALIDATE_READY = 4'd13;
  localparam logic [3:0] STATE_INVALIDATE_SENT  = 4'd14;

  localparam logic [1:0] SERVICE_RESPONSE = 2'd0;
  localparam logic [1:0] SERVICE_FILL     = 2'd1;
  localparam logic [1:0] SERVICE_REPLAY   = 2'd2;

  // bank ports as arrays
  logic [BANKS-1:0]         message_in_valid;
  logic [BANK_MSG_BITS-1:0] message_in_data [BANKS];
  logic [BANKS-1:0]         token_valid_q;
  logic [TRACKER_BITS-1:0]  token_entry_q [BANKS];
  logic [BANKS-1:0]         fill_valid_q;
  logic [FILL_BITS-1:0]     fill_data_q [BANKS];

  assign message_in_valid[0] = bank0_msg_valid;
  assign message_in_valid[1] = bank1_msg_valid;
  assign message_in_valid[2] = bank2_msg_valid;
  assign message_in_valid[3] = bank3_msg_valid;
  assign message_in_data[0]  = bank0_msg_data;
  assign message_in_data[1]  = bank1_msg_data;
  assign message_in_data[2]  = bank2_msg_data;
  assign message_in_data[3]  = bank3_msg_data;

  assign bank0_token_valid = token_valid_q[0];
  assign bank1_token_valid = token_valid_q[1];
  assign bank2_token_valid = token_valid_q[2];
  assign bank3_token_valid = token_valid_q[3];
  assign bank0_token_entry = token_entry_q[0];
  assign bank1_token_entry = token_entry_q[1];
  assign bank2_token_entry = token_entry_q[2];
  assign bank3_token_entry = token_entry_q[3];
  assign bank0_fill_valid  = fill_valid_q[0];
  assign bank1_fill_valid  = fill_valid_q[1];
  assign bank2_fill_valid  = fill_valid_q[2];
  assign bank3_fill_valid  = fill_valid_q[3];
  assign bank0_fill_data   = fill_data_q[0];
  assign bank1_fill_data   = fill_data_q[1];
  assign bank2_fill_data   = fill_data_q[2];
  assign bank3_fill_data   = fill_data_q[3];

  assign scan_out = '0;

  // entry table
  logic [3:0]              entry_state [TRACKERS];
  logic [LINE_WIDTH-1:0]   entry_line [TRACKERS];
  logic [TRACKERS-1:0]     entry_own;
  logic [1:0]              entry_meta [TRACKERS];
  logic [TRACKERS-1:0]     line_next_valid;
  logic [TRACKER_BITS-1:0] line_next [TRACKERS];
  logic [TRACKERS-1:0]     evict_valid;
  logic [TRACKER_BITS-1:0] evict_head [TRACKERS];
  logic [TRACKER_BITS-1:0] evict_tail [TRACKERS];
  logic [TRACKERS-1:0]     parked_valid;
  logic [TRACKER_BITS-1:0] parked_head [TRACKERS];
  logic [TRACKER_BITS-1:0] parked_tail [TRACKERS];
  logic [TRACKER_BITS-1:0] request_next [TRACKERS];
  logic [TRACKERS-1:0]     slot_free;
  logic [TRACKER_BITS-1:0] slot_next [TRACKERS];
  logic [BANKS-1:0]        replay_valid;
  logic [TRACKER_BITS-1:0] replay_head [BANKS];
  logic [TRACKER_BITS-1:0] replay_tail [BANKS];
  logic                    push_q;
  logic [PUSH_COPIES-1:0]  push_copy_q;
  logic [TRACKERS-1:0]     push_owner_q;
  logic [1:0]              push_meta_q;
  logic [TRACKERS-1:0]     evict_held;

  // an eviction decided in the allocation stage is linked one cycle later, and already counts for retirement
  always_comb begin
    for (int e = 0; e < TRACKERS; e++) begin
      evict_held[e] = evict_valid[e] | (push_owner_q[e] & push_copy_q[e / PUSH_GROUP]);
    end
  end

  // state decode
  logic [TRACKERS-1:0] is_free;
  logic [TRACKERS-1:0] is_busy;
  logic [TRACKERS-1:0] is_line_wait;
  logic [TRACKERS-1:0] is_read_ready;
  logic [TRACKERS-1:0] is_read_sent;
  logic [TRACKERS-1:0] is_respond;
  logic [TRACKERS-1:0] is_fill_ready;
  logic [TRACKERS-1:0] is_pass;
  logic [TRACKERS-1:0] is_invalidate_ready;
  logic [TRACKERS-1:0] is_invalidate_sent;
  logic [TRACKERS-1:0] cam_valid;

  always_comb begin
    for (int e = 0; e < TRACKERS; e++) begin
      is_free[e]             = entry_state[e] == STATE_FREE;
      is_busy[e]             = entry_state[e][3:1] != 3'b000;
      is_line_wait[e]        = entry_state[e] == STATE_LINE_WAIT;
      is_read_ready[e]       = entry_state[e] == STATE_READ_READY;
      is_read_sent[e]        = entry_state[e] == STATE_READ_SENT;
      is_respond[e]          = entry_state[e] == STATE_RESPOND;
      is_fill_ready[e]       = entry_state[e] == STATE_FILL_READY;
      is_pass[e]             = entry_state[e] == STATE_PASS;
      is_invalidate_ready[e] = entry_state[e] == STATE_INVALIDATE_READY;
      is_invalidate_sent[e]  = entry_state[e] == STATE_INVALIDATE_SENT;
      cam_valid[e]           = entry_state[e][3] | entry_state[e][2];
    end
  end

  // input registers
  logic [WINDOW_BITS-1:0] window_q;
  logic                   m2s_credit_q;
  logic                   rsp_credit_q;
  logic                   mbist_start_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      window_q      <= '0;
      m2s_credit_q  <= 1'b0;
      rsp_credit_q  <= 1'b0;
      mbist_start_q <= 1'b0;
    end else begin
      window_q      <= window_base;
      m2s_credit_q  <= cxl_m2s_req_credit;
      rsp_credit_q  <= rsp_credit;
      mbist_start_q <= mbist_start;
    end
  end

  // bank message queues
  logic [BANKS-1:0]         head_valid;
  logic [BANK_MSG_BITS-1:0] head_data [BANKS];
  logic [BANKS-1:0]         queue_empty;
  logic [BANKS-1:0]         check_grant;

  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    dir_tracker_queue #(
      .DEPTH (QUEUE_DEPTH),
      .WIDTH (BANK_MSG_BITS)
    ) u_queue (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .in_valid    (message_in_valid[b]),
      .in_data     (message_in_data[b]),
      .pop         (check_grant[b]),
      .head_valid  (head_valid[b]),
      .head_data   (head_data[b]),
      .empty       (queue_empty[b])
    );
  end

  // check stage, edge 8
  logic                     candidate_valid;
  logic [BANK_MSG_BITS-1:0] candidate_bits;
  bank_msg_t                candidate;
  logic [BANK_BITS-1:0]     candidate_bank;
  logic [LINE_WIDTH-1:0]    candidate_miss_line;
  logic [TRACKERS-1:0]      candidate_index_match;
  logic [TRACKERS-1:0]      candidate_miss_match;
  logic [TRACKERS-1:0]      candidate_victim_match;

  dir_tracker_arbiter #(
    .WIDTH (BANKS)
  ) u_check_arbiter (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .request     (head_valid),
    .advance     (candidate_valid),
    .grant       (check_grant),
    .grant_index (candidate_bank)
  );

  assign candidate_valid = |head_valid;

  always_comb begin
    candidate_bits = '0;
    for (int b = 0; b < BANKS; b++) begin
      candidate_bits = candidate_bits | (check_grant[b] ? head_data[b] : '0);
    end
  end

  assign candidate           = bank_msg_t'(candidate_bits);
  assign candidate_miss_line = {candidate.tag, candidate.set, candidate_bank};

  always_comb begin
    for (int e = 0; e < TRACKERS; e++) begin
      candidate_index_match[e]  = cam_valid[e] && entry_line[e][INDEX_WIDTH-1:0] == {candidate.set, candidate_bank};
      candidate_miss_match[e]   = candidate_index_match[e]
                                  && entry_line[e][LINE_WIDTH-1:INDEX_WIDTH] == candidate.tag;
      candidate_victim_match[e] = candidate_index_match[e]
                                  && entry_line[e][LINE_WIDTH-1:INDEX_WIDTH] == candidate.victim_tag;
    end
  end

  // allocation stage, edge 9
  logic                     message_valid;
  bank_msg_t                message;
  logic [BANK_BITS-1:0]     check_bank;
  logic [TRACKERS-1:0]      miss_match_q;
  logic [TRACKERS-1:0]      victim_match_q;
  logic                     miss_after_victim;
  logic [TRACKERS-1:0]      allocated_victim;
  logic [LINE_WIDTH-1:0]    miss_line;
  logic [LINE_WIDTH-1:0]    victim_line;
  logic [TRACKERS-1:0]      invalidate_slot;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      message_valid <= 1'b0;
    end else begin
      message_valid <= candidate_valid;
    end
  end

  // the compare misses the invalidate that the message ahead allocates at this edge, and a bank can miss on a
  // line right after evicting it, so that case is compared here (after a miss the bank holds the line in p)
  always_ff @(posedge core_clk) begin
    message           <= candidate;
    check_bank        <= candidate_bank;
    miss_match_q      <= candidate_miss_match;
    victim_match_q    <= candidate_victim_match;
    miss_after_victim <= candidate_miss_line == victim_line;
    allocated_victim  <= invalidate_slot;
  end

  // message decode
  logic                  message_miss;
  logic                  message_phit;
  logic                  message_release;
  logic                  message_fill_done;
  logic [TRACKERS-1:0]   message_slot;
  logic [TRACKERS-1:0]   wait_slot;
  logic [TRACKERS-1:0]   victim_slot;
  logic [3:0]            message_state;
  logic                  message_fresh;
  logic                  message_answer;
  logic                  message_evict_held;
  logic                  victim_present;
  logic                  victim_in_p;
  logic [1:0]            victim_meta;

  assign message_miss      = message_valid && message.kind == MSG_MISS;
  assign message_phit      = message_valid && message.kind == MSG_PHIT;
  assign message_release   = message_valid && message.kind == MSG_RELEASE;
  assign message_fill_done = message_valid && message.kind == MSG_FILL_DONE;

  always_comb begin
    for (int e = 0; e < TRACKERS; e++) begin
      message_slot[e] = message.entry == TRACKER_BITS'(e);
      wait_slot[e]    = message.wait_entry == TRACKER_BITS'(e);
      victim_slot[e]  = message.victim_entry == TRACKER_BITS'(e);
    end
  end

  assign message_state       = entry_state[message.entry];
  assign message_fresh       = message_state == STATE_TOKEN;
  assign message_answer      = message_state == STATE_REPLAYED;
  assign message_evict_held  = evict_held[message.entry];

  assign miss_line      = {message.tag, message.set, check_bank};
  assign victim_line    = {message.victim_tag, message.set, check_bank};
  assign victim_present = message.victim_valid && message.victim_state != ST_I;
  assign victim_in_p    = message.victim_state == ST_P;
  assign victim_meta    = (message.victim_state == ST_S) ? META_SHARED : META_ANY;

  // s2m headers
  logic        ndr_valid_q;
  logic [2:0]  ndr_opcode_q;
  logic [15:0] ndr_tag_q;
  logic        drs_valid_q;
  logic [2:0]  drs_opcode_q;
  logic [1:0]  drs_meta_field_q;
  logic [1:0]  drs_meta_value_q;
  logic [15:0] drs_tag_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ndr_valid_q <= 1'b0;
      drs_valid_q <= 1'b0;
    end else begin
      ndr_valid_q <= cxl_s2m_ndr_valid;
      drs_valid_q <= cxl_s2m_drs_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    ndr_opcode_q     <= cxl_s2m_ndr_data[31:29];
    ndr_tag_q        <= cxl_s2m_ndr_data[24:9];
    drs_opcode_q     <= cxl_s2m_drs_data[31:29];
    drs_meta_field_q <= cxl_s2m_drs_data[28:27];
    drs_meta_value_q <= cxl_s2m_drs_data[26:25];
    drs_tag_q        <= cxl_s2m_drs_data[24:9];
  end

  logic [TRACKERS-1:0] ndr_slot;
  logic [TRACKERS-1:0] drs_slot;
  logic                ndr_header_ok;
  logic                drs_header_ok;
  logic [TRACKERS-1:0] ndr_decode;
  logic [TRACKERS-1:0] drs_decode;
  logic [TRACKERS-1:0] ndr_retire;
  logic [TRACKERS-1:0] drs_take;
  logic [1:0]          drs_meta;
  logic [TRACKERS-1:0] ndr_free;
  logic [TRACKERS-1:0] ndr_pass;
  logic                ndr_free_now;

  assign ndr_header_ok = ndr_valid_q && ndr_opcode_q == NDR_CMP && ndr_tag_q[15:TRACKER_BITS] == '0;
  assign drs_header_ok = drs_valid_q && drs_opcode_q == DRS_MEM_DATA && drs_tag_q[15:TRACKER_BITS] == '0;

  // headers are matched here and acted on in the next cycle, and an entry acted on now is excluded so that a
  // repeated header is dropped
  always_comb begin
    for (int e = 0; e < TRACKERS; e++) begin
      ndr_slot[e]   = ndr_tag_q[TRACKER_BITS-1:0] == TRACKER_BITS'(e);
      drs_slot[e]   = drs_tag_q[TRACKER_BITS-1:0] == TRACKER_BITS'(e);
      ndr_decode[e] = ndr_header_ok && ndr_slot[e] && is_invalidate_sent[e] && !ndr_retire[e];
      drs_decode[e] = drs_header_ok && drs_slot[e] && is_read_sent[e] && !drs_take[e];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ndr_retire <= '0;
      drs_take   <= '0;
    end else begin
      ndr_retire <= ndr_decode;
      drs_take   <= drs_decode;
    end
  end

  // old meta-state
  always_ff @(posedge core_clk) begin
    if (drs_meta_field_q != META_FIELD_STATE || drs_meta_value_q == 2'b01) begin
      drs_meta <= META_ANY;
    end else begin
      drs_meta <= drs_meta_value_q;
    end
  end

  assign ndr_free     = ndr_retire & ~evict_held;
  assign ndr_pass     = ndr_retire & evict_held;
  assign ndr_free_now = |ndr_free;

  // address cam
  logic [TRACKERS-1:0] miss_match;
  logic [TRACKERS-1:0] victim_match;
  logic [TRACKERS-1:0] line_live;
  logic [TRACKERS-1:0] miss_last;
  logic [TRACKERS-1:0] victim_last;
  logic                miss_pending;
  logic                victim_pending;

  assign miss_match   = miss_match_q | (allocated_victim & {TRACKERS{miss_after_victim}});
  assign victim_match = victim_match_q;

  // an entry that retired since the compare, or retires on an ndr in this cycle, no longer holds its line
  assign line_live      = cam_valid & ~ndr_free;
  assign miss_pending   = |(miss_match & line_live);
  assign victim_pending = |(victim_match & line_live);
  assign miss_last      = miss_match & line_live & ~line_next_valid;
  assign victim_last    = victim_match & line_live & ~line_next_valid;

  // miss and victim actions
  logic                    link_miss;
  logic                    enqueue;
  logic                    invalidate_new;
  logic [TRACKERS-1:0]     enqueue_owner;
  logic [1:0]              enqueue_meta;

  assign link_miss      = message_miss && miss_pending;
  assign enqueue        = message_miss && victim_present && (victim_in_p || victim_pending);
  assign invalidate_new = message_miss && victim_present && !victim_in_p && !victim_pending;
  assign enqueue_owner  = victim_in_p ? victim_slot : victim_last;
  assign enqueue_meta   = victim_in_p ? (entry_own[message.victim_entry] ? META_ANY : META_SHARED) : victim_meta;

  // push_q has some 80 loads, and through evict_held it reaches the enables of the line gates, which are
  // clocked about 100 ps before the registers. Every eight entries read evict_held from a copy of their own.
  // push_q and the copies are kept, or synthesis merges them into one register again.
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      push_q <= 1'b0;
    end else begin
      push_q <= enqueue;
    end
  end

  for (genvar g = 0; g < PUSH_COPIES; g++) begin : g_push_copy
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        push_copy_q[g] <= 1'b0;
      end else begin
        push_copy_q[g] <= enqueue;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    push_owner_q <= enqueue_owner;
    push_meta_q  <= enqueue_meta;
  end

  // free entries and eviction queue slots
  logic [TRACKERS-1:0]     free_reversed;
  logic [TRACKERS-1:0]     highest_free_reversed;
  logic [TRACKERS-1:0]     lowest_free;
  logic [TRACKERS-1:0]     highest_free;
  logic [TRACKERS-1:0]     lowest_slot;
  logic [TRACKER_BITS-1:0] lowest_free_index;
  logic [TRACKER_BITS-1:0] lowest_slot_index;

  dir_tracker_first #(
    .WIDTH (TRACKERS)
  ) u_lowest_free (
    .value (is_free),
    .first (lowest_free)
  );

  always_comb begin
    for (int e = 0; e < TRACKERS; e++) begin
      free_reversed[e]           = is_free[TRACKERS-1-e];
      highest_free[TRACKERS-1-e] = highest_free_reversed[e];
    end
  end

  // the token takes the lowest free entry and a new invalidate the highest, so both can allocate in one cycle
  dir_tracker_first #(
    .WIDTH (TRACKERS)
  ) u_highest_free (
    .value (free_reversed),
    .first (highest_free_reversed)
  );

  dir_tracker_first #(
    .WIDTH (TRACKERS)
  ) u_lowest_slot (
    .value (slot_free),
    .first (lowest_slot)
  );

  always_comb begin
    lowest_free_index = '0;
    lowest_slot_index = '0;
    for (int e = 0; e < TRACKERS; e++) begin
      lowest_free_index = lowest_free_index | (lowest_free[e] ? TRACKER_BITS'(e) : '0);
      lowest_slot_index = lowest_slot_index | (lowest_slot[e] ? TRACKER_BITS'(e) : '0);
    end
  end

  assign invalidate_slot = highest_free & {TRACKERS{invalidate_new}};

  // eviction queue push, one cycle after the decision
  logic [TRACKER_BITS-1:0] owner_tail;
  logic                    owner_valid;

  always_comb begin
    owner_tail  = '0;
    owner_valid = 1'b0;
    for (int e = 0; e < TRACKERS; e++) begin
      owner_tail  = owner_tail | (push_owner_q[e] ? evict_tail[e] : '0);
      owner_valid = owner_valid | (push_owner_q[e] & evict_valid[e]);
    end
  end

  // credits to the banks
  logic [BANK_COUNT_BITS-1:0] token_count [BANKS];
  logic [BANK_COUNT_BITS-1:0] fill_slots_used [BANKS];
  logic [SPARE_BITS-1:0]      spare_entries;
  logic [SPARE_BITS-1:0]      spare_slots;
  logic [BANKS-1:0]           token_request;
  logic                       token_allowed;
  logic                       token_issue;
  logic [BANKS-1:0]           token_grant;
  logic [BANK_BITS-1:0]       token_bank;
  logic [TRACKERS-1:0]        token_slot;

  assign token_allowed = spare_entries >= SPARE_BITS'(2) && spare_slots != '0;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      token_request[b] = token_allowed && token_count[b] != BANK_COUNT_BITS'(BANK_TOKENS);
    end
  end

  dir_tracker_arbiter #(
    .WIDTH (BANKS)
  ) u_token_arbiter (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .request     (token_request),
    .advance     (token_issue),
    .grant       (token_grant),
    .grant_index (token_bank)
  );

  assign token_issue = |token_request;
  assign token_slot  = lowest_free & {TRACKERS{token_issue}};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      token_valid_q <= '0;
    end else begin
      token_valid_q <= token_grant & {BANKS{token_issue}};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (token_issue && token_grant[b]) begin
        token_entry_q[b] <= lowest_free_index;
      end
    end
  end

  // m2s requests
  logic [TRACKERS-1:0]        m2s_request;
  logic [TRACKERS-1:0]        m2s_grant;
  logic [TRACKER_BITS-1:0]    m2s_index;
  logic                       m2s_issue;
  logic                       fast_read;
  logic                       m2s_send;
  logic [M2S_CREDIT_BITS-1:0] m2s_credits;
  logic                       m2s_credit_back;
  logic                       m2s_credit_full;
  logic                       m2s_is_invalidate;
  logic [LINE_WIDTH-1:0]      m2s_line;
  logic [1:0]                 m2s_invalidate_meta;
  logic [TRACKER_BITS-1:0]    send_entry;
  logic [LINE_WIDTH-1:0]      send_line;
  logic                       send_invalidate;
  logic                       m2s_clk;
  logic [79:0]                m2s_data_q;
  logic                       m2s_valid_q;

  assign m2s_request = is_read_ready | is_invalidate_ready;

  dir_tracker_arbiter #(
    .WIDTH (TRACKERS)
  ) u_m2s_arbiter (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .request     (m2s_request),
    .advance     (m2s_issue),
    .grant       (m2s_grant),
    .grant_index (m2s_index)
  );

  // a miss with nothing pending for its line goes straight to the port register when no other entry waits
  assign m2s_issue       = |m2s_request && m2s_credits != '0;
  assign fast_read       = message_miss && !miss_pending && !(|m2s_request) && m2s_credits != '0;
  assign m2s_send        = m2s_issue || fast_read;
  // a pulse is judged against the count that the controller sees at the edge that
  // samples it, as in the response merge
  assign m2s_credit_back = m2s_credit_q && !m2s_credit_full;

  always_comb begin
    m2s_line            = '0;
    m2s_invalidate_meta = '0;
    m2s_is_invalidate   = 1'b0;
    for (int e = 0; e < TRACKERS; e++) begin
      m2s_line            = m2s_line | (m2s_grant[e] ? entry_line[e] : '0);
      m2s_invalidate_meta = m2s_invalidate_meta | (m2s_grant[e] ? entry_meta[e] : '0);
      m2s_is_invalidate   = m2s_is_invalidate | (m2s_grant[e] & is_invalidate_ready[e]);
    end
  end

  assign send_entry      = fast_read ? message.entry : m2s_index;
  assign send_line       = fast_read ? miss_line : m2s_line;
  assign send_invalidate = !fast_read && m2s_is_invalidate;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      m2s_valid_q     <= 1'b0;
      m2s_credit_full <= 1'b1;
      m2s_credits     <= M2S_CREDIT_BITS'(M2S_CREDITS);
    end else begin
      m2s_valid_q     <= m2s_send;
      m2s_credit_full <= m2s_credits + M2S_CREDIT_BITS'(m2s_credit_back) == M2S_CREDIT_BITS'(M2S_CREDITS);
      m2s_credits     <= m2s_credits - M2S_CREDIT_BITS'(m2s_send) + M2S_CREDIT_BITS'(m2s_credit_back);
    end
  end

  dir_clock_gate u_m2s_gate (
    .clk         (core_clk),
    .enable      (m2s_send),
    .test_enable (scan_en),
    .gated_clk   (m2s_clk)
  );

  always_ff @(posedge m2s_clk) begin
    m2s_data_q <= {
      send_invalidate ? M2S_MEM_INV : M2S_MEM_RD,
      SNP_NO_OP,
      META_FIELD_STATE,
      send_invalidate ? m2s_invalidate_meta : META_ANY,
      {(16 - TRACKER_BITS){1'b0}},
      send_entry,
      window_q,
      send_line,
      4'b0000,
      2'b00,
      1'b0
    };
  end

  assign cxl_m2s_req_valid = m2s_valid_q;
  assign cxl_m2s_req_data  = m2s_data_q;

  // payload reads for responses, fills and replays
  logic [MERGE_CREDIT_BITS-1:0] merge_credits;
  logic                         payload_write;
  logic [BANKS-1:0]             bank_slot_open;
  logic [TRACKERS-1:0]          service_request;
  logic [TRACKERS-1:0]          service_grant;
  logic [TRACKER_BITS-1:0]      service_grant_index;
  logic [BANKS-1:0]             replay_request;
  logic [BANKS-1:0]             replay_grant;
  logic [BANK_BITS-1:0]         replay_bank;
  logic                         service_any;
  logic                         replay_any;
  logic                         prefer_replay;
  logic                         take_service;
  logic                         take_replay;
  logic                         service_is_response;
  logic [BANK_BITS-1:0]         service_bank;
  logic [TRACKER_BITS-1:0]      replay_entry;
  logic [TRACKERS-1:0]          replay_slot;
  logic [TRACKER_BITS-1:0]      read_entry;
  logic [1:0]                   read_kind;
  logic                         response_issue;
  logic                         fill_issue;

  assign payload_write = message_miss || message_phit;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_slot_open[b] = fill_slots_used[b] != BANK_COUNT_BITS'(BANK_FILL_SLOTS);
      replay_request[b] = replay_valid[b] && bank_slot_open[b] && !payload_write;
    end
    for (int e = 0; e < TRACKERS; e++) begin
      service_request[e] = !payload_write
                           && ((is_respond[e] && merge_credits != '0)
                               || (is_fill_ready[e] && bank_slot_open[entry_line[e][BANK_BITS-1:0]]));
    end
  end

  dir_tracker_arbiter #(
    .WIDTH (TRACKERS)
  ) u_service_arbiter (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .request     (service_request),
    .advance     (take_service),
    .grant       (service_grant),
    .grant_index (service_grant_index)
  );

  dir_tracker_arbiter #(
    .WIDTH (BANKS)
  ) u_replay_arbiter (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .request     (replay_request),
    .advance     (take_replay),
    .grant       (replay_grant),
    .grant_index (replay_bank)
  );

  assign service_any  = |service_request;
  assign replay_any   = |replay_request;
  assign take_service = service_any && (!replay_any || !prefer_replay);
  assign take_replay  = replay_any && (!service_any || prefer_replay);

  always_comb begin
    service_is_response = 1'b0;
    service_bank        = '0;
    for (int e = 0; e < TRACKERS; e++) begin
      service_is_response = service_is_response | (service_grant[e] & is_respond[e]);
      service_bank        = service_bank | (service_grant[e] ? entry_line[e][BANK_BITS-1:0] : '0);
    end
  end

  assign replay_entry   = replay_head[replay_bank];
  assign response_issue = take_service && service_is_response;
  assign fill_issue     = take_service && !service_is_response;
  assign read_entry     = take_service ? service_grant_index : replay_entry;
  assign read_kind      = take_replay ? SERVICE_REPLAY : (service_is_response ? SERVICE_RESPONSE : SERVICE_FILL);

  always_comb begin
    for (int e = 0; e < TRACKERS; e++) begin
      replay_slot[e] = take_replay && replay_entry == TRACKER_BITS'(e);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      prefer_replay <= 1'b0;
    end else if (take_service && replay_any) begin
      prefer_replay <= 1'b1;
    end else if (take_replay && service_any) begin
      prefer_replay <= 1'b0;
    end
  end

  // payload sram port
  logic                    payload_ce_q;
  logic                    payload_we_q;
  logic [TRACKER_BITS-1:0] payload_address_q;
  logic [SRAM_WIDTH-1:0]   payload_write_data_q;
  logic                    payload_data_clk;
  logic [SRAM_WIDTH-1:0]   payload_read_data;
  logic [SRAM_WIDTH-1:0]   payload_read_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      payload_ce_q <= 1'b0;
      payload_we_q <= 1'b0;
    end else begin
      payload_ce_q <= payload_write || take_service || take_replay;
      payload_we_q <= payload_write;
    end
  end

  always_ff @(posedge core_clk) begin
    payload_address_q <= payload_write ? message.entry : read_entry;
  end

  dir_clock_gate u_payload_gate (
    .clk         (core_clk),
    .enable      (payload_write),
    .test_enable (scan_en),
    .gated_clk   (payload_data_clk)
  );

  always_ff @(posedge payload_data_clk) begin
    payload_write_data_q <= {{(SRAM_WIDTH - PAYLOAD_BITS){1'b0}}, message.opcode, message.cluster, message.host_tag};
  end

  // read pipeline: request, sram, first register, output register
  logic                    read_valid_1;
  logic                    read_valid_2;
  logic                    read_valid_3;
  logic [1:0]              read_kind_1;
  logic [1:0]              read_kind_2;
  logic [1:0]              read_kind_3;
  logic [TRACKER_BITS-1:0] read_entry_1;
  logic [TRACKER_BITS-1:0] read_entry_2;
  logic [TRACKER_BITS-1:0] read_entry_3;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_valid_3 <= 1'b0;
    end else begin
      read_valid_1 <= take_service || take_replay;
      read_valid_2 <= read_valid_1;
      read_valid_3 <= read_valid_2;
    end
  end

  always_ff @(posedge core_clk) begin
    read_kind_1  <= read_kind;
    read_kind_2  <= read_kind_1;
    read_kind_3  <= read_kind_2;
    read_entry_1 <= read_entry;
    read_entry_2 <= read_entry_1;
    read_entry_3 <= read_entry_2;
  end

  // the first register loads in every cycle, so that the memory test sees each read
  always_ff @(posedge core_clk) begin
    payload_read_q <= payload_read_data;
  end

  // responses, fills and replays
  logic [HOST_TAG_BITS-1:0] read_host_tag;
  logic [CLUSTER_BITS-1:0]  read_cluster;
  logic [1:0]               read_opcode;
  logic [LINE_WIDTH-1:0]    read_line;
  logic [1:0]               read_meta;
  logic                     read_own;
  logic [CLUSTERS-1:0]      requester;
  logic                     snoop_all;
  rsp_t                     response;
  fill_t                    fill;
  replay_t                  replay;
  logic [FILL_BITS-1:0]     bank_data;
  logic                     response_out;
  logic                     bank_out;
  logic                     response_clk;
  logic                     bank_clk;
  logic                     rsp_valid_q;
  logic [RSP_BITS-1:0]      rsp_data_q;
  logic [BANK_BITS-1:0]     rsp_bank_q;

  assign read_host_tag = payload_read_q[HOST_TAG_BITS-1:0];
  assign read_cluster  = payload_read_q[HOST_TAG_BITS +: CLUSTER_BITS];
  assign read_opcode   = payload_read_q[HOST_TAG_BITS + CLUSTER_BITS +: 2];
  assign read_line     = entry_line[read_entry_3];
  assign read_meta     = entry_meta[read_entry_3];
  assign read_own      = read_opcode == OP_RD_OWN;

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      requester[c] = read_cluster == CLUSTER_BITS'(c);
    end
  end

  assign snoop_all = read_meta == META_ANY || (read_own && read_meta == META_SHARED);

  assign response.host_tag = read_host_tag;
  assign response.cluster  = read_cluster;
  assign response.snoop    = snoop_all ? ~requester : '0;
  assign response.status   = RSP_DEVICE;

  assign fill.kind    = FR_FILL;
  assign fill.entry   = read_entry_3;
  assign fill.tag     = read_line[LINE_WIDTH-1:INDEX_WIDTH];
  assign fill.set     = read_line[INDEX_WIDTH-1:BANK_BITS];
  assign fill.state   = read_own ? ST_E : ST_S;
  assign fill.sharers = (!read_own && read_meta != META_INVALID) ? '1 : requester;

  assign replay.kind     = FR_REPLAY;
  assign replay.entry    = read_entry_3;
  assign replay.tag      = read_line[LINE_WIDTH-1:INDEX_WIDTH];
  assign replay.set      = read_line[INDEX_WIDTH-1:BANK_BITS];
  assign replay.opcode   = read_opcode;
  assign replay.cluster  = read_cluster;
  assign replay.host_tag = read_host_tag;
  assign replay.spare    = '0;

  assign bank_data    = (read_kind_3 == SERVICE_REPLAY) ? replay : fill;
  assign response_out = read_valid_3 && read_kind_3 == SERVICE_RESPONSE;
  assign bank_out     = read_valid_3 && read_kind_3 != SERVICE_RESPONSE;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rsp_valid_q  <= 1'b0;
      fill_valid_q <= '0;
    end else begin
      rsp_valid_q <= response_out;
      for (int b = 0; b < BANKS; b++) begin
        fill_valid_q[b] <= bank_out && read_line[BANK_BITS-1:0] == BANK_BITS'(b);
      end
    end
  end

  dir_clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (response_out),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_data_q <= response;
    rsp_bank_q <= read_line[BANK_BITS-1:0];
  end

  dir_clock_gate u_bank_gate (
    .clk         (core_clk),
    .enable      (bank_out),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // every bank register loads, and only the addressed bank sees valid
  always_ff @(posedge bank_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      fill_data_q[b] <= bank_data;
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_data  = rsp_data_q;
  assign rsp_bank  = rsp_bank_q;

  // responses wait for their merge credit before the fill
  logic [TRACKER_BITS-1:0]      credit_fifo [MERGE_TRACKER_DEPTH];
  logic [1:0]                   credit_write_pointer;
  logic [1:0]                   credit_read_pointer;
  logic                         credit_pop;
  logic [TRACKERS-1:0]          credit_slot;

  assign credit_pop = rsp_credit_q && merge_credits != MERGE_CREDIT_BITS'(MERGE_TRACKER_DEPTH);

  always_comb begin
    for (int e = 0; e < TRACKERS; e++) begin
      credit_slot[e] = credit_pop && credit_fifo[credit_read_pointer] == TRACKER_BITS'(e);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_write_pointer <= '0;
      credit_read_pointer  <= '0;
      merge_credits        <= MERGE_CREDIT_BITS'(MERGE_TRACKER_DEPTH);
    end else begin
      if (response_issue) begin
        credit_write_pointer <= credit_write_pointer + 1'b1;
      end
      if (credit_pop) begin
        credit_read_pointer <= credit_read_pointer + 1'b1;
      end
      merge_credits <= merge_credits - MERGE_CREDIT_BITS'(response_issue) + MERGE_CREDIT_BITS'(credit_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (response_issue) begin
      credit_fifo[credit_write_pointer] <= service_grant_index;
    end
  end

  // eviction queue reads when an entry passes itself on
  logic [TRACKERS-1:0]     pass_request;
  logic [TRACKERS-1:0]     pass_grant;
  logic [TRACKER_BITS-1:0] pass_index;
  logic                    take_pass;
  logic [TRACKER_BITS-1:0] pass_slot;
  logic [TRACKER_BITS-1:0] pass_slot_next;
  logic [TRACKER_BITS-1:0] pass_tail;
  logic                    pass_valid_1;
  logic                    pass_valid_2;
  logic                    pass_valid_3;
  logic [TRACKER_BITS-1:0] pass_entry_1;
  logic [TRACKER_BITS-1:0] pass_entry_2;
  logic [TRACKER_BITS-1:0] pass_entry_3;
  logic [TRACKERS-1:0]     pass_done;
  logic [1:0]              pass_meta;

  // a push keeps the eviction queue port, so a list is never pushed and popped together
  assign pass_request = is_pass & {TRACKERS{!push_q}};

  dir_tracker_arbiter #(
    .WIDTH (TRACKERS)
  ) u_pass_arbiter (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .request     (pass_request),
    .advance     (take_pass),
    .grant       (pass_grant),
    .grant_index (pass_index)
  );

  assign take_pass = |pass_request;

  always_comb begin
    pass_slot = '0;
    pass_tail = '0;
    for (int e = 0; e < TRACKERS; e++) begin
      pass_slot = pass_slot | (pass_grant[e] ? evict_head[e] : '0);
      pass_tail = pass_tail | (pass_grant[e] ? evict_tail[e] : '0);
    end
  end

  assign pass_slot_next = slot_next[pass_slot];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pass_valid_1 <= 1'b0;
      pass_valid_2 <= 1'b0;
      pass_valid_3 <= 1'b0;
    end else begin
      pass_valid_1 <= take_pass;
      pass_valid_2 <= pass_valid_1;
      pass_valid_3 <= pass_valid_2;
    end
  end

  always_ff @(posedge core_clk) begin
    pass_entry_1 <= pass_index;
    pass_entry_2 <= pass_entry_1;
    pass_entry_3 <= pass_entry_2;
  end

  // eviction queue sram port
  logic                    evict_ce_q;
  logic                    evict_we_q;
  logic [TRACKER_BITS-1:0] evict_address_q;
  logic [SRAM_WIDTH-1:0]   evict_write_data_q;
  logic [SRAM_WIDTH-1:0]   evict_read_data;
  logic [SRAM_WIDTH-1:0]   evict_read_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      evict_ce_q <= 1'b0;
      evict_we_q <= 1'b0;
    end else begin
      evict_ce_q <= push_q || take_pass;
      evict_we_q <= push_q;
    end
  end

  always_ff @(posedge core_clk) begin
    evict_address_q    <= push_q ? lowest_slot_index : pass_slot;
    evict_write_data_q <= {{(SRAM_WIDTH - 2){1'b0}}, push_meta_q};
  end

  always_ff @(posedge core_clk) begin
    evict_read_q <= evict_read_data;
  end

  assign pass_meta = evict_read_q[1:0];

  always_comb begin
    for (int e = 0; e < TRACKERS; e++) begin
      pass_done[e] = pass_valid_3 && pass_entry_3 == TRACKER_BITS'(e);
    end
  end

  // retirement and wake-up of the next entry of a line
  logic [TRACKERS-1:0]     retire_free;
  logic [TRACKERS-1:0]     retire_pass;
  logic                    fill_done_free;
  logic                    fill_done_wake;
  logic                    ndr_wake;
  logic [TRACKER_BITS-1:0] fill_done_next;
  logic [TRACKER_BITS-1:0] ndr_next;
  logic [TRACKERS-1:0]     wake;

  assign fill_done_free = message_fill_done && !message_evict_held;
  assign fill_done_wake = fill_done_free && line_next_valid[message.entry];
  assign fill_done_next = line_next[message.entry];
  assign ndr_wake       = |(ndr_free & line_next_valid);

  always_comb begin
    ndr_next = '0;
    for (int e = 0; e < TRACKERS; e++) begin
      ndr_next = ndr_next | (ndr_retire[e] ? line_next[e] : '0);
    end
  end

  always_comb begin
    for (int e = 0; e < TRACKERS; e++) begin
      retire_free[e] = (message_slot[e] && fill_done_free) || ndr_free[e];
      retire_pass[e] = (message_slot[e] && message_fill_done && evict_held[e]) || ndr_pass[e];
      wake[e]        = (fill_done_wake && fill_done_next == TRACKER_BITS'(e))
                       || (ndr_wake && ndr_next == TRACKER_BITS'(e));
    end
  end

  // state transitions
  logic [TRACKERS-1:0] go_free;
  logic [TRACKERS-1:0] go_token;
  logic [TRACKERS-1:0] go_parked;
  logic [TRACKERS-1:0] go_replayed;
  logic [TRACKERS-1:0] go_line_wait;
  logic [TRACKERS-1:0] go_read_ready;
  logic [TRACKERS-1:0] go_read_sent;
  logic [TRACKERS-1:0] go_respond;
  logic [TRACKERS-1:0] go_response_sent;
  logic [TRACKERS-1:0] go_fill_ready;
  logic [TRACKERS-1:0] go_fill_sent;
  logic [TRACKERS-1:0] go_pass;
  logic [TRACKERS-1:0] go_pass_read;
  logic [TRACKERS-1:0] go_invalidate_ready;
  logic [TRACKERS-1:0] go_invalidate_sent;
  logic [TRACKERS-1:0] state_change;
  logic [3:0]          state_next [TRACKERS];

  assign go_free             = retire_free | (message_slot & {TRACKERS{message_release}});
  assign go_token            = token_slot;
  assign go_parked           = message_slot & {TRACKERS{message_phit}};
  assign go_replayed         = replay_slot;
  assign go_line_wait        = message_slot & {TRACKERS{link_miss}};
  assign go_read_ready       = (message_slot & {TRACKERS{message_miss && !miss_pending && !fast_read}}) | wake;
  assign go_read_sent        = (m2s_grant & is_read_ready & {TRACKERS{m2s_issue}})
                               | (message_slot & {TRACKERS{fast_read}});
  assign go_respond          = drs_take;
  assign go_response_sent    = service_grant & is_respond & {TRACKERS{take_service}};
  assign go_fill_ready       = credit_slot;
  assign go_fill_sent        = service_grant & is_fill_ready & {TRACKERS{take_service}};
  assign go_pass             = retire_pass;
  assign go_pass_read        = pass_grant & {TRACKERS{take_pass}};
  assign go_invalidate_ready = invalidate_slot | pass_done;
  assign go_invalidate_sent  = m2s_grant & is_invalidate_ready & {TRACKERS{m2s_issue}};

  // at most one transition reaches an entry in a cycle, so the codes can be or-ed
  always_comb begin
    for (int e = 0; e < TRACKERS; e++) begin
      state_change[e] = go_free[e] | go_token[e] | go_parked[e] | go_replayed[e] | go_line_wait[e]
                        | go_read_ready[e] | go_read_sent[e] | go_respond[e] | go_response_sent[e]
                        | go_fill_ready[e] | go_fill_sent[e] | go_pass[e] | go_pass_read[e]
                        | go_invalidate_ready[e] | go_invalidate_sent[e];
      state_next[e] = '0;
      state_next[e] = state_next[e] | (go_token[e] ? STATE_TOKEN : '0);
      state_next[e] = state_next[e] | (go_parked[e] ? STATE_PARKED : '0);
      state_next[e] = state_next[e] | (go_replayed[e] ? STATE_REPLAYED : '0);
      state_next[e] = state_next[e] | (go_line_wait[e] ? STATE_LINE_WAIT : '0);
      state_next[e] = state_next[e] | (go_read_ready[e] ? STATE_READ_READY : '0);
      state_next[e] = state_next[e] | (go_read_sent[e] ? STATE_READ_SENT : '0);
      state_next[e] = state_next[e] | (go_respond[e] ? STATE_RESPOND : '0);
      state_next[e] = state_next[e] | (go_response_sent[e] ? STATE_RESPONSE_SENT : '0);
      state_next[e] = state_next[e] | (go_fill_ready[e] ? STATE_FILL_READY : '0);
      state_next[e] = state_next[e] | (go_fill_sent[e] ? STATE_FILL_SENT : '0);
      state_next[e] = state_next[e] | (go_pass[e] ? STATE_PASS : '0);
      state_next[e] = state_next[e] | (go_pass_read[e] ? STATE_PASS_READ : '0);
      state_next[e] = state_next[e] | (go_invalidate_ready[e] ? STATE_INVALIDATE_READY : '0);
      state_next[e] = state_next[e] | (go_invalidate_sent[e] ? STATE_INVALIDATE_SENT : '0);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < TRACKERS; e++) begin
      if (!core_rst_n) begin
        entry_state[e] <= STATE_FREE;
      end else if (state_change[e]) begin
        entry_state[e] <= state_next[e];
      end
    end
  end

  // cam lines
  logic [TRACKERS-1:0] line_write;
  logic [TRACKERS-1:0] line_clk;

  assign line_write = (message_slot & {TRACKERS{payload_write}}) | invalidate_slot;

  for (genvar e = 0; e < TRACKERS; e++) begin : g_line
    dir_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (line_write[e]),
      .test_enable (scan_en),
      .gated_clk   (line_clk[e])
    );

    logic [LINE_WIDTH-1:0] line;

    always_ff @(posedge line_clk[e]) begin
      line <= invalidate_slot[e] ? victim_line : miss_line;
    end

    assign entry_line[e] = line;
  end

  // entry fields
  always_ff @(posedge core_clk) begin
    for (int e = 0; e < TRACKERS; e++) begin
      if (message_slot[e] && message_miss) begin
        entry_own[e] <= message.opcode == OP_RD_OWN;
      end
      if (invalidate_slot[e]) begin
        entry_meta[e] <= victim_meta;
      end else if (go_respond[e]) begin
        entry_meta[e] <= drs_meta;
      end else if (pass_done[e]) begin
        entry_meta[e] <= pass_meta;
      end
      if (miss_last[e] && link_miss) begin
        line_next[e] <= message.entry;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < TRACKERS; e++) begin
      if (!core_rst_n) begin
        line_next_valid[e] <= 1'b0;
      end else if (miss_last[e] && link_miss) begin
        line_next_valid[e] <= 1'b1;
      end else if ((message_slot[e] && message_miss) || invalidate_slot[e] || go_free[e]) begin
        line_next_valid[e] <= 1'b0;
      end
    end
  end

  // eviction lists
  always_ff @(posedge core_clk) begin
    for (int e = 0; e < TRACKERS; e++) begin
      if (!core_rst_n) begin
        evict_valid[e] <= 1'b0;
      end else if (push_q && push_owner_q[e]) begin
        evict_valid[e] <= 1'b1;
      end else if (go_pass_read[e] && pass_slot == pass_tail) begin
        evict_valid[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < TRACKERS; e++) begin
      if (push_q && push_owner_q[e]) begin
        if (!evict_valid[e]) begin
          evict_head[e] <= lowest_slot_index;
        end
        evict_tail[e] <= lowest_slot_index;
      end else if (go_pass_read[e]) begin
        evict_head[e] <= pass_slot_next;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < TRACKERS; s++) begin
      if (push_q && owner_valid && owner_tail == TRACKER_BITS'(s)) begin
        slot_next[s] <= lowest_slot_index;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < TRACKERS; s++) begin
      if (!core_rst_n) begin
        slot_free[s] <= 1'b1;
      end else if (push_q && lowest_slot[s]) begin
        slot_free[s] <= 1'b0;
      end else if (take_pass && pass_slot == TRACKER_BITS'(s)) begin
        slot_free[s] <= 1'b1;
      end
    end
  end

  // parked and replay lists
  logic [TRACKER_BITS-1:0] wait_tail;
  logic                    wait_valid;
  logic                    splice;
  logic [TRACKER_BITS-1:0] splice_head;
  logic [TRACKER_BITS-1:0] splice_tail;
  logic [BANKS-1:0]        replay_pop;
  logic [BANKS-1:0]        replay_single_pop;

  assign wait_tail   = parked_tail[message.wait_entry];
  assign wait_valid  = parked_valid[message.wait_entry];
  assign splice      = message_fill_done && parked_valid[message.entry];
  assign splice_head = parked_head[message.entry];
  assign splice_tail = parked_tail[message.entry];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      replay_pop[b]        = take_replay && replay_grant[b];
      replay_single_pop[b] = replay_pop[b] && replay_head[b] == replay_tail[b];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < TRACKERS; e++) begin
      if (!core_rst_n) begin
        parked_valid[e] <= 1'b0;
      end else if (message_phit && wait_slot[e]) begin
        parked_valid[e] <= 1'b1;
      end else if (splice && message_slot[e]) begin
        parked_valid[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < TRACKERS; e++) begin
      if (message_phit && wait_slot[e]) begin
        if (!parked_valid[e]) begin
          parked_head[e] <= message.entry;
        end
        parked_tail[e] <= message.entry;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < TRACKERS; e++) begin
      if (message_phit && wait_valid && wait_tail == TRACKER_BITS'(e)) begin
        request_next[e] <= message.entry;
      end else if (splice && replay_valid[check_bank] && !replay_single_pop[check_bank]
                   && replay_tail[check_bank] == TRACKER_BITS'(e)) begin
        request_next[e] <= splice_head;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!core_rst_n) begin
        replay_valid[b] <= 1'b0;
      end else if (splice && check_bank == BANK_BITS'(b)) begin
        replay_valid[b] <= 1'b1;
      end else if (replay_single_pop[b]) begin
        replay_valid[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (splice && check_bank == BANK_BITS'(b)) begin
        if (!replay_valid[b] || replay_single_pop[b]) begin
          replay_head[b] <= splice_head;
        end else if (replay_pop[b]) begin
          replay_head[b] <= request_next[replay_head[b]];
        end
        replay_tail[b] <= splice_tail;
      end else if (replay_pop[b]) begin
        replay_head[b] <= request_next[replay_head[b]];
      end
    end
  end

  // counters
  logic [BANKS-1:0] token_used;
  logic [BANKS-1:0] slot_returned;
  logic [BANKS-1:0] slot_taken;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      token_used[b]    = (message_miss || message_phit) && message_fresh && check_bank == BANK_BITS'(b);
      slot_returned[b] = (message_fill_done || ((message_miss || message_phit || message_release) && message_answer))
                         && check_bank == BANK_BITS'(b);
      slot_taken[b]    = (take_replay && replay_bank == BANK_BITS'(b))
                         || (fill_issue && service_bank == BANK_BITS'(b));
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!core_rst_n) begin
        token_count[b]     <= '0;
        fill_slots_used[b] <= '0;
      end else begin
        token_count[b]     <= token_count[b] + BANK_COUNT_BITS'(token_issue && token_bank == BANK_BITS'(b))
                              - BANK_COUNT_BITS'(token_used[b]);
        fill_slots_used[b] <= fill_slots_used[b] + BANK_COUNT_BITS'(slot_taken[b])
                              - BANK_COUNT_BITS'(slot_returned[b]);
      end
    end
  end

  // spare entries and slots: free minus reserved
  logic [SPARE_BITS-1:0] spare_entries_next;
  logic [SPARE_BITS-1:0] spare_slots_next;
  logic [1:0]            entries_back;
  logic [1:0]            slots_back;
  logic [1:0]            entries_back_q;
  logic [1:0]            slots_back_q;

  // returns are added one cycle late, which only delays a token, so the late decisions stay off the adders
  assign entries_back = 2'(message_miss && !invalidate_new) + {message_release, 1'b0} + 2'(fill_done_free)
                        + 2'(ndr_free_now);
  assign slots_back   = 2'(message_miss && !enqueue) + 2'(message_release) + 2'(take_pass);

  assign spare_entries_next = spare_entries - SPARE_BITS'({token_issue, 1'b0}) + SPARE_BITS'(entries_back_q);
  assign spare_slots_next   = spare_slots - SPARE_BITS'(token_issue) + SPARE_BITS'(slots_back_q);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      spare_entries  <= SPARE_BITS'(TRACKERS);
      spare_slots    <= SPARE_BITS'(TRACKERS);
      entries_back_q <= '0;
      slots_back_q   <= '0;
    end else begin
      spare_entries  <= spare_entries_next;
      spare_slots    <= spare_slots_next;
      entries_back_q <= entries_back;
      slots_back_q   <= slots_back;
    end
  end

  // dropped headers and idle
  // an NDR and a DRS header can both be dropped in one cycle, so the count goes out whole
  logic [1:0] s2m_dropped_q;
  logic       idle_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s2m_dropped_q <= '0;
    end else begin
      s2m_dropped_q <= 2'(ndr_valid_q && !(|ndr_decode)) + 2'(drs_valid_q && !(|drs_decode));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= !(|is_busy) && (&queue_empty) && !message_valid
                && fill_slots_used[0] == '0 && fill_slots_used[1] == '0
                && fill_slots_used[2] == '0 && fill_slots_used[3] == '0;
    end
  end

  assign s2m_dropped = s2m_dropped_q;
  assign idle        = idle_q;

  // srams and memory test
  logic                    test_select;
  logic                    test_ce;
  logic                    test_we;
  logic [TRACKER_BITS-1:0] test_address;
  logic [SRAM_WIDTH-1:0]   test_write_data;

  dir_sram_32x46 u_payload_sram (
    .clk         (core_clk),
    .test_select (test_select),
    .ce          (payload_ce_q),
    .we          (payload_we_q),
    .addr        (payload_address_q),
    .wdata       (payload_write_data_q),
    .test_ce     (test_ce),
    .test_we     (test_we),
    .test_addr   (test_address),
    .test_wdata  (test_write_data),
    .rdata       (payload_read_data)
  );

  dir_sram_32x46 u_evict_sram (
    .clk         (core_clk),
    .test_select (test_select),
    .ce          (evict_ce_q),
    .we          (evict_we_q),
    .addr        (evict_address_q),
    .wdata       (evict_write_data_q),
    .test_ce     (test_ce),
    .test_we     (test_we),
    .test_addr   (test_address),
    .test_wdata  (test_write_data),
    .rdata       (evict_read_data)
  );

  dir_mbist_ctrl #(
    .SRAMS     (2),
    .ADDR_BITS (TRACKER_BITS),
    .DATA_BITS (SRAM_WIDTH)
  ) u_mbist (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .start       (mbist_start_q),
    .test_select (test_select),
    .test_ce     (test_ce),
    .test_we     (test_we),
    .test_addr   (test_address),
    .test_wdata  (test_write_data),
    .read_data   ({evict_read_q, payload_read_q}),
    .done        (mbist_done),
    .pass        (mbist_pass)
  );

  // checks
  logic [3:0] transition_count [TRACKERS];

  always_comb begin
    for (int e = 0; e < TRACKERS; e++) begin
      transition_count[e] = 4'(go_free[e]) + 4'(go_token[e]) + 4'(go_parked[e]) + 4'(go_replayed[e])
                            + 4'(go_line_wait[e]) + 4'(go_read_ready[e]) + 4'(go_read_sent[e])
                            + 4'(go_respond[e]) + 4'(go_response_sent[e]) + 4'(go_fill_ready[e])
                            + 4'(go_fill_sent[e]) + 4'(go_pass[e]) + 4'(go_pass_read[e])
                            + 4'(go_invalidate_ready[e]) + 4'(go_invalidate_sent[e]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (spare_entries_next <= SPARE_BITS'(TRACKERS));
      assert (spare_slots_next <= SPARE_BITS'(TRACKERS));
      assert (m2s_credits <= M2S_CREDIT_BITS'(M2S_CREDITS));
      assert (merge_credits <= MERGE_CREDIT_BITS'(MERGE_TRACKER_DEPTH));
      assert (!(invalidate_new && !(|is_free)));
      assert (!(push_q && !(|slot_free)));
      assert (!(enqueue && (|(enqueue_owner & ~cam_valid))));
      assert (!(take_pass && push_q));
      assert (!((message_miss || message_phit) && !message_fresh && !message_answer));
      assert (!(message_release && !message_answer));
      assert (!(message_fill_done && message_state != STATE_FILL_SENT));
      assert (!(message_fill_done && entry_line[message.entry][BANK_BITS-1:0] != check_bank));
      assert (!(message_phit && !(entry_state[message.wait_entry] >= STATE_LINE_WAIT
                                  && entry_state[message.wait_entry] <= STATE_FILL_SENT)));
      assert (!(message_miss && victim_present && victim_in_p
                && !(entry_state[message.victim_entry] >= STATE_LINE_WAIT
                     && entry_state[message.victim_entry] <= STATE_FILL_SENT
                     && entry_line[message.victim_entry] == victim_line)));
      assert (!(|(wake & ~is_line_wait)));
      for (int b = 0; b < BANKS; b++) begin
        assert (token_count[b] <= BANK_COUNT_BITS'(BANK_TOKENS));
        assert (!(token_used[b] && token_count[b] == '0));
        assert (fill_slots_used[b] <= BANK_COUNT_BITS'(BANK_FILL_SLOTS));
        assert (!(slot_returned[b] && fill_slots_used[b] == '0));
      end
      for (int e = 0; e < TRACKERS; e++) begin
        assert (transition_count[e] <= 4'd1);
        // one m2s request per line, an invalidate whose cmp is taken now counting as complete
        if (m2s_send && TRACKER_BITS'(e) != send_entry
            && (is_read_sent[e] || (is_invalidate_sent[e] && !ndr_free[e]))) begin
          assert (entry_line[e] != send_line);
        end
      end
    end
  end

endmodule
