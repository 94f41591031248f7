module dir_regs
  import dir_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          access_valid,
  input  logic                          access_write,
  input  logic [7:0]                    access_address,
  input  logic [31:0]                   access_data,
  output logic [1:0]                    access_status,
  output logic [31:0]                   access_read_data,

  input  logic                          ha_req_ready,
  input  logic [BANKS-1:0]              bank_clearing,
  input  logic [BANKS-1:0]              bank_idle,
  input  logic                          tracker_idle,
  input  logic [BANKS-1:0]              bank_ecc_corrected,
  input  logic [BANKS-1:0]              bank_ecc_uncorrectable,
  input  logic [1:0]                    s2m_dropped,
  input  logic                          request_error,

  input  logic [2:0]                    bist_state,
  input  logic                          bist_passed,
  input  logic [MBIST_SRAMS-1:0]        bist_done,
  input  logic [MBIST_SRAMS-1:0]        bist_pass,
  input  logic [15:0]                   bist_cycles,
  output logic                          bist_start,

  output logic [WINDOW_BITS-1:0]        window_base,
  output logic                          window_clear,
  output logic [BANKS-1:0][1:0]         ecc_inject
);

  logic        write_enable;
  logic [3:0]  inject_field;
  logic [15:0] ecc_corrected_count;
  logic [15:0] ecc_uncorrectable_count;
  logic [15:0] s2m_dropped_count;
  logic [15:0] request_error_count;

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [2:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(increment);
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  function automatic logic [2:0] pulses(input logic [BANKS-1:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  assign write_enable = access_valid && access_write;
  assign bist_start   = write_enable && access_address == REG_BIST_CONTROL && access_data[0];

  // window base
  // The entries' tags hold no window bits, so a write that changes the base
  // clears the directory.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_base  <= '0;
      window_clear <= 1'b0;
    end else begin
      window_clear <= write_enable && access_address == REG_WINDOW_BASE
                   && access_data[WINDOW_BITS-1:0] != window_base;
      if (write_enable && access_address == REG_WINDOW_BASE) begin
        window_base <= access_data[WINDOW_BITS-1:0];
      end
    end
  end

  // error injection, armed for one cycle and then cleared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_field <= '0;
      ecc_inject   <= '0;
    end else begin
      ecc_inject <= '0;
      if (write_enable && access_address == REG_ECC_INJECT) begin
        inject_field <= access_data[3:0];
      end else if (inject_field[1:0] != '0) begin
        ecc_inject[inject_field[3:2]] <= inject_field[1:0];
        inject_field <= '0;
      end
    end
  end

  // event counters, cleared by any write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected_count     <= '0;
      ecc_uncorrectable_count <= '0;
      s2m_dropped_count       <= '0;
      request_error_count     <= '0;
    end else begin
      if (write_enable && access_address == REG_ECC_CORRECTED) begin
        ecc_corrected_count <= '0;
      end else begin
        ecc_corrected_count <= saturating_add(ecc_corrected_count, pulses(bank_ecc_corrected));
      end

      if (write_enable && access_address == REG_ECC_UNCORRECTABLE) begin
        ecc_uncorrectable_count <= '0;
      end else begin
        ecc_uncorrectable_count <= saturating_add(ecc_uncorrectable_count, pulses(bank_ecc_uncorrectable));
      end

      if (write_enable && access_address == REG_S2M_DROPPED) begin
        s2m_dropped_count <= '0;
      end else begin
        s2m_dropped_count <= saturating_add(s2m_dropped_count, 3'(s2m_dropped));
      end

      if (write_enable && access_address == REG_REQUEST_ERRORS) begin
        request_error_count <= '0;
      end else begin
        request_error_count <= saturating_add(request_error_count, 3'(request_error));
      end
    end
  end

  // read and write answers
  always_comb begin
    access_status    = RING_OK;
    access_read_data = '0;
    case (access_address)
      REG_ID:                access_read_data = ID_VALUE;
      REG_WINDOW_BASE:       access_read_data = 32'(window_base);
      REG_ECC_INJECT:        access_read_data = 32'(inject_field);
      REG_STATUS:            access_read_data = {28'd0, &bank_idle, tracker_idle, |bank_clearing, ha_req_ready};
      REG_ECC_CORRECTED:     access_read_data = 32'(ecc_corrected_count);
      REG_ECC_UNCORRECTABLE: access_read_data = 32'(ecc_uncorrectable_count);
      REG_S2M_DROPPED:       access_read_data = 32'(s2m_dropped_count);
      REG_REQUEST_ERRORS:    access_read_data = 32'(request_error_count);
      REG_BIST_CONTROL:      access_read_data = '0;
      REG_BIST_STATUS:       access_read_data = {27'd0, bist_passed, 1'b0, bist_state};
      REG_BIST_DONE:         access_read_data = 32'(bist_done);
      REG_BIST_PASS:         access_read_data = 32'(bist_pass);
      REG_BIST_CYCLES:       access_read_data = 32'(bist_cycles);
      default:               access_status = RING_BAD_ADDRESS;
    endcase
    if (access_write) begin
      access_read_data = access_data;
    end
  end

endmodule
