module dir_home_agent
  import dir_pkg::*;
  import dir_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        ha_req_valid,
  input  logic        ha_req_ready,
  output logic [69:0] ha_req_data,
  input  logic        ha_rsp_valid,
  input  logic [55:0] ha_rsp_data,
  output logic        ha_rsp_credit
);

  request_t presented = '0;

  initial begin
    ha_req_valid = 1'b0;
    ha_req_data = '0;
    ha_rsp_credit = 1'b0;
    home_snoops_at_reset = !$test$plusargs("home_drops");
  end

  logic ready_seen = 1'b0;

  always @(posedge core_clk) begin
    if (trace && ha_req_ready !== ready_seen) begin
      note($sformatf("ha_req_ready %b", ha_req_ready));
    end
    ready_seen <= ha_req_ready;
  end

  // request port
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (ha_req_valid) begin
        request_queue.push_front(presented);
      end
      ha_req_valid <= 1'b0;
    end else begin
      if (ha_req_valid && ha_req_ready) begin
        accept_request(presented);
      end
      if (!ha_req_valid || ha_req_ready) begin
        if (request_queue.size() > 0 && request_queue[0].not_before <= core_cycle &&
            !random_percent(request_gap_percent)) begin
          presented = request_queue.pop_front();
          presented.host_tag = take_host_tag();
          ha_req_valid <= 1'b1;
          ha_req_data <= {presented.opcode, presented.cluster, presented.host_tag, presented.line};
        end else begin
          ha_req_valid <= 1'b0;
        end
      end
    end
  end

  // responses and credits
  // A credit that would take the block above its initial count is ignored, so the count stops at zero here. A
  // response sampled at the same edge is counted first, because both take effect at that edge.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      ha_rsp_credit <= 1'b0;
    end else begin
      if (ha_rsp_valid) begin
        take_response(rsp_t'(ha_rsp_data));
        rsp_owed++;
        rsp_uncredited++;
        if (rsp_uncredited > HA_RSP_CREDITS) begin
          fail($sformatf("%0d responses sent against %0d response credits", rsp_uncredited,
                         HA_RSP_CREDITS));
        end
      end
      if (ha_rsp_credit && rsp_uncredited > 0) begin
        rsp_uncredited--;
      end
      if (rsp_surplus_edge == core_cycle + 1) begin
        ha_rsp_credit <= 1'b1;
      end else if (rsp_owed > 0 && (rsp_credit_mode == CREDIT_PROMPT ||
                                    (rsp_credit_mode == CREDIT_RANDOM && random_percent(rsp_credit_percent)))) begin
        rsp_owed--;
        ha_rsp_credit <= 1'b1;
      end else if (rsp_owed == 0 && extra_rsp_credits > 0) begin
        extra_rsp_credits--;
        ha_rsp_credit <= 1'b1;
      end else begin
        ha_rsp_credit <= 1'b0;
      end
    end
  end

endmodule
