module dir_ring_node
  import dir_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  output logic        request_valid,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,

  input  logic        response_valid,
  input  logic [1:0]  response_status,
  input  logic [31:0] response_data
);

  logic        active;
  logic        in_valid;
  logic [47:0] in_data;

  logic [3:0]  hop_count;
  logic [1:0]  command;
  logic [7:0]  address;
  logic [31:0] data;
  logic        is_request;
  logic        for_node;
  logic        take;
  logic        answer_busy;
  logic        slot_free;
  logic        send_response;

  logic        holding;
  logic        response_ready;
  logic [7:0]  held_address;
  logic [1:0]  held_status;
  logic [31:0] held_data;

  logic [47:0] passed_request;
  logic        out_valid_next;
  logic [47:0] out_data_next;

  // ring_in port register without reset, so a packet sampled in reset is
  // dropped by active, which rises one cycle after the reset ends
  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data  <= ring_in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  // packet decode
  assign hop_count = in_data[47:44];
  assign command   = in_data[43:42];
  assign address   = in_data[39:32];
  assign data      = in_data[31:0];

  assign is_request    = command == RING_READ || command == RING_WRITE;
  assign for_node      = active && in_valid && is_request && hop_count == '0;
  assign take          = for_node && !holding;
  assign answer_busy   = for_node && holding;
  assign slot_free     = !(active && in_valid) || take;
  assign send_response = slot_free && response_ready;

  // request to the register crossing
  assign request_valid   = take;
  assign request_write   = command == RING_WRITE;
  assign request_address = address;
  assign request_data    = data;

  // one request in progress, from take until its response has left
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      holding        <= 1'b0;
      response_ready <= 1'b0;
    end else begin
      if (take) begin
        holding <= 1'b1;
      end else if (send_response) begin
        holding <= 1'b0;
      end
      if (response_valid) begin
        response_ready <= 1'b1;
      end else if (send_response) begin
        response_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      held_address <= address;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (response_valid) begin
      held_status <= response_status;
      held_data   <= response_data;
    end
  end

  // outgoing slot
  assign passed_request = {hop_count - 1'b1, in_data[43:0]};

  always_comb begin
    out_valid_next = send_response || (active && in_valid && !take);
    if (send_response) begin
      out_data_next = {4'd0, RING_RESPONSE, held_status, held_address, held_data};
    end else if (answer_busy) begin
      out_data_next = {4'd0, RING_RESPONSE, RING_BUSY, address, data};
    end else if (is_request) begin
      out_data_next = passed_request;
    end else begin
      out_data_next = in_data;
    end
  end

  // ring_out port register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= out_valid_next;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= out_data_next;
  end

  // checks
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n) begin
      assert (!(response_valid && !holding));
    end
  end

endmodule
