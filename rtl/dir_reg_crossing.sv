module dir_reg_crossing (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic        response_valid,
  output logic [1:0]  response_status,
  output logic [31:0] response_data,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_data,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_read_data
);

  typedef enum logic [1:0] {
    HANDSHAKE_IDLE,
    HANDSHAKE_REQUEST,
    HANDSHAKE_RETURN
  } ring_phase_t;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_RUN,
    ACCESS_ANSWER
  } core_phase_t;

  ring_phase_t ring_phase;
  logic [1:0]  ring_settle;
  logic        pending;
  logic        ring_request;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic        acknowledge_synced;

  core_phase_t core_phase;
  logic [3:0]  core_settle;
  logic        acknowledge;
  logic        request_synced;
  logic [1:0]  answer_status;
  logic [31:0] answer_data;

  // ring side: hold the request until the core has taken it
  always_ff @(posedge ring_clk) begin
    if (request_valid) begin
      held_write   <= request_write;
      held_address <= request_address;
      held_data    <= request_data;
    end
  end

  dir_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_synced)
  );

  // after a ring reset the acknowledge synchronizer reads low until it has
  // refilled, so the return phase waits out the settle count before it
  // trusts a low acknowledge
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_phase   <= HANDSHAKE_RETURN;
      ring_settle  <= '0;
      pending      <= 1'b0;
      ring_request <= 1'b0;
    end else begin
      if (ring_settle != '1) begin
        ring_settle <= ring_settle + 1'b1;
      end

      if (request_valid) begin
        pending <= 1'b1;
      end

      case (ring_phase)
        HANDSHAKE_IDLE: begin
          if (pending) begin
            pending      <= 1'b0;
            ring_request <= 1'b1;
            ring_phase   <= HANDSHAKE_REQUEST;
          end
        end
        HANDSHAKE_REQUEST: begin
          if (acknowledge_synced) begin
            ring_request <= 1'b0;
            ring_phase   <= HANDSHAKE_RETURN;
          end
        end
        default: begin
          if (!acknowledge_synced && ring_settle == '1) begin
            ring_phase <= HANDSHAKE_IDLE;
          end
        end
      endcase
    end
  end

  // the core answer is stable from before the acknowledge rose until the
  // request falls, so it is taken straight from the core registers
  assign response_valid  = ring_phase == HANDSHAKE_REQUEST && acknowledge_synced;
  assign response_status = answer_status;
  assign response_data   = answer_data;

  // core side
  dir_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (ring_request),
    .sync_out (request_synced)
  );

  // the answer registers are rewritten only after the settle count, which is
  // longer than the ring takes to see an acknowledge cut short by a core reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_phase  <= ACCESS_IDLE;
      core_settle <= '0;
      acknowledge <= 1'b0;
    end else begin
      if (core_settle != '1) begin
        core_settle <= core_settle + 1'b1;
      end

      case (core_phase)
        ACCESS_IDLE: begin
          if (request_synced && core_settle == '1) begin
            core_phase <= ACCESS_RUN;
          end
        end
        ACCESS_RUN: begin
          acknowledge <= 1'b1;
          core_phase  <= ACCESS_ANSWER;
        end
        default: begin
          if (!request_synced) begin
            acknowledge <= 1'b0;
            core_phase  <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_phase == ACCESS_IDLE && request_synced && core_settle == '1) begin
      access_write   <= held_write;
      access_address <= held_address;
      access_data    <= held_data;
    end
  end

  assign access_valid = core_phase == ACCESS_RUN;

  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      answer_status <= access_status;
      answer_data   <= access_read_data;
    end
  end

  // checks
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n) begin
      assert (!(request_valid && (pending || ring_phase == HANDSHAKE_REQUEST)));
    end
  end

endmodule
