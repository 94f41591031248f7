module dir_ring_master
  import dir_pkg::*;
  import dir_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data
);

  typedef enum int {PASS, TAKEN, BUSY, DROPPED} expect_t;

  typedef struct packed {
    logic [47:0] packet;
    logic [47:0] mask;
    logic [63:0] sent;
    logic        optional;
    logic        busy;
  } expected_t;

  typedef struct packed {
    logic [47:0] packet;
    int          kind;
  } slot_t;

  slot_t       send_queue [$];
  expected_t   expected [$];
  logic [63:0] ring_cycle;
  int          pass_latency;
  int          reset_edges;
  int          settle;
  logic        waiting;
  logic [7:0]  waiting_address = '0;
  logic        answered;
  logic [47:0] answer = '0;
  int unsigned packets_passed = 0;
  int unsigned busy_answers = 0;

  localparam int MAX_PASS_LATENCY = 8;

  // status of an access that a ring reset abandoned
  localparam logic [1:0] NO_ANSWER = 2'b11;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_cycle = 0;
    pass_latency = -1;
    reset_edges = 0;
    settle = 0;
    waiting = 1'b0;
    answered = 1'b0;
  end

  function automatic logic [47:0] make_packet(int hop, logic [1:0] command, logic [1:0] status,
                                              logic [7:0] address, logic [31:0] data);
    return {hop[3:0], command, status, address, data};
  endfunction

  function automatic logic [47:0] passed_form(logic [47:0] packet);
    if ((packet[43:42] == RING_READ || packet[43:42] == RING_WRITE) && packet[47:44] != 0) begin
      packet[47:44] = packet[47:44] - 1'b1;
    end
    return packet;
  endfunction

  function automatic void expect_out(logic [47:0] packet, logic [47:0] mask, logic busy);
    expected_t entry;
    entry.packet = packet;
    entry.mask = mask;
    entry.sent = ring_cycle;
    entry.optional = settle > 0;
    entry.busy = busy;
    expected.push_back(entry);
  endfunction

  function automatic void check_output(logic [47:0] packet);
    while (expected.size() > 0 && expected[0].optional &&
           (packet & expected[0].mask) != (expected[0].packet & expected[0].mask)) begin
      void'(expected.pop_front());
    end
    if (expected.size() > 0 && (packet & expected[0].mask) == (expected[0].packet & expected[0].mask)) begin
      if (pass_latency < 0) begin
        pass_latency = int'(ring_cycle - expected[0].sent);
      end else if (int'(ring_cycle - expected[0].sent) != pass_latency) begin
        fail($sformatf("ring packet %h left after %0d ring cycles, others after %0d", packet,
                       ring_cycle - expected[0].sent, pass_latency));
      end
      if (expected[0].busy) begin
        busy_answers++;
      end
      packets_passed++;
      void'(expected.pop_front());
    end else if (waiting && packet[47:44] == 0 && packet[43:42] == RING_RESPONSE &&
                 packet[39:32] == waiting_address) begin
      waiting = 1'b0;
      answered = 1'b1;
      answer = packet;
    end else begin
      fail($sformatf("unexpected ring packet %h", packet));
    end
  endfunction

  // ring slots
  always @(posedge ring_clk) begin
    slot_t slot;
    ring_cycle <= ring_cycle + 1;
    if (!ring_rst_n) begin
      reset_edges++;
      if (ring_out_valid && reset_edges > 2) begin
        fail("ring_out_valid high during ring reset");
      end
      expected.delete();
      waiting = 1'b0;
      settle = 6;
    end else begin
      reset_edges = 0;
      if (ring_out_valid) begin
        check_output(ring_out_data);
      end
      if (expected.size() > 0 && !expected[0].optional && pass_latency < 0 &&
          ring_cycle - expected[0].sent > MAX_PASS_LATENCY) begin
        fail($sformatf("ring packet %h did not pass the node", expected[0].packet));
        void'(expected.pop_front());
      end
      if (expected.size() > 0 && !expected[0].optional && pass_latency >= 0 &&
          ring_cycle - expected[0].sent > pass_latency) begin
        fail($sformatf("ring packet %h did not leave in its slot", expected[0].packet));
        void'(expected.pop_front());
      end
      if (settle > 0) begin
        settle--;
      end
    end

    // next slot
    if (send_queue.size() > 0) begin
      slot = send_queue.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data <= slot.packet;
      if (ring_rst_n) begin
        case (slot.kind)
          PASS: expect_out(passed_form(slot.packet), '1, 1'b0);
          BUSY: expect_out(make_packet(0, RING_RESPONSE, RING_BUSY, slot.packet[39:32], '0),
                           48'hffff_0000_0000, 1'b1);
          TAKEN: begin
            waiting = 1'b1;
            waiting_address = slot.packet[39:32];
            answered = 1'b0;
          end
          default: ;
        endcase
      end
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  task automatic send(logic [47:0] packet, int kind);
    slot_t slot;
    slot.packet = packet;
    slot.kind = kind;
    send_queue.push_back(slot);
  endtask

  task automatic access(logic [1:0] command, logic [7:0] address, logic [31:0] data,
                        output logic [1:0] status, output logic [31:0] value);
    int waited;
    send(make_packet(0, command, RING_OK, address, data), TAKEN);
    waited = 0;
    while (send_queue.size() > 0 || waiting) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 4000) begin
        abort($sformatf("no ring response to the access of register %h", address));
      end
    end
    status = answer[41:40];
    value = answer[31:0];
    if (!answered) begin
      status = NO_ANSWER;
    end
    answered = 1'b0;
  endtask

  task automatic read(logic [7:0] address, output logic [31:0] value);
    logic [1:0] status;
    access(RING_READ, address, '0, status, value);
    if (status != RING_OK) begin
      fail($sformatf("ring read of register %h answered with status %0d", address, status));
    end
  endtask

  task automatic write(logic [7:0] address, logic [31:0] value);
    logic [1:0]  status;
    logic [31:0] echo;
    access(RING_WRITE, address, value, status, echo);
    if (status != RING_OK) begin
      fail($sformatf("ring write of register %h answered with status %0d", address, status));
    end else if (echo != value) begin
      fail($sformatf("ring write of register %h echoed %h, written %h", address, echo, value));
    end
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (send_queue.size() > 0 || expected.size() > 0 || waiting) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 4000) begin
        abort("ring traffic did not drain");
      end
    end
  endtask

endmodule
