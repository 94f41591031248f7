module dir_top
  import dir_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  input  logic                   ha_req_valid,
  output logic                   ha_req_ready,
  input  logic [69:0]            ha_req_data,
  output logic                   ha_rsp_valid,
  output logic [55:0]            ha_rsp_data,
  input  logic                   ha_rsp_credit,

  output logic                   cxl_m2s_req_valid,
  output logic [79:0]            cxl_m2s_req_data,
  input  logic                   cxl_m2s_req_credit,
  input  logic                   cxl_s2m_ndr_valid,
  input  logic [31:0]            cxl_s2m_ndr_data,
  input  logic                   cxl_s2m_drs_valid,
  input  logic [31:0]            cxl_s2m_drs_data,

  input  logic                   ring_in_valid,
  input  logic [47:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [47:0]            ring_out_data,

  input  logic                   scan_en,
  input  logic                   test_mode,
  // the top's own chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int BANK0_CHAIN   = 0;
  localparam int BANK1_CHAIN   = BANK0_CHAIN + BANK_SCAN_CHAINS;
  localparam int TRACKER_CHAIN = BANK1_CHAIN + BANK_SCAN_CHAINS;
  localparam int CORE_CHAIN    = TRACKER_CHAIN + TRACKER_SCAN_CHAINS;
  localparam int RING_CHAIN    = CORE_CHAIN + TOP_CORE_SCAN_CHAINS;
  localparam int BANK2_CHAIN   = RING_CHAIN + TOP_RING_SCAN_CHAINS;
  localparam int BANK3_CHAIN   = BANK2_CHAIN + BANK_SCAN_CHAINS;

  logic core_sync_rst_n;
  logic ring_sync_rst_n;
  logic top_reset_copy;
  logic [BANKS-1:0] bank_reset_copy;
  logic tracker_reset_copy;
  logic top_rst_n;
  logic [BANKS-1:0] bank_rst_n;
  logic tracker_rst_n;

  logic [BANKS-1:0]                     bank_req_valid;
  logic [BANK_REQ_BITS-1:0]             bank_req_data;
  logic [BANKS-1:0]                     bank_req_credit;
  logic [BANKS-1:0]                     bank_rsp_valid;
  logic [BANKS-1:0][RSP_BITS-1:0]       bank_rsp_data;
  logic [BANKS-1:0]                     bank_rsp_credit;
  logic [BANKS-1:0]                     bank_msg_valid;
  logic [BANKS-1:0][BANK_MSG_BITS-1:0]  bank_msg_data;
  logic [BANKS-1:0]                     bank_token_valid;
  logic [BANKS-1:0][TRACKER_BITS-1:0]   bank_token_entry;
  logic [BANKS-1:0]                     bank_fill_valid;
  logic [BANKS-1:0][FILL_BITS-1:0]      bank_fill_data;
  logic [BANKS-1:0][1:0]                bank_ecc_inject;
  logic [BANKS-1:0]                     bank_ecc_corrected;
  logic [BANKS-1:0]                     bank_ecc_uncorrectable;
  logic [BANKS-1:0]                     bank_idle;
  logic [BANKS-1:0]                     bank_clearing;
  logic [BANKS-1:0]                     bank_mbist_done;
  logic [BANKS-1:0][3:0]                bank_mbist_pass;

  logic                                 tracker_rsp_valid;
  logic [RSP_BITS-1:0]                  tracker_rsp_data;
  logic [BANK_BITS-1:0]                 tracker_rsp_bank;
  logic                                 tracker_rsp_credit;
  logic [1:0]                           tracker_s2m_dropped;
  logic                                 tracker_idle;
  logic                                 tracker_mbist_done;
  logic [1:0]                           tracker_mbist_pass;

  logic [BANKS-1:0]                     station_req_credit;
  logic [BANKS-1:0]                     station_ecc_corrected;
  logic [BANKS-1:0]                     station_ecc_uncorrectable;
  logic [BANKS-1:0]                     station_bank_idle;
  logic [BANKS-1:0]                     station_clearing;
  logic [BANKS-1:0]                     station_bank_done;
  logic [BANKS-1:0][3:0]                station_bank_pass;
  logic [1:0]                           station_s2m_dropped;
  logic                                 station_tracker_idle;
  logic                                 station_tracker_done;
  logic [1:0]                           station_tracker_pass;

  logic                                 error_valid;
  logic [HOST_TAG_BITS-1:0]             error_host_tag;
  logic [CLUSTER_BITS-1:0]              error_cluster;
  logic [3:0]                           error_status;
  logic                                 error_credit;
  logic                                 interleave_busy;
  logic                                 merge_empty;

  logic [WINDOW_BITS-1:0]               window_base;
  logic                                 window_clear;
  logic                                 clear_start;
  logic                                 requests_enabled;
  logic                                 mbist_start;
  logic                                 bist_start;
  logic [2:0]                           bist_state;
  logic                                 bist_passed;
  logic [MBIST_SRAMS-1:0]               bist_done;
  logic [MBIST_SRAMS-1:0]               bist_pass;
  logic [15:0]                          bist_cycles;

  logic                                 ring_request_valid;
  logic                                 ring_request_write;
  logic [7:0]                           ring_request_address;
  logic [31:0]                          ring_request_data;
  logic                                 ring_response_valid;
  logic [1:0]                           ring_response_status;
  logic [31:0]                          ring_response_data;
  logic                                 access_valid;
  logic                                 access_write;
  logic [7:0]                           access_address;
  logic [31:0]                          access_data;
  logic [1:0]                           access_status;
  logic [31:0]                          access_read_data;

  // reset synchronizers
  dir_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_sync_rst_n)
  );

  dir_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (ring_sync_rst_n)
  );

  // one reset copy for the top and one for each partition, kept apart so
  // that each can be placed next to its load
  (* keep *)
  always_ff @(posedge core_clk) begin
    top_reset_copy <= core_sync_rst_n;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_reset
    (* keep *)
    always_ff @(posedge core_clk) begin
      bank_reset_copy[b] <= core_sync_rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    tracker_reset_copy <= core_sync_rst_n;
  end

  // A reset reaches every copy's load at once through the synchronizer, so no
  // register runs on the copy's unknown power-up value for the first edge.
  // Release still comes from the copy, one edge after the synchronizer.
  assign top_rst_n     = top_reset_copy & core_sync_rst_n;
  assign bank_rst_n    = bank_reset_copy & {BANKS{core_sync_rst_n}};
  assign tracker_rst_n = tracker_reset_copy & core_sync_rst_n;

  // stations for partition outputs read by the top
  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      station_req_credit        <= '0;
      station_ecc_corrected     <= '0;
      station_ecc_uncorrectable <= '0;
      station_s2m_dropped       <= '0;
    end else begin
      station_req_credit        <= bank_req_credit;
      station_ecc_corrected     <= bank_ecc_corrected;
      station_ecc_uncorrectable <= bank_ecc_uncorrectable;
      station_s2m_dropped       <= tracker_s2m_dropped;
    end
  end

  always_ff @(posedge core_clk) begin
    station_bank_idle    <= bank_idle;
    station_clearing     <= bank_clearing;
    station_bank_done    <= bank_mbist_done;
    station_bank_pass    <= bank_mbist_pass;
    station_tracker_idle <= tracker_idle;
    station_tracker_done <= tracker_mbist_done;
    station_tracker_pass <= tracker_mbist_pass;
  end

  // host request interleave
  dir_interleave u_interleave (
    .clk              (core_clk),
    .rst_n            (top_rst_n),
    .port_rst_n       (core_sync_rst_n),
    .ha_req_valid     (ha_req_valid),
    .ha_req_data      (ha_req_data),
    .ha_req_ready     (ha_req_ready),
    .requests_enabled (requests_enabled),
    .window_base      (window_base),
    .bank_req_valid   (bank_req_valid),
    .bank_req_data    (bank_req_data),
    .bank_req_credit  (station_req_credit),
    .error_valid      (error_valid),
    .error_host_tag   (error_host_tag),
    .error_cluster    (error_cluster),
    .error_status     (error_status),
    .error_credit     (error_credit),
    .busy             (interleave_busy)
  );

  // response merge
  dir_merge u_merge (
    .clk                (core_clk),
    .rst_n              (top_rst_n),
    .port_rst_n         (core_sync_rst_n),
    .scan_en            (scan_en),
    .bank_rsp_valid     (bank_rsp_valid),
    .bank_rsp_data      (bank_rsp_data),
    .bank_rsp_credit    (bank_rsp_credit),
    .tracker_rsp_valid  (tracker_rsp_valid),
    .tracker_rsp_data   (tracker_rsp_data),
    .tracker_rsp_bank   (tracker_rsp_bank),
    .tracker_rsp_credit (tracker_rsp_credit),
    .error_valid        (error_valid),
    .error_host_tag     (error_host_tag),
    .error_cluster      (error_cluster),
    .error_status       (error_status),
    .error_credit       (error_credit),
    .ha_rsp_valid       (ha_rsp_valid),
    .ha_rsp_data        (ha_rsp_data),
    .ha_rsp_credit      (ha_rsp_credit),
    .empty              (merge_empty)
  );

  // register ring
  dir_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_sync_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request_valid   (ring_request_valid),
    .request_write   (ring_request_write),
    .request_address (ring_request_address),
    .request_data    (ring_request_data),
    .response_valid  (ring_response_valid),
    .response_status (ring_response_status),
    .response_data   (ring_response_data)
  );

  dir_reg_crossing u_reg_crossing (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_sync_rst_n),
    .request_valid    (ring_request_valid),
    .request_write    (ring_request_write),
    .request_address  (ring_request_address),
    .request_data     (ring_request_data),
    .response_valid   (ring_response_valid),
    .response_status  (ring_response_status),
    .response_data    (ring_response_data),
    .core_clk         (core_clk),
    .core_rst_n       (top_rst_n),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_status    (access_status),
    .access_read_data (access_read_data)
  );

  // configuration and status registers
  dir_regs u_regs (
    .clk                    (core_clk),
    .rst_n                  (top_rst_n),
    .access_valid           (access_valid),
    .access_write           (access_write),
    .access_address         (access_address),
    .access_data            (access_data),
    .access_status          (access_status),
    .access_read_data       (access_read_data),
    .ha_req_ready           (ha_req_ready),
    .bank_clearing          (station_clearing),
    .bank_idle              (station_bank_idle),
    .tracker_idle           (station_tracker_idle),
    .bank_ecc_corrected     (station_ecc_corrected),
    .bank_ecc_uncorrectable (station_ecc_uncorrectable),
    .s2m_dropped            (station_s2m_dropped),
    .request_error          (error_valid),
    .bist_state             (bist_state),
    .bist_passed            (bist_passed),
    .bist_done              (bist_done),
    .bist_pass              (bist_pass),
    .bist_cycles            (bist_cycles),
    .bist_start             (bist_start),
    .window_base            (window_base),
    .window_clear           (window_clear),
    .ecc_inject             (bank_ecc_inject)
  );

  // memory test sequencer
  dir_bist_seq u_bist_seq (
    .clk              (core_clk),
    .rst_n            (top_rst_n),
    .start            (bist_start),
    .window_clear     (window_clear),
    .bank_idle        (station_bank_idle),
    .bank_clearing    (station_clearing),
    .tracker_idle     (station_tracker_idle),
    .merge_empty      (merge_empty),
    .interleave_busy  (interleave_busy),
    .bank_done        (station_bank_done),
    .bank_pass        (station_bank_pass),
    .tracker_done     (station_tracker_done),
    .tracker_pass     (station_tracker_pass),
    .mbist_start      (mbist_start),
    .clear_start      (clear_start),
    .requests_enabled (requests_enabled),
    .state            (bist_state),
    .passed           (bist_passed),
    .done_bits        (bist_done),
    .pass_bits        (bist_pass),
    .cycles           (bist_cycles)
  );

  // directory banks
  dir_bank u_bank0 (
    .core_clk          (core_clk),
    .core_rst_n        (bank_rst_n[0]),
    .req_valid         (bank_req_valid[0]),
    .req_data          (bank_req_data),
    .req_credit        (bank_req_credit[0]),
    .rsp_valid         (bank_rsp_valid[0]),
    .rsp_data          (bank_rsp_data[0]),
    .rsp_credit        (bank_rsp_credit[0]),
    .msg_valid         (bank_msg_valid[0]),
    .msg_data          (bank_msg_data[0]),
    .token_valid       (bank_token_valid[0]),
    .token_entry       (bank_token_entry[0]),
    .fill_valid        (bank_fill_valid[0]),
    .fill_data         (bank_fill_data[0]),
    .ecc_inject        (bank_ecc_inject[0]),
    .ecc_corrected     (bank_ecc_corrected[0]),
    .ecc_uncorrectable (bank_ecc_uncorrectable[0]),
    .idle              (bank_idle[0]),
    .clearing          (bank_clearing[0]),
    .clear_start       (clear_start),
    .mbist_start       (mbist_start),
    .mbist_done        (bank_mbist_done[0]),
    .mbist_pass        (bank_mbist_pass[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[BANK0_CHAIN +: BANK_SCAN_CHAINS]),
    .scan_out          (scan_out[BANK0_CHAIN +: BANK_SCAN_CHAINS])
  );

  dir_bank u_bank1 (
    .core_clk          (core_clk),
    .core_rst_n        (bank_rst_n[1]),
    .req_valid         (bank_req_valid[1]),
    .req_data          (bank_req_data),
    .req_credit        (bank_req_credit[1]),
    .rsp_valid         (bank_rsp_valid[1]),
    .rsp_data          (bank_rsp_data[1]),
    .rsp_credit        (bank_rsp_credit[1]),
    .msg_valid         (bank_msg_valid[1]),
    .msg_data          (bank_msg_data[1]),
    .token_valid       (bank_token_valid[1]),
    .token_entry       (bank_token_entry[1]),
    .fill_valid        (bank_fill_valid[1]),
    .fill_data         (bank_fill_data[1]),
    .ecc_inject        (bank_ecc_inject[1]),
    .ecc_corrected     (bank_ecc_corrected[1]),
    .ecc_uncorrectable (bank_ecc_uncorrectable[1]),
    .idle              (bank_idle[1]),
    .clearing          (bank_clearing[1]),
    .clear_start       (clear_start),
    .mbist_start       (mbist_start),
    .mbist_done        (bank_mbist_done[1]),
    .mbist_pass        (bank_mbist_pass[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[BANK1_CHAIN +: BANK_SCAN_CHAINS]),
    .scan_out          (scan_out[BANK1_CHAIN +: BANK_SCAN_CHAINS])
  );

  dir_bank u_bank2 (
    .core_clk          (core_clk),
    .core_rst_n        (bank_rst_n[2]),
    .req_valid         (bank_req_valid[2]),
    .req_data          (bank_req_data),
    .req_credit        (bank_req_credit[2]),
    .rsp_valid         (bank_rsp_valid[2]),
    .rsp_data          (bank_rsp_data[2]),
    .rsp_credit        (bank_rsp_credit[2]),
    .msg_valid         (bank_msg_valid[2]),
    .msg_data          (bank_msg_data[2]),
    .token_valid       (bank_token_valid[2]),
    .token_entry       (bank_token_entry[2]),
    .fill_valid        (bank_fill_valid[2]),
    .fill_data         (bank_fill_data[2]),
    .ecc_inject        (bank_ecc_inject[2]),
    .ecc_corrected     (bank_ecc_corrected[2]),
    .ecc_uncorrectable (bank_ecc_uncorrectable[2]),
    .idle              (bank_idle[2]),
    .clearing          (bank_clearing[2]),
    .clear_start       (clear_start),
    .mbist_start       (mbist_start),
    .mbist_done        (bank_mbist_done[2]),
    .mbist_pass        (bank_mbist_pass[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[BANK2_CHAIN +: BANK_SCAN_CHAINS]),
    .scan_out          (scan_out[BANK2_CHAIN +: BANK_SCAN_CHAINS])
  );

  dir_bank u_bank3 (
    .core_clk          (core_clk),
    .core_rst_n        (bank_rst_n[3]),
    .req_valid         (bank_req_valid[3]),
    .req_data          (bank_req_data),
    .req_credit        (bank_req_credit[3]),
    .rsp_valid         (bank_rsp_valid[3]),
    .rsp_data          (bank_rsp_data[3]),
    .rsp_credit        (bank_rsp_credit[3]),
    .msg_valid         (bank_msg_valid[3]),
    .msg_data          (bank_msg_data[3]),
    .token_valid       (bank_token_valid[3]),
    .token_entry       (bank_token_entry[3]),
    .fill_valid        (bank_fill_valid[3]),
    .fill_data         (bank_fill_data[3]),
    .ecc_inject        (bank_ecc_inject[3]),
    .ecc_corrected     (bank_ecc_corrected[3]),
    .ecc_uncorrectable (bank_ecc_uncorrectable[3]),
    .idle              (bank_idle[3]),
    .clearing          (bank_clearing[3]),
    .clear_start       (clear_start),
    .mbist_start       (mbist_start),
    .mbist_done        (bank_mbist_done[3]),
    .mbist_pass        (bank_mbist_pass[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[BANK3_CHAIN +: BANK_SCAN_CHAINS]),
    .scan_out          (scan_out[BANK3_CHAIN +: BANK_SCAN_CHAINS])
  );

  // request tracker
  dir_tracker u_tracker (
    .core_clk           (core_clk),
    .core_rst_n         (tracker_rst_n),
    .bank0_msg_valid    (bank_msg_valid[0]),
    .bank0_msg_data     (bank_msg_data[0]),
    .bank0_token_valid  (bank_token_valid[0]),
    .bank0_token_entry  (bank_token_entry[0]),
    .bank0_fill_valid   (bank_fill_valid[0]),
    .bank0_fill_data    (bank_fill_data[0]),
    .bank1_msg_valid    (bank_msg_valid[1]),
    .bank1_msg_data     (bank_msg_data[1]),
    .bank1_token_valid  (bank_token_valid[1]),
    .bank1_token_entry  (bank_token_entry[1]),
    .bank1_fill_valid   (bank_fill_valid[1]),
    .bank1_fill_data    (bank_fill_data[1]),
    .bank2_msg_valid    (bank_msg_valid[2]),
    .bank2_msg_data     (bank_msg_data[2]),
    .bank2_token_valid  (bank_token_valid[2]),
    .bank2_token_entry  (bank_token_entry[2]),
    .bank2_fill_valid   (bank_fill_valid[2]),
    .bank2_fill_data    (bank_fill_data[2]),
    .bank3_msg_valid    (bank_msg_valid[3]),
    .bank3_msg_data     (bank_msg_data[3]),
    .bank3_token_valid  (bank_token_valid[3]),
    .bank3_token_entry  (bank_token_entry[3]),
    .bank3_fill_valid   (bank_fill_valid[3]),
    .bank3_fill_data    (bank_fill_data[3]),
    .rsp_valid          (tracker_rsp_valid),
    .rsp_data           (tracker_rsp_data),
    .rsp_bank           (tracker_rsp_bank),
    .rsp_credit         (tracker_rsp_credit),
    .cxl_m2s_req_valid  (cxl_m2s_req_valid),
    .cxl_m2s_req_data   (cxl_m2s_req_data),
    .cxl_m2s_req_credit (cxl_m2s_req_credit),
    .cxl_s2m_ndr_valid  (cxl_s2m_ndr_valid),
    .cxl_s2m_ndr_data   (cxl_s2m_ndr_data),
    .cxl_s2m_drs_valid  (cxl_s2m_drs_valid),
    .cxl_s2m_drs_data   (cxl_s2m_drs_data),
    .window_base        (window_base),
    .s2m_dropped        (tracker_s2m_dropped),
    .idle               (tracker_idle),
    .mbist_start        (mbist_start),
    .mbist_done         (tracker_mbist_done),
    .mbist_pass         (tracker_mbist_pass),
    .scan_en            (scan_en),
    .scan_in            (scan_in[TRACKER_CHAIN +: TRACKER_SCAN_CHAINS]),
    .scan_out           (scan_out[TRACKER_CHAIN +: TRACKER_SCAN_CHAINS])
  );

  assign scan_out[CORE_CHAIN +: TOP_CORE_SCAN_CHAINS] = '0;
  assign scan_out[RING_CHAIN +: TOP_RING_SCAN_CHAINS] = '0;

endmodule
