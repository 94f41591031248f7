module dir_bist_seq
  import dir_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       start,
  input  logic                       window_clear,
  input  logic [BANKS-1:0]           bank_idle,
  input  logic [BANKS-1:0]           bank_clearing,
  input  logic                       tracker_idle,
  input  logic                       merge_empty,
  input  logic                       interleave_busy,

  input  logic [BANKS-1:0]           bank_done,
  input  logic [BANKS-1:0][3:0]      bank_pass,
  input  logic                       tracker_done,
  input  logic [1:0]                 tracker_pass,

  output logic                       mbist_start,
  output logic                       clear_start,
  output logic                       requests_enabled,
  output logic [2:0]                 state,
  output logic                       passed,
  output logic [MBIST_SRAMS-1:0]     done_bits,
  output logic [MBIST_SRAMS-1:0]     pass_bits,
  output logic [15:0]                cycles
);

  localparam logic [2:0] BIST_IDLE     = 3'd0;
  localparam logic [2:0] BIST_DRAINING = 3'd1;
  localparam logic [2:0] BIST_RUNNING  = 3'd2;
  localparam logic [2:0] BIST_CLEARING = 3'd3;
  localparam logic [2:0] BIST_DONE     = 3'd4;

  logic [BANKS-1:0]       clear_seen;
  logic                   cleared;
  logic                   drained;
  logic [3:0]             drain_count;
  logic                   settled;
  logic                   all_done;
  logic [MBIST_SRAMS-1:0] done_now;
  logic [MBIST_SRAMS-1:0] pass_now;
  logic [2:0]             state_next;

  // status of each SRAM, bit 4 * b + k for SRAM k of bank b
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_status
    assign done_now[4*b +: 4] = {4{bank_done[b]}};
    assign pass_now[4*b +: 4] = bank_pass[b] & {4{bank_done[b]}};
  end

  assign done_now[MBIST_PAYLOAD]     = tracker_done;
  assign done_now[MBIST_EVICT_QUEUE] = tracker_done;
  assign pass_now[MBIST_PAYLOAD]     = tracker_pass[0] && tracker_done;
  assign pass_now[MBIST_EVICT_QUEUE] = tracker_pass[1] && tracker_done;

  assign all_done = &bank_done && tracker_done;

  // a transfer between partitions can hide from every idle flag for a cycle
  // or two, so the drain counts sixteen quiet cycles in a row
  assign drained = &bank_idle && tracker_idle && merge_empty && !interleave_busy;

  // done flags from the previous run stay high until the new start has
  // reached the partitions, so they are read only after sixteen cycles
  assign settled = cycles[15:4] != '0;

  always_comb begin
    state_next = state;
    case (state)
      BIST_IDLE, BIST_DONE: begin
        if (start) begin
          state_next = BIST_DRAINING;
        end
      end
      BIST_DRAINING: begin
        if (drained && drain_count == '1) begin
          state_next = BIST_RUNNING;
        end
      end
      BIST_RUNNING: begin
        if (settled && all_done) begin
          state_next = BIST_DONE;
        end else if (|bank_clearing) begin
          state_next = BIST_CLEARING;
        end
      end
      BIST_CLEARING: begin
        if (settled && all_done) begin
          state_next = BIST_DONE;
        end
      end
      default: begin
        state_next = BIST_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= BIST_IDLE;
      drain_count <= '0;
      mbist_start <= 1'b0;
      cycles      <= '0;
      done_bits   <= '0;
      pass_bits   <= '0;
      passed      <= 1'b0;
    end else begin
      state       <= state_next;
      mbist_start <= state == BIST_DRAINING && state_next == BIST_RUNNING;

      if (state == BIST_DRAINING && drained) begin
        drain_count <= drain_count + 1'b1;
      end else begin
        drain_count <= '0;
      end

      if (state_next == BIST_DRAINING && state != BIST_DRAINING) begin
        cycles    <= '0;
        done_bits <= '0;
        pass_bits <= '0;
        passed    <= 1'b0;
      end else if (state == BIST_RUNNING || state == BIST_CLEARING) begin
        if (cycles != '1) begin
          cycles <= cycles + 1'b1;
        end
        if (settled) begin
          done_bits <= done_now;
          pass_bits <= pass_now;
        end
        passed <= state_next == BIST_DONE && &pass_now;
      end
    end
  end

  // hold ready low until every bank has been seen clearing after reset or a
  // window base change and has finished, and for a whole memory test, taking
  // the enable from the next state so that ready falls with the start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_start <= 1'b0;
      clear_seen  <= '0;
      cleared     <= 1'b0;
    end else begin
      clear_start <= window_clear;
      if (window_clear) begin
        clear_seen <= '0;
        cleared    <= 1'b0;
      end else begin
        clear_seen <= clear_seen | bank_clearing;
        cleared    <= cleared || (&clear_seen && !(|bank_clearing));
      end
    end
  end

  assign requests_enabled = cleared
                         && !window_clear
                         && (state_next == BIST_IDLE || state_next == BIST_DONE)
                         && !(|bank_clearing);

endmodule
