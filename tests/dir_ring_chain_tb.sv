module dir_ring_chain_tb;

  import dir_pkg::*;

  logic        ring_clk;
  logic        ring_rst_n;
  logic        in_valid;
  logic [47:0] in_data;
  logic        middle_valid;
  logic [47:0] middle_data;
  logic        out_valid;
  logic [47:0] out_data;

  logic        request_valid [2];
  logic        request_write [2];
  logic [7:0]  request_address [2];
  logic [31:0] request_data [2];
  logic        response_valid [2];
  logic [1:0]  response_status [2];
  logic [31:0] response_data [2];

  int unsigned failures;
  int unsigned ring_cycle;

  dir_ring_node u_first (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (in_valid),
    .ring_in_data    (in_data),
    .ring_out_valid  (middle_valid),
    .ring_out_data   (middle_data),
    .request_valid   (request_valid[0]),
    .request_write   (request_write[0]),
    .request_address (request_address[0]),
    .request_data    (request_data[0]),
    .response_valid  (response_valid[0]),
    .response_status (response_status[0]),
    .response_data   (response_data[0])
  );

  dir_ring_node u_second (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (middle_valid),
    .ring_in_data    (middle_data),
    .ring_out_valid  (out_valid),
    .ring_out_data   (out_data),
    .request_valid   (request_valid[1]),
    .request_write   (request_write[1]),
    .request_address (request_address[1]),
    .request_data    (request_data[1]),
    .response_valid  (response_valid[1]),
    .response_status (response_status[1]),
    .response_data   (response_data[1])
  );

  initial begin
    ring_clk = 1'b0;
    forever begin
      #2.5;
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at ring cycle %0d: %s", ring_cycle, message);
  endfunction

  // register side of each node: answers a new request after a few cycles with data that names the node
  for (genvar n = 0; n < 2; n++) begin : g_registers
    logic       busy;
    logic       seen;
    int         delay;
    logic [7:0] address;

    initial begin
      busy = 1'b0;
      seen = 1'b0;
      response_valid[n] = 1'b0;
      response_status[n] = '0;
      response_data[n] = '0;
    end

    always @(posedge ring_clk) begin
      response_valid[n] <= 1'b0;
      if (request_valid[n] && !seen && !busy) begin
        busy = 1'b1;
        delay = 6 + 3 * n;
        address = request_address[n];
      end
      seen = request_valid[n];
      if (busy) begin
        delay--;
        if (delay == 0) begin
          busy = 1'b0;
          response_valid[n] <= 1'b1;
          response_status[n] <= address == 8'hee ? RING_BAD_ADDRESS : RING_OK;
          response_data[n] <= {8'ha0 + 8'(n), 16'd0, address};
        end
      end
    end
  end

  // ring master
  logic [47:0] sent [$];
  logic [47:0] seen_out [$];

  function automatic logic [47:0] packet(int hop, logic [1:0] command, logic [7:0] address, logic [31:0] data);
    return {hop[3:0], command, RING_OK, address, data};
  endfunction

  task automatic send(logic [47:0] value);
    @(negedge ring_clk);
    in_valid = 1'b1;
    in_data = value;
    @(negedge ring_clk);
    in_valid = 1'b0;
  endtask

  always @(posedge ring_clk) begin
    if (ring_rst_n && out_valid) begin
      seen_out.push_back(out_data);
    end
  end

  task automatic expect_out(logic [47:0] value, logic [47:0] mask, string what);
    int waited;
    waited = 0;
    while (waited < 200) begin
      foreach (seen_out[i]) begin
        if ((seen_out[i] & mask) == (value & mask)) begin
          seen_out.delete(i);
          return;
        end
      end
      @(negedge ring_clk);
      waited++;
    end
    fail($sformatf("%s: no packet %h (mask %h) left the second node", what, value, mask));
  endtask

  task automatic expect_quiet(string what);
    repeat (40) @(negedge ring_clk);
    if (seen_out.size() != 0) begin
      fail($sformatf("%s: unexpected packet %h", what, seen_out[0]));
      seen_out.delete();
    end
  endtask

  initial begin
    ring_cycle = 0;
    failures = 0;
    in_valid = 1'b0;
    in_data = '0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    // a response of the first node passes the second unchanged
    send(packet(0, RING_READ, 8'h03, '0));
    expect_out({4'd0, RING_RESPONSE, RING_OK, 8'h03, 32'ha000_0003}, '1, "first node read");
    expect_quiet("first node read");

    // a request for the second node passes the first with its hop count lowered
    send(packet(1, RING_WRITE, 8'h04, 32'h1234_5678));
    expect_out({4'd0, RING_RESPONSE, RING_OK, 8'h04, 32'ha100_0004}, '1, "second node write");
    expect_quiet("second node write");

    // a request for neither passes both
    send(packet(5, RING_READ, 8'h05, 32'h5555_0000));
    expect_out(packet(3, RING_READ, 8'h05, 32'h5555_0000), '1, "request for a later node");
    send(packet(0, 2'd3, 8'h06, 32'h6666_0000));
    expect_out(packet(0, 2'd3, 8'h06, 32'h6666_0000), '1, "reserved command");
    expect_quiet("packets for later nodes");

    // one request for each node in back-to-back slots
    @(negedge ring_clk);
    in_valid = 1'b1;
    in_data = packet(0, RING_READ, 8'h07, '0);
    @(negedge ring_clk);
    in_data = packet(1, RING_READ, 8'h08, '0);
    @(negedge ring_clk);
    in_valid = 1'b0;
    expect_out({4'd0, RING_RESPONSE, RING_OK, 8'h07, 32'ha000_0007}, '1, "first of two");
    expect_out({4'd0, RING_RESPONSE, RING_OK, 8'h08, 32'ha100_0008}, '1, "second of two");
    expect_quiet("two requests");

    // a second request for the second node while it is busy is answered busy, and the first one passes
    @(negedge ring_clk);
    in_valid = 1'b1;
    in_data = packet(1, RING_READ, 8'h09, '0);
    @(negedge ring_clk);
    in_data = packet(1, RING_READ, 8'h0a, '0);
    @(negedge ring_clk);
    in_valid = 1'b0;
    expect_out({4'd0, RING_RESPONSE, RING_BUSY, 8'h0a, 32'h0}, 48'hffff_0000_0000, "busy answer");
    expect_out({4'd0, RING_RESPONSE, RING_OK, 8'h09, 32'ha100_0009}, '1, "request beside a busy one");
    expect_quiet("busy answer");

    // status of an unknown register
    send(packet(1, RING_READ, 8'hee, '0));
    expect_out({4'd0, RING_RESPONSE, RING_BAD_ADDRESS, 8'hee, 32'ha100_00ee}, '1, "unknown register");
    expect_quiet("unknown register");

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100000;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
