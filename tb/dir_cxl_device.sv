module dir_cxl_device
  import dir_pkg::*;
  import dir_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cxl_m2s_req_valid,
  input  logic [79:0] cxl_m2s_req_data,
  output logic        cxl_m2s_req_credit,
  output logic        cxl_s2m_ndr_valid,
  output logic [31:0] cxl_s2m_ndr_data,
  output logic        cxl_s2m_drs_valid,
  output logic [31:0] cxl_s2m_drs_data
);

  logic repeat_drs;
  logic repeat_ndr;

  initial begin
    repeat_drs = 1'b0;
    repeat_ndr = 1'b0;
    cxl_m2s_req_credit = 1'b0;
    cxl_s2m_ndr_valid = 1'b0;
    cxl_s2m_ndr_data = '0;
    cxl_s2m_drs_valid = 1'b0;
    cxl_s2m_drs_data = '0;
  end

  function automatic bit answer_due(answer_t answer);
    if (!core_rst_n) begin
      return 1'b1;
    end
    return !device_hold_all && !hold_line.exists(answer.line) && answer.ready_cycle <= core_cycle;
  endfunction

  function automatic logic [31:0] drs_header(answer_t answer);
    return {DRS_MEM_DATA, answer.meta_field, answer.meta_value, 11'd0, answer.tag, 9'd0};
  endfunction

  function automatic logic [31:0] ndr_header(answer_t answer);
    return {NDR_CMP, answer.meta_field, answer.meta_value, 11'd0, answer.tag, 9'd0};
  endfunction

  function automatic void retire_answer(int index);
    line_busy.delete(answers[index].line);
    tag_busy.delete({11'd0, answers[index].tag});
    m2s_outstanding--;
    answers.delete(index);
  endfunction

  // requests and credits, counted as at the home agent
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      cxl_m2s_req_credit <= 1'b0;
    end else begin
      if (cxl_m2s_req_valid) begin
        take_m2s(cxl_m2s_req_data);
        m2s_owed++;
        m2s_uncredited++;
        if (m2s_uncredited > M2S_CREDITS) begin
          fail($sformatf("%0d M2S requests sent against %0d credits", m2s_uncredited, M2S_CREDITS));
        end
      end
      if (cxl_m2s_req_credit && m2s_uncredited > 0) begin
        m2s_uncredited--;
      end
      if (m2s_surplus_edge == core_cycle + 1) begin
        cxl_m2s_req_credit <= 1'b1;
      end else if (m2s_owed > 0 && (m2s_credit_mode == CREDIT_PROMPT ||
                                    (m2s_credit_mode == CREDIT_RANDOM && random_percent(m2s_credit_percent)))) begin
        m2s_owed--;
        cxl_m2s_req_credit <= 1'b1;
      end else if (m2s_owed == 0 && extra_m2s_credits > 0) begin
        extra_m2s_credits--;
        cxl_m2s_req_credit <= 1'b1;
      end else begin
        cxl_m2s_req_credit <= 1'b0;
      end
    end
  end

  // NDR and DRS answers, one of each per cycle
  always @(posedge core_clk) begin
    int drs_index;
    int ndr_index;
    bit drs_again;
    bit ndr_again;
    drs_index = -1;
    ndr_index = -1;
    drs_again = repeat_drs;
    ndr_again = repeat_ndr;
    foreach (answers[i]) begin
      if (answer_due(answers[i])) begin
        if (answers[i].is_drs && drs_index < 0 && !drs_again) begin
          drs_index = i;
        end
        if (!answers[i].is_drs && ndr_index < 0 && !ndr_again) begin
          ndr_index = i;
        end
      end
    end
    cxl_s2m_drs_valid <= 1'b0;
    cxl_s2m_ndr_valid <= 1'b0;

    // a header of a line in repeat_line goes out again in the next cycle, unchanged
    if (drs_again) begin
      cxl_s2m_drs_valid <= core_rst_n;
    end
    if (ndr_again) begin
      cxl_s2m_ndr_valid <= core_rst_n;
    end
    repeat_drs = drs_index >= 0 && repeat_line.exists(answers[drs_index].line) && core_rst_n;
    repeat_ndr = ndr_index >= 0 && repeat_line.exists(answers[ndr_index].line) && core_rst_n;
    if (trace && drs_index >= 0) begin
      note($sformatf("DRS tag %0d line %h meta %b", answers[drs_index].tag, answers[drs_index].line,
                     answers[drs_index].meta_value));
    end
    if (trace && ndr_index >= 0) begin
      note($sformatf("NDR tag %0d line %h", answers[ndr_index].tag, answers[ndr_index].line));
    end
    if (drs_index >= 0) begin
      cxl_s2m_drs_valid <= 1'b1;
      cxl_s2m_drs_data <= drs_header(answers[drs_index]);
    end else if (s2m_inject.size() > 0 && s2m_inject[0].is_drs && !drs_again) begin
      cxl_s2m_drs_valid <= 1'b1;
      cxl_s2m_drs_data <= s2m_inject.pop_front().data;
    end
    if (ndr_index >= 0) begin
      cxl_s2m_ndr_valid <= 1'b1;
      cxl_s2m_ndr_data <= ndr_header(answers[ndr_index]);
    end else if (s2m_inject.size() > 0 && !s2m_inject[0].is_drs && !ndr_again) begin
      cxl_s2m_ndr_valid <= 1'b1;
      cxl_s2m_ndr_data <= s2m_inject.pop_front().data;
    end
    if (drs_index >= 0 && ndr_index >= 0) begin
      s2m_pairs++;
    end
    if (drs_index >= 0 && ndr_index > drs_index) begin
      ndr_index--;
    end
    if (drs_index >= 0) begin
      retire_answer(drs_index);
    end
    if (ndr_index >= 0) begin
      retire_answer(ndr_index);
    end
  end

endmodule
