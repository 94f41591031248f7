module dir_interleave
  import dir_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        port_rst_n,

  input  logic                        ha_req_valid,
  input  logic [69:0]                 ha_req_data,
  output logic                        ha_req_ready,

  input  logic                        requests_enabled,
  input  logic [WINDOW_BITS-1:0]      window_base,

  output logic [BANKS-1:0]            bank_req_valid,
  output logic [BANK_REQ_BITS-1:0]    bank_req_data,
  input  logic [BANKS-1:0]            bank_req_credit,

  output logic                        error_valid,
  output logic [HOST_TAG_BITS-1:0]    error_host_tag,
  output logic [CLUSTER_BITS-1:0]     error_cluster,
  output logic [3:0]                  error_status,
  input  logic                        error_credit,

  output logic                        busy
);

  localparam int QUEUE_BITS = $clog2(BANK_QUEUE_DEPTH + 1);
  localparam int ERROR_CREDIT_BITS = $clog2(MERGE_ERROR_DEPTH + 1);

  logic                          request_valid;
  logic                          ready_sampled;
  logic [69:0]                   request;
  logic                          accepted;

  logic [3:0]                    opcode;
  logic [LINE_BITS-1:0]          line;
  logic                          opcode_known;
  logic                          window_hit;
  logic                          to_bank;
  logic [1:0]                    bank_opcode;
  bank_req_t                     bank_request;

  logic [BANKS-1:0][QUEUE_BITS-1:0] queue_credits;
  logic [BANKS-1:0][QUEUE_BITS-1:0] queue_credits_next;
  logic [ERROR_CREDIT_BITS-1:0]  error_credits;
  logic [ERROR_CREDIT_BITS-1:0]  error_credits_next;
  logic                          room;

  // ha_req port register, sampled every cycle with no logic in front
  always_ff @(posedge clk) begin
    request_valid <= ha_req_valid;
    request       <= ha_req_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_sampled <= 1'b0;
    end else begin
      ready_sampled <= ha_req_ready;
    end
  end

  assign accepted = request_valid && ready_sampled;
  assign busy     = accepted;

  // window and opcode checks
  assign opcode = request[69:66];
  assign line   = request[LINE_BITS-1:0];

  assign opcode_known = opcode == HA_RD_SHARED || opcode == HA_RD_OWN || opcode == HA_EVICT;
  assign window_hit   = line[45:31] == window_base;
  assign to_bank      = accepted && opcode_known && window_hit;

  always_comb begin
    case (opcode)
      HA_RD_OWN: bank_opcode = OP_RD_OWN;
      HA_EVICT:  bank_opcode = OP_EVICT;
      default:   bank_opcode = OP_RD_SHARED;
    endcase
  end

  assign bank_request.opcode   = bank_opcode;
  assign bank_request.cluster  = request[65:61];
  assign bank_request.host_tag = request[60:46];
  assign bank_request.tag      = line[30:10];
  assign bank_request.set      = line[9:2];

  // steering by line address bits 1:0
  for (genvar b = 0; b < BANKS; b++) begin : g_steer
    assign bank_req_valid[b] = to_bank && line[1:0] == BANK_BITS'(b);
  end

  assign bank_req_data = bank_request;

  // error responses
  assign error_valid    = accepted && !(opcode_known && window_hit);
  assign error_host_tag = request[60:46];
  assign error_cluster  = request[65:61];
  assign error_status   = opcode_known ? RSP_ERR_WINDOW : RSP_ERR_OPCODE;

  // credits for each bank input queue and for the error buffer
  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    assign queue_credits_next[b] = queue_credits[b]
                                 + QUEUE_BITS'(bank_req_credit[b])
                                 - QUEUE_BITS'(bank_req_valid[b]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_credits[b] <= QUEUE_BITS'(BANK_QUEUE_DEPTH);
      end else begin
        queue_credits[b] <= queue_credits_next[b];
      end
    end
  end

  assign error_credits_next = error_credits
                            + ERROR_CREDIT_BITS'(error_credit)
                            - ERROR_CREDIT_BITS'(error_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_credits <= ERROR_CREDIT_BITS'(MERGE_ERROR_DEPTH);
    end else begin
      error_credits <= error_credits_next;
    end
  end

  // ready never looks at the request presented, so it must leave room for
  // the request that may already sit in the port register as well as the
  // next one, whichever bank either goes to
  always_comb begin
    room = error_credits_next >= (ha_req_ready ? ERROR_CREDIT_BITS'(2) : ERROR_CREDIT_BITS'(1));
    for (int b = 0; b < BANKS; b++) begin
      if (queue_credits_next[b] < (ha_req_ready ? QUEUE_BITS'(2) : QUEUE_BITS'(1))) begin
        room = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      ha_req_ready <= 1'b0;
    end else begin
      ha_req_ready <= requests_enabled && room;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!(bank_req_valid[b] && queue_credits[b] == '0));
        assert (!(bank_req_credit[b] && queue_credits[b] == QUEUE_BITS'(BANK_QUEUE_DEPTH)));
      end
      assert (!(error_valid && error_credits == '0));
    end
  end

endmodule
