module dir_bank_update
  import dir_pkg::*;
#(
  parameter int WAYS     = 8,
  parameter int WAY_BITS = $clog2(WAYS)
) (
  input  logic                    host,
  input  fill_t                   record,
  input  entry_t [WAYS-1:0]       ways,
  input  logic [WAYS-1:0]         repaired,
  output entry_t [WAYS-1:0]       new_ways,
  output logic [WAYS-1:0]         changed,
  output logic [WAY_BITS-1:0]     target,
  output logic                    target_written,
  output logic                    send_rsp,
  output rsp_t                    response,
  output logic                    send_msg,
  output bank_msg_t               message
);

  // host requests travel in the replay layout
  typedef union packed {
    fill_t   fill;
    replay_t request;
  } record_t;

  record_t view;

  assign view = record_t'(record);

  logic is_fill;
  logic is_read;
  logic is_evict;

  assign is_fill  = view.fill.kind == FR_FILL;
  assign is_read  = !is_fill && (view.request.opcode == OP_RD_SHARED || view.request.opcode == OP_RD_OWN);
  assign is_evict = !is_fill && view.request.opcode == OP_EVICT;

  // tag compare
  logic [WAYS-1:0] occupied;
  logic [WAYS-1:0] match;
  logic [WAYS-1:0] fill_match;
  logic [WAYS-1:0] unused;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      occupied[w]   = ways[w].state != ST_I;
      match[w]      = occupied[w] && ways[w].tag == view.request.tag;
      fill_match[w] = match[w] && ways[w].state == ST_P && ways[w].sharers[TRACKER_BITS-1:0] == view.fill.entry;
      unused[w]     = ways[w].nru;
    end
  end

  logic [1:0]          hit_state;
  logic [CLUSTERS-1:0] hit_sharers;

  always_comb begin
    hit_state   = '0;
    hit_sharers = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (match[w]) begin
        hit_state   = hit_state | ways[w].state;
        hit_sharers = hit_sharers | ways[w].sharers;
      end
    end
  end

  logic hit;
  logic pending;
  logic read_hit;
  logic read_pending;
  logic read_miss;
  logic evict_hit;
  logic fill_found;

  assign hit          = match != '0;
  assign pending      = hit_state == ST_P;
  assign read_hit     = is_read && hit && !pending;
  assign read_pending = is_read && hit && pending;
  assign read_miss    = is_read && !hit;
  assign evict_hit    = is_evict && hit && !pending;
  assign fill_found   = is_fill && fill_match != '0;

  // sharer update of a hit
  logic [CLUSTERS-1:0] requester;
  logic [CLUSTERS-1:0] others;
  logic                has_requester;
  logic                has_others;
  logic                exclusive;
  logic                shared_request;

  assign requester      = CLUSTERS'(1) << view.request.cluster;
  assign others         = hit_sharers & ~requester;
  assign has_requester  = (hit_sharers & requester) != '0;
  assign has_others     = others != '0;
  assign exclusive      = hit_state == ST_E;
  assign shared_request = view.request.opcode == OP_RD_SHARED;

  logic [1:0]          read_state;
  logic [CLUSTERS-1:0] read_sharers;
  logic [CLUSTERS-1:0] read_snoop;
  logic                read_changed;
  logic [1:0]          evict_state;

  always_comb begin
    if (shared_request) begin
      read_state   = exclusive && !has_others ? ST_E : ST_S;
      read_sharers = hit_sharers | requester;
      read_snoop   = exclusive ? others : '0;
      read_changed = !has_requester || (exclusive && has_others);
    end else begin
      read_state   = ST_E;
      read_sharers = requester;
      read_snoop   = others;
      read_changed = !exclusive || !has_requester || has_others;
    end
  end

  assign evict_state = has_others ? hit_state : ST_I;

  // victim: first free way, else first way with its nru bit set
  logic [WAYS-1:0] free_ways;
  logic [WAYS-1:0] first_free;
  logic [WAYS-1:0] first_unused;
  logic [WAYS-1:0] victim;

  assign free_ways    = ~occupied;
  assign first_free   = free_ways & (~free_ways + 1'b1);
  assign first_unused = unused & (~unused + 1'b1);

  always_comb begin
    if (free_ways != '0) begin
      victim = first_free;
    end else if (unused != '0) begin
      victim = first_unused;
    end else begin
      victim = WAYS'(1);
    end
  end

  logic [1:0]              victim_state;
  logic [TAG_BITS-1:0]     victim_tag;
  logic [TRACKER_BITS-1:0] victim_entry;

  always_comb begin
    victim_state = '0;
    victim_tag   = '0;
    victim_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (victim[w]) begin
        victim_state = victim_state | ways[w].state;
        victim_tag   = victim_tag | ways[w].tag;
        victim_entry = victim_entry | ways[w].sharers[TRACKER_BITS-1:0];
      end
    end
  end

  // target way and its new fields
  logic [WAYS-1:0]     target_ways;
  logic                target_update;
  logic                target_changed;
  logic [1:0]          target_state;
  logic [CLUSTERS-1:0] target_sharers;

  always_comb begin
    target_ways    = match;
    target_update  = read_hit || evict_hit;
    target_changed = read_changed;
    target_state   = read_state;
    target_sharers = read_sharers;
    if (read_miss) begin
      target_ways    = victim;
      target_update  = 1'b1;
      target_changed = 1'b1;
      target_state   = ST_P;
      target_sharers = CLUSTERS'({view.request.cluster, view.request.entry});
    end else if (is_fill) begin
      target_ways    = fill_match;
      target_update  = fill_found;
      target_changed = 1'b1;
      target_state   = view.fill.state;
      target_sharers = view.fill.sharers;
    end else if (is_evict) begin
      target_changed = has_requester;
      target_state   = evict_state;
      target_sharers = others;
    end
  end

  // not-recently-used bits
  logic            touched;
  logic [WAYS-1:0] unused_left;
  logic [WAYS-1:0] new_unused;

  assign touched     = read_hit || read_miss;
  assign unused_left = unused & ~target_ways;

  always_comb begin
    if (!touched) begin
      new_unused = unused;
    end else if (unused_left != '0) begin
      new_unused = unused_left;
    end else begin
      new_unused = ~target_ways;
    end
  end

  // new entries
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    always_comb begin
      new_ways[w] = ways[w];
      if (target_update && target_ways[w]) begin
        new_ways[w].tag     = view.request.tag;
        new_ways[w].state   = target_state;
        new_ways[w].sharers = target_sharers;
      end
      new_ways[w].nru = new_unused[w];
    end

    assign changed[w] = repaired[w] || new_unused[w] != unused[w] || (target_ways[w] && target_update && target_changed);
  end

  always_comb begin
    target = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (target_ways[w]) begin
        target = WAY_BITS'(w);
      end
    end
  end

  assign target_written = target_update && (target_ways & changed) != '0;

  // response and message
  assign send_rsp = is_evict || read_hit;
  assign send_msg = is_fill || read_miss || read_pending || (!host && read_hit);

  always_comb begin
    response          = '0;
    response.host_tag = view.request.host_tag;
    response.cluster  = view.request.cluster;
    response.snoop    = read_hit ? read_snoop : '0;
    response.status   = RSP_DIRECTORY;
  end

  always_comb begin
    message              = '0;
    message.entry        = view.request.entry;
    message.wait_entry   = hit_sharers[TRACKER_BITS-1:0];
    message.opcode       = view.request.opcode;
    message.cluster      = view.request.cluster;
    message.host_tag     = view.request.host_tag;
    message.tag          = view.request.tag;
    message.set          = view.request.set;
    message.victim_valid = read_miss && free_ways == '0;
    message.victim_state = victim_state;
    message.victim_tag   = victim_tag;
    message.victim_entry = victim_entry;
    if (is_fill) begin
      message.kind = MSG_FILL_DONE;
    end else if (read_miss) begin
      message.kind = MSG_MISS;
    end else if (read_pending) begin
      message.kind = MSG_PHIT;
    end else begin
      message.kind = MSG_RELEASE;
    end
  end

endmodule
