module dir_bank_tokens
  import dir_pkg::*;
#(
  parameter int SLOTS     = BANK_TOKENS,
  parameter int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    arrive,
  input  logic [TRACKER_BITS-1:0] arrive_entry,
  input  logic                    take,
  input  logic                    settle,
  input  logic [SLOT_BITS-1:0]    settle_slot,
  input  logic                    settle_keep,
  output logic                    available,
  output logic [SLOT_BITS-1:0]    take_slot,
  output logic [TRACKER_BITS-1:0] take_entry
);

  // a lent token belongs to an operation between select and edge 6
  logic [SLOTS-1:0]                   held;
  logic [SLOTS-1:0]                   lent;
  logic [SLOTS-1:0][TRACKER_BITS-1:0] entries;
  logic [SLOTS-1:0]                   empty_slots;
  logic [SLOT_BITS-1:0]               arrive_slot;

  assign empty_slots = ~held & ~lent;
  assign available   = held != '0;

  always_comb begin
    take_slot   = '0;
    arrive_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (held[i]) begin
        take_slot = SLOT_BITS'(i);
      end
      if (empty_slots[i]) begin
        arrive_slot = SLOT_BITS'(i);
      end
    end
  end

  assign take_entry = entries[take_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      lent <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (arrive && arrive_slot == SLOT_BITS'(i)) begin
          held[i] <= 1'b1;
        end
        if (take && take_slot == SLOT_BITS'(i)) begin
          held[i] <= 1'b0;
          lent[i] <= 1'b1;
        end
        if (settle && settle_slot == SLOT_BITS'(i)) begin
          held[i] <= settle_keep;
          lent[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (arrive && arrive_slot == SLOT_BITS'(i)) begin
        entries[i] <= arrive_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(arrive && empty_slots == '0));
      assert (!(take && !available));
      assert (!(settle && !lent[settle_slot]));
    end
  end

endmodule
