module dir_merge
  import dir_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             port_rst_n,
  input  logic                             scan_en,

  input  logic [BANKS-1:0]                 bank_rsp_valid,
  input  logic [BANKS-1:0][RSP_BITS-1:0]   bank_rsp_data,
  output logic [BANKS-1:0]                 bank_rsp_credit,

  input  logic                             tracker_rsp_valid,
  input  logic [RSP_BITS-1:0]              tracker_rsp_data,
  input  logic [BANK_BITS-1:0]             tracker_rsp_bank,
  output logic                             tracker_rsp_credit,

  input  logic                             error_valid,
  input  logic [HOST_TAG_BITS-1:0]         error_host_tag,
  input  logic [CLUSTER_BITS-1:0]          error_cluster,
  input  logic [3:0]                       error_status,
  output logic                             error_credit,

  output logic                             ha_rsp_valid,
  output logic [RSP_BITS-1:0]              ha_rsp_data,
  input  logic                             ha_rsp_credit,

  output logic                             empty
);

  localparam int HELD_BITS        = 3;
  localparam int SOURCES          = BANKS + 2;
  localparam int TRACKER          = BANKS;
  localparam int ERRORS           = BANKS + 1;
  localparam int ERROR_BITS       = HOST_TAG_BITS + CLUSTER_BITS + 4;
  localparam int ERROR_INDEX_BITS = $clog2(MERGE_ERROR_DEPTH);
  localparam int ERROR_COUNT_BITS = $clog2(MERGE_ERROR_DEPTH + 1);
  localparam int CREDIT_BITS      = $clog2(HA_RSP_CREDITS + 1);

  logic [BANKS-1:0]                 bank_head_valid;
  logic [BANKS-1:0][RSP_BITS-1:0]   bank_head_data;
  logic [BANKS-1:0][HELD_BITS-1:0]  bank_held;
  logic                             tracker_head_ready;
  logic [RSP_BITS-1:0]              tracker_head_data;
  logic                             tracker_empty;

  logic [ERROR_BITS-1:0]            error_entries [MERGE_ERROR_DEPTH];
  logic [ERROR_INDEX_BITS-1:0]      error_write_index;
  logic [ERROR_INDEX_BITS-1:0]      error_read_index;
  logic [ERROR_COUNT_BITS-1:0]      error_count;
  logic [ERROR_BITS-1:0]            error_head;
  rsp_t                             error_response;

  logic [SOURCES-1:0]               request;
  logic [SOURCES-1:0]               priority_mask;
  logic [SOURCES-1:0]               masked_request;
  logic [SOURCES-1:0]               grant;
  logic                             any_grant;
  logic [SOURCES-1:0][RSP_BITS-1:0] source_data;
  logic [RSP_BITS-1:0]              selected_data;

  logic                             credit_return;
  logic                             credit_full;
  logic                             credit_counted;
  logic [CREDIT_BITS-1:0]           credits;

  // bank buffers
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    dir_top_response_queue #(
      .WIDTH     (RSP_BITS),
      .DEPTH     (MERGE_BANK_DEPTH),
      .HELD_BITS (HELD_BITS)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (bank_rsp_valid[b]),
      .in_data    (bank_rsp_data[b]),
      .pop        (grant[b]),
      .head_valid (bank_head_valid[b]),
      .head_data  (bank_head_data[b]),
      .held       (bank_held[b])
    );
  end

  // tracker buffer
  dir_top_tracker_queue #(
    .DEPTH     (MERGE_TRACKER_DEPTH),
    .HELD_BITS (HELD_BITS)
  ) u_tracker_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (tracker_rsp_valid),
    .in_data    (tracker_rsp_data),
    .in_bank    (tracker_rsp_bank),
    .bank_held  (bank_held),
    .bank_pop   (grant[BANKS-1:0]),
    .pop        (grant[TRACKER]),
    .head_ready (tracker_head_ready),
    .head_data  (tracker_head_data),
    .empty      (tracker_empty)
  );

  // error buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_write_index <= '0;
      error_read_index  <= '0;
      error_count       <= '0;
    end else begin
      if (error_valid) begin
        error_write_index <= error_write_index + 1'b1;
      end
      if (grant[ERRORS]) begin
        error_read_index <= error_read_index + 1'b1;
      end
      error_count <= error_count + ERROR_COUNT_BITS'(error_valid) - ERROR_COUNT_BITS'(grant[ERRORS]);
    end
  end

  for (genvar i = 0; i < MERGE_ERROR_DEPTH; i++) begin : g_error
    always_ff @(posedge clk) begin
      if (error_valid && error_write_index == ERROR_INDEX_BITS'(i)) begin
        error_entries[i] <= {error_host_tag, error_cluster, error_status};
      end
    end
  end

  assign error_head = error_entries[error_read_index];

  assign error_response.host_tag = error_head[ERROR_BITS-1 -: HOST_TAG_BITS];
  assign error_response.cluster  = error_head[4 +: CLUSTER_BITS];
  assign error_response.snoop    = '0;
  assign error_response.status   = error_head[3:0];

  // round robin over the six sources while a response credit is held
  assign request[BANKS-1:0] = bank_head_valid;
  assign request[TRACKER]   = tracker_head_ready;
  assign request[ERRORS]    = error_count != '0;

  assign masked_request = request & priority_mask;

  always_comb begin
    if (credits == '0) begin
      grant = '0;
    end else if (masked_request != '0) begin
      grant = masked_request & (~masked_request + 1'b1);
    end else begin
      grant = request & (~request + 1'b1);
    end
  end

  assign any_grant = grant != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (any_grant) begin
      priority_mask <= ~((grant << 1) - 1'b1);
    end
  end

  // response select
  assign source_data[BANKS-1:0] = bank_head_data;
  assign source_data[TRACKER]   = tracker_head_data;
  assign source_data[ERRORS]    = error_response;

  always_comb begin
    selected_data = '0;
    for (int s = 0; s < SOURCES; s++) begin
      selected_data = selected_data | (source_data[s] & {RSP_BITS{grant[s]}});
    end
  end

  // ha_rsp port register
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      ha_rsp_valid <= 1'b0;
    end else begin
      ha_rsp_valid <= any_grant;
    end
  end

  // the data register loads every cycle and reads zero between responses
  always_ff @(posedge clk) begin
    ha_rsp_data <= selected_data;
  end

  // the credit port register has no reset so that only wire sits in front of it
  always_ff @(posedge clk) begin
    credit_return <= ha_rsp_credit;
  end

  // home agent response credits
  // A pulse is judged against the count that the home agent sees at the edge that
  // samples it, with the response sampled at that edge taken. That count is the
  // register plus the pulse counted in the same cycle, before the cycle's grant, and
  // credit_full keeps it beside the port register. It is set in reset, so a pulse
  // sampled in reset is dropped.
  assign credit_counted = credit_return && !credit_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_full <= 1'b1;
      credits     <= CREDIT_BITS'(HA_RSP_CREDITS);
    end else begin
      credit_full <= credits + CREDIT_BITS'(credit_counted) == CREDIT_BITS'(HA_RSP_CREDITS);
      credits     <= credits + CREDIT_BITS'(credit_counted) - CREDIT_BITS'(any_grant);
    end
  end

  // buffer credits back to each source
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_rsp_credit    <= '0;
      tracker_rsp_credit <= 1'b0;
      error_credit       <= 1'b0;
    end else begin
      bank_rsp_credit    <= grant[BANKS-1:0];
      tracker_rsp_credit <= grant[TRACKER];
      error_credit       <= grant[ERRORS];
    end
  end

  assign empty = bank_head_valid == '0 && tracker_empty && error_count == '0;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(error_valid && !grant[ERRORS] && error_count == ERROR_COUNT_BITS'(MERGE_ERROR_DEPTH)));
      assert (credits <= CREDIT_BITS'(HA_RSP_CREDITS));
    end
  end

endmodule
