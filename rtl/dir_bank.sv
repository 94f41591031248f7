module dir_bank
  import dir_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        req_valid,
  input  logic [BANK_REQ_BITS-1:0]    req_data,
  output logic                        req_credit,
  output logic                        rsp_valid,
  output logic [RSP_BITS-1:0]         rsp_data,
  input  logic                        rsp_credit,
  output logic                        msg_valid,
  output logic [BANK_MSG_BITS-1:0]    msg_data,
  input  logic                        token_valid,
  input  logic [TRACKER_BITS-1:0]     token_entry,
  input  logic                        fill_valid,
  input  logic [FILL_BITS-1:0]        fill_data,
  input  logic [1:0]                  ecc_inject,
  output logic                        ecc_corrected,
  output logic                        ecc_uncorrectable,
  output logic                        idle,
  output logic                        clearing,
  input  logic                        clear_start,
  input  logic                        mbist_start,
  output logic                        mbist_done,
  output logic [3:0]                  mbist_pass,
  input  logic                        scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  localparam int SRAMS       = (WAYS + 1) / 2;
  localparam int WAY_BITS    = $clog2(WAYS);
  localparam int SLOT_BITS   = $clog2(BANK_TOKENS);
  localparam int MERGE_BITS  = $clog2(MERGE_BANK_DEPTH + 1);
  localparam int COUNT_BITS  = $clog2(WAYS + 1);
  localparam int ERROR_BITS  = 8;

  // a host request is carried in the replay layout with the entry of its token
  typedef struct packed {
    logic                 host;
    logic [SLOT_BITS-1:0] token_slot;
    fill_t                record;
  } operation_t;

  assign scan_out = '0;

  // control inputs end in a register, because the strip crossing takes most of their cycle
  logic       mbist_start_q;
  logic       clear_start_q;
  logic [1:0] ecc_inject_q;
  logic       rsp_credit_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mbist_start_q <= 1'b0;
      clear_start_q <= 1'b0;
      ecc_inject_q  <= '0;
      rsp_credit_q  <= 1'b0;
    end else begin
      mbist_start_q <= mbist_start;
      clear_start_q <= clear_start;
      ecc_inject_q  <= ecc_inject;
      rsp_credit_q  <= rsp_credit;
    end
  end

  logic clear_active;
  logic test_running;

  // input queues
  logic                     host_pop;
  logic [BANK_REQ_BITS-1:0] host_head_bits;
  logic                     host_empty;
  logic                     fill_pop;
  fill_t                    fill_head;
  logic                     fill_empty;

  dir_bank_queue #(
    .WIDTH (BANK_REQ_BITS),
    .DEPTH (BANK_QUEUE_DEPTH)
  ) u_host_queue (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .push        (req_valid),
    .push_data   (req_data),
    .pop         (host_pop),
    .head        (host_head_bits),
    .empty       (host_empty)
  );

  dir_bank_queue #(
    .WIDTH (FILL_BITS),
    .DEPTH (BANK_FILL_SLOTS)
  ) u_fill_queue (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .push        (fill_valid),
    .push_data   (fill_data),
    .pop         (fill_pop),
    .head        (fill_head),
    .empty       (fill_empty)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_credit <= 1'b0;
    end else begin
      req_credit <= host_pop;
    end
  end

  // tracker tokens and merge credits
  logic                    token_take;
  logic                    token_available;
  logic [SLOT_BITS-1:0]    token_next_slot;
  logic [TRACKER_BITS-1:0] token_next_entry;
  logic                    token_settle;
  logic                    token_keep;
  logic [SLOT_BITS-1:0]    token_settle_slot;

  dir_bank_tokens #(
    .SLOTS (BANK_TOKENS)
  ) u_tokens (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .arrive       (token_valid),
    .arrive_entry (token_entry),
    .take         (token_take),
    .settle       (token_settle),
    .settle_slot  (token_settle_slot),
    .settle_keep  (token_keep),
    .available    (token_available),
    .take_slot    (token_next_slot),
    .take_entry   (token_next_entry)
  );

  logic [MERGE_BITS-1:0] merge_credits;
  logic                  merge_available;
  logic                  merge_take;
  logic                  merge_return;
  logic [MERGE_BITS:0]   merge_next;

  assign merge_available = merge_credits != '0;
  assign merge_next      = (MERGE_BITS+1)'(merge_credits) - (MERGE_BITS+1)'(merge_take) + (MERGE_BITS+1)'(merge_return) + (MERGE_BITS+1)'(rsp_credit_q);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      merge_credits <= MERGE_BITS'(MERGE_BANK_DEPTH);
    end else begin
      merge_credits <= merge_next[MERGE_BITS-1:0];
    end
  end

  // operation select
  bank_req_t host_head;
  replay_t   host_record;

  assign host_head = bank_req_t'(host_head_bits);

  always_comb begin
    host_record          = '0;
    host_record.kind     = FR_REPLAY;
    host_record.entry    = token_next_entry;
    host_record.tag      = host_head.tag;
    host_record.set      = host_head.set;
    host_record.opcode   = host_head.opcode;
    host_record.cluster  = host_head.cluster;
    host_record.host_tag = host_head.host_tag;
  end

  logic       select_valid;
  operation_t select_op;
  logic       access_valid;
  operation_t access_op;
  logic       data_valid;
  operation_t data_op;
  logic       decode_valid;
  operation_t decode_op;
  logic       write_pending;

  logic fill_conflict;
  logic host_conflict;
  logic slot_open;
  logic fill_go;
  logic host_go;
  logic select;

  // set hazard: wait for every operation between select and decode
  always_comb begin
    fill_conflict = 1'b0;
    host_conflict = 1'b0;
    if (select_valid) begin
      fill_conflict |= select_op.record.set == fill_head.set;
      host_conflict |= select_op.record.set == host_head.set;
    end
    if (access_valid) begin
      fill_conflict |= access_op.record.set == fill_head.set;
      host_conflict |= access_op.record.set == host_head.set;
    end
    if (data_valid) begin
      fill_conflict |= data_op.record.set == fill_head.set;
      host_conflict |= data_op.record.set == host_head.set;
    end
    if (decode_valid) begin
      fill_conflict |= decode_op.record.set == fill_head.set;
      host_conflict |= decode_op.record.set == host_head.set;
    end
  end

  // an update held at edge 6 writes in the SRAM cycle that this read would use, which also covers its own set;
  // reads keep two cycles apart, so every write finds its slot between them
  assign slot_open  = !clear_active && !test_running && !write_pending && !select_valid;
  assign fill_go    = slot_open && !fill_empty && !fill_conflict && (fill_head.kind == FR_FILL || merge_available);
  assign host_go    = slot_open && !fill_go && !host_empty && !host_conflict && token_available && merge_available;
  assign select     = fill_go || host_go;
  assign fill_pop   = fill_go;
  assign host_pop   = host_go;
  assign token_take = host_go;
  assign merge_take = host_go || (fill_go && fill_head.kind == FR_REPLAY);

  operation_t selected_op;

  always_comb begin
    selected_op = '0;
    if (fill_go) begin
      selected_op.record = fill_head;
    end else begin
      selected_op.host       = 1'b1;
      selected_op.token_slot = token_next_slot;
      selected_op.record     = fill_t'(host_record);
    end
  end

  // pipeline valid bits
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      select_valid <= 1'b0;
      access_valid <= 1'b0;
      data_valid   <= 1'b0;
      decode_valid <= 1'b0;
    end else begin
      select_valid <= select;
      access_valid <= select_valid;
      data_valid   <= access_valid;
      decode_valid <= data_valid;
    end
  end

  // edge 2
  logic select_clk;

  dir_clock_gate u_select_gate (
    .clk         (core_clk),
    .enable      (select),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_op <= selected_op;
  end

  // edge 3
  logic access_clk;

  dir_clock_gate u_access_gate (
    .clk         (core_clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_op <= select_op;
  end

  // SRAMs
  logic [SRAMS-1:0]                command_ce;
  logic [SRAMS-1:0]                command_we;
  logic [SET_BITS-1:0]             command_addr;
  logic [SRAMS-1:0][SRAM_BITS-1:0] write_data;
  logic [SRAMS-1:0][SRAM_BITS-1:0] sram_rdata;
  logic [SRAMS-1:0][SRAM_BITS-1:0] read_data;

  logic                            test_select;
  logic                            test_ce;
  logic                            test_we;
  logic [SET_BITS-1:0]             test_addr;
  logic [SRAM_BITS-1:0]            test_wdata;
  logic                            test_done;
  logic [SRAMS-1:0]                test_pass;

  for (genvar k = 0; k < SRAMS; k++) begin : g_sram
    dir_sram_256x128 u_sram (
      .clk         (core_clk),
      .test_select (test_select),
      .ce          (command_ce[k]),
      .we          (command_we[k]),
      .addr        (command_addr),
      .wdata       (write_data[k]),
      .test_ce     (test_ce),
      .test_we     (test_we),
      .test_addr   (test_addr),
      .test_wdata  (test_wdata),
      .rdata       (sram_rdata[k])
    );
  end

  // edge 4: the memory test compares this register too, so it loads while the test runs
  logic data_clk;

  dir_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (access_valid || test_select),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= sram_rdata;
    data_op   <= access_op;
  end

  // edge 5: syndrome and correction
  entry_t [WAYS-1:0] corrected_ways;
  logic [WAYS-1:0]   corrected;
  logic [WAYS-1:0]   uncorrectable;

  for (genvar w = 0; w < WAYS; w++) begin : g_decode
    logic [ENTRY_BITS-1:0] data;

    dir_secded_decode u_decode (
      .codeword      (read_data[w / 2][(w % 2) * CODE_BITS +: CODE_BITS]),
      .data          (data),
      .corrected     (corrected[w]),
      .uncorrectable (uncorrectable[w])
    );

    // an uncorrectable way is freed
    always_comb begin
      corrected_ways[w] = entry_t'(data);
      if (uncorrectable[w]) begin
        corrected_ways[w].state = ST_I;
      end
    end
  end

  entry_t [WAYS-1:0] decode_ways;
  logic [WAYS-1:0]   decode_corrected;
  logic [WAYS-1:0]   decode_uncorrectable;
  logic              decode_clk;

  dir_clock_gate u_decode_gate (
    .clk         (core_clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_op            <= data_op;
    decode_ways          <= corrected_ways;
    decode_corrected     <= corrected;
    decode_uncorrectable <= uncorrectable;
  end

  // edge 6: compare, hit, victim and update
  entry_t [WAYS-1:0]   updated_ways;
  logic [WAYS-1:0]     updated_changed;
  logic [WAY_BITS-1:0] updated_target;
  logic                updated_target_written;
  logic                update_send_rsp;
  rsp_t                update_response;
  logic                update_send_msg;
  bank_msg_t           update_message;
  logic [SRAMS-1:0]    updated_write;

  dir_bank_update #(
    .WAYS (WAYS)
  ) u_update (
    .host           (decode_op.host),
    .record         (decode_op.record),
    .ways           (decode_ways),
    .repaired       (decode_corrected | decode_uncorrectable),
    .new_ways       (updated_ways),
    .changed        (updated_changed),
    .target         (updated_target),
    .target_written (updated_target_written),
    .send_rsp       (update_send_rsp),
    .response       (update_response),
    .send_msg       (update_send_msg),
    .message        (update_message)
  );

  for (genvar k = 0; k < SRAMS; k++) begin : g_mask
    if (2 * k + 1 < WAYS) begin : g_pair
      assign updated_write[k] = updated_changed[2 * k] || updated_changed[2 * k + 1];
    end else begin : g_single
      assign updated_write[k] = updated_changed[2 * k];
    end
  end

  assign token_settle      = decode_valid && decode_op.host;
  assign token_settle_slot = decode_op.token_slot;
  assign token_keep        = !update_send_msg;
  assign merge_return      = decode_valid && decode_op.record.kind == FR_REPLAY && !update_send_rsp;

  entry_t [WAYS-1:0]   update_ways;
  logic [SET_BITS-1:0] update_set;
  logic [SRAMS-1:0]    update_write;
  logic [WAY_BITS-1:0] update_target;
  logic                update_target_written;
  logic                update_clk;

  dir_clock_gate u_update_gate (
    .clk         (core_clk),
    .enable      (decode_valid),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_ways           <= updated_ways;
    update_set            <= decode_op.record.set;
    update_write          <= updated_write;
    update_target         <= updated_target;
    update_target_written <= updated_target_written;
    rsp_data              <= update_response;
    msg_data              <= update_message;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pending <= 1'b0;
      rsp_valid    <= 1'b0;
      msg_valid    <= 1'b0;
    end else begin
      write_pending <= decode_valid && updated_write != '0;
      rsp_valid    <= decode_valid && update_send_rsp;
      msg_valid    <= decode_valid && update_send_msg;
    end
  end

  // error pulses, one cycle for each way
  logic [COUNT_BITS-1:0] corrected_count;
  logic [COUNT_BITS-1:0] uncorrectable_count;
  logic [ERROR_BITS-1:0] corrected_backlog;
  logic [ERROR_BITS-1:0] uncorrectable_backlog;

  function automatic logic [ERROR_BITS-1:0] drain(input logic [ERROR_BITS-1:0] backlog, input logic [COUNT_BITS-1:0] count);
    logic [ERROR_BITS:0] total;
    total = (ERROR_BITS+1)'(backlog) + (ERROR_BITS+1)'(count) - (ERROR_BITS+1)'(backlog != '0);
    return total[ERROR_BITS] ? '1 : total[ERROR_BITS-1:0];
  endfunction

  always_comb begin
    corrected_count     = '0;
    uncorrectable_count = '0;
    for (int w = 0; w < WAYS; w++) begin
      corrected_count     += COUNT_BITS'(decode_valid && decode_corrected[w]);
      uncorrectable_count += COUNT_BITS'(decode_valid && decode_uncorrectable[w]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      corrected_backlog     <= '0;
      uncorrectable_backlog <= '0;
      ecc_corrected         <= 1'b0;
      ecc_uncorrectable     <= 1'b0;
    end else begin
      corrected_backlog     <= drain(corrected_backlog, corrected_count);
      uncorrectable_backlog <= drain(uncorrectable_backlog, uncorrectable_count);
      ecc_corrected         <= corrected_backlog != '0;
      ecc_uncorrectable     <= uncorrectable_backlog != '0;
    end
  end

  // edge 7: encode the changed words
  logic [1:0] inject_armed;
  logic       inject_now;

  assign inject_now = write_pending && update_target_written && inject_armed != '0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      inject_armed <= '0;
    end else if (ecc_inject_q != '0) begin
      inject_armed <= ecc_inject_q;
    end else if (inject_now) begin
      inject_armed <= '0;
    end
  end

  logic [WAYS-1:0][CODE_BITS-1:0]  codewords;
  logic [SRAMS-1:0][SRAM_BITS-1:0] write_words;

  for (genvar w = 0; w < WAYS; w++) begin : g_encode
    logic [CHECK_BITS-1:0] check;
    logic [CODE_BITS-1:0]  flip;

    dir_secded_encode u_encode (
      .data  (update_ways[w]),
      .check (check)
    );

    assign flip         = CODE_BITS'({inject_armed[1], 1'b1} & {2{inject_now && update_target == WAY_BITS'(w)}});
    assign codewords[w] = {check, update_ways[w]} ^ flip;
  end

  for (genvar k = 0; k < SRAMS; k++) begin : g_word
    if (2 * k + 1 < WAYS) begin : g_pair
      assign write_words[k] = {{(SRAM_BITS - 2 * CODE_BITS){1'b0}}, codewords[2 * k + 1], codewords[2 * k]};
    end else begin : g_single
      assign write_words[k] = {{(SRAM_BITS - CODE_BITS){1'b0}}, codewords[2 * k]};
    end
  end

  // the write data registers hold zeros through reset and every clear
  logic zero_write;

  assign zero_write = !core_rst_n || clear_active;

  for (genvar k = 0; k < SRAMS; k++) begin : g_write
    logic write_clk;

    dir_clock_gate u_write_gate (
      .clk         (core_clk),
      .enable      (zero_write || (write_pending && update_write[k])),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_data[k] <= zero_write ? '0 : write_words[k];
    end
  end

  // SRAM command: clear, write-back or read
  logic [SET_BITS-1:0] clear_set;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      command_ce <= '0;
      command_we <= '0;
    end else if (clear_active) begin
      command_ce <= '1;
      command_we <= '1;
    end else if (write_pending) begin
      command_ce <= update_write;
      command_we <= update_write;
    end else begin
      command_ce <= {SRAMS{select}};
      command_we <= '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (clear_active) begin
      command_addr <= clear_set;
    end else if (write_pending) begin
      command_addr <= update_set;
    end else if (fill_go) begin
      command_addr <= fill_head.set;
    end else begin
      command_addr <= host_head.set;
    end
  end

  // directory clear and memory test
  logic clear_after_test;

  dir_mbist_ctrl #(
    .SRAMS     (SRAMS),
    .ADDR_BITS (SET_BITS),
    .DATA_BITS (SRAM_BITS)
  ) u_mbist (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .start       (mbist_start_q),
    .test_select (test_select),
    .test_ce     (test_ce),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .read_data   (read_data),
    .done        (test_done),
    .pass        (test_pass)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_active     <= 1'b1;
      clear_set        <= '0;
      clear_after_test <= 1'b0;
      test_running     <= 1'b0;
      mbist_done       <= 1'b0;
    end else if (mbist_start_q) begin
      test_running <= 1'b1;
      mbist_done   <= 1'b0;
    end else if (test_running) begin
      if (test_done) begin
        test_running     <= 1'b0;
        clear_active     <= 1'b1;
        clear_after_test <= 1'b1;
      end
    end else if (clear_start_q) begin
      clear_active <= 1'b1;
      clear_set    <= '0;
    end else if (clear_active) begin
      clear_set <= clear_set + 1'b1;
      if (clear_set == '1) begin
        clear_active     <= 1'b0;
        clear_after_test <= 1'b0;
        if (clear_after_test) begin
          mbist_done <= 1'b1;
        end
      end
    end
  end

  assign clearing = clear_active;

  always_comb begin
    mbist_pass            = '1;
    mbist_pass[SRAMS-1:0] = test_pass;
  end

  logic queues_empty;
  logic pipeline_empty;

  assign queues_empty   = !req_valid && !fill_valid && host_empty && fill_empty;
  assign pipeline_empty = !select_valid && !access_valid && !data_valid && !decode_valid && !write_pending && command_ce == '0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= queues_empty && pipeline_empty && !clear_active;
    end
  end

  // checks
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (merge_next <= (MERGE_BITS+1)'(MERGE_BANK_DEPTH));
      assert (!(merge_take && !merge_available));
      assert (!(select && (write_pending || clear_active)));
      if (decode_valid) begin
        for (int a = 0; a < WAYS; a++) begin
          for (int b = 0; b < WAYS; b++) begin
            assert (a >= b || updated_ways[a].state == ST_I || updated_ways[b].state == ST_I || updated_ways[a].tag != updated_ways[b].tag);
          end
        end
      end
    end
  end

endmodule
