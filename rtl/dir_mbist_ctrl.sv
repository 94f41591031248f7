module dir_mbist_ctrl #(
  parameter int SRAMS     = 4,
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 128
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            start,
  output logic                            test_select,
  output logic                            test_ce,
  output logic                            test_we,
  output logic [ADDR_BITS-1:0]            test_addr,
  output logic [DATA_BITS-1:0]            test_wdata,
  input  logic [SRAMS-1:0][DATA_BITS-1:0] read_data,
  output logic                            done,
  output logic [SRAMS-1:0]                pass
);

  // march elements: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                 running;
  logic                 testing;
  logic [2:0]           element;
  logic                 second_half;
  logic [ADDR_BITS-1:0] address;
  logic                 write_value;
  logic [SRAMS-1:0]     fail;
  logic [2:0]           check_valid;
  logic [2:0]           check_value;

  logic                 has_read;
  logic                 has_write;
  logic                 descending;
  logic                 read_value;
  logic                 issue_write;
  logic                 last_address;
  logic                 element_end;
  logic [2:0]           next_element;
  logic                 next_descending;

  assign has_read        = element != 3'd0;
  assign has_write       = element != LAST_ELEMENT;
  assign descending      = element == 3'd3 || element == 3'd4;
  assign read_value      = element == 3'd2 || element == 3'd4;
  assign issue_write     = !has_read || second_half;
  assign last_address    = descending ? address == '0 : address == '1;
  assign element_end     = last_address && (issue_write || !has_write);
  assign next_element    = element + 3'd1;
  assign next_descending = next_element == 3'd3 || next_element == 3'd4;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      element     <= '0;
      second_half <= 1'b0;
      address     <= '0;
    end else if (start) begin
      running     <= 1'b1;
      element     <= '0;
      second_half <= 1'b0;
      address     <= '0;
    end else if (running) begin
      if (has_read && has_write && !second_half) begin
        second_half <= 1'b1;
      end else begin
        second_half <= 1'b0;
        if (element_end) begin
          running <= element != LAST_ELEMENT;
          element <= next_element;
          address <= next_descending ? '1 : '0;
        end else if (descending) begin
          address <= address - 1'b1;
        end else begin
          address <= address + 1'b1;
        end
      end
    end
  end

  // memory ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_ce <= 1'b0;
      test_we <= 1'b0;
    end else begin
      test_ce <= running && !start;
      test_we <= running && !start && issue_write;
    end
  end

  always_ff @(posedge clk) begin
    test_addr   <= address;
    write_value <= !read_value && element != 3'd0;
  end

  assign test_wdata = {DATA_BITS{write_value}};

  // read data reaches the partition register two edges after the read leaves here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= '0;
    end else begin
      check_valid <= {check_valid[1:0], running && !start && !issue_write};
    end
  end

  always_ff @(posedge clk) begin
    check_value <= {check_value[1:0], read_value};
  end

  // compare and result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      testing     <= 1'b0;
      test_select <= 1'b0;
      fail        <= '0;
      done        <= 1'b0;
      pass        <= '0;
    end else if (start) begin
      testing     <= 1'b1;
      test_select <= 1'b1;
      fail        <= '0;
      done        <= 1'b0;
      pass        <= '0;
    end else if (testing) begin
      for (int k = 0; k < SRAMS; k++) begin
        if (check_valid[2] && read_data[k] != {DATA_BITS{check_value[2]}}) begin
          fail[k] <= 1'b1;
        end
      end
      if (!running && check_valid == '0) begin
        testing     <= 1'b0;
        test_select <= 1'b0;
        done        <= 1'b1;
        pass        <= ~fail;
      end
    end
  end

endmodule
