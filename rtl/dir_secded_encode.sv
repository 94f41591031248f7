module dir_secded_encode
  import dir_pkg::*;
(
  input  logic [ENTRY_BITS-1:0] data,
  output logic [CHECK_BITS-1:0] check
);

  function automatic int set_bits(input int value);
    int count;
    count = 0;
    for (int i = 0; i < CHECK_BITS; i++) begin
      count += (value >> i) & 1;
    end
    return count;
  endfunction

  // columns are every weight-3 pattern, then every weight-5 pattern, in increasing order
  function automatic logic [ENTRY_BITS-1:0] hsiao_row(input int row);
    logic [ENTRY_BITS-1:0] result;
    int column;
    result = '0;
    column = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 2 ** CHECK_BITS; value++) begin
        if (set_bits(value) == weight && column < ENTRY_BITS) begin
          result[column] = 1'((value >> row) & 1);
          column++;
        end
      end
    end
    return result;
  endfunction

  for (genvar i = 0; i < CHECK_BITS; i++) begin : g_check
    localparam logic [ENTRY_BITS-1:0] ROW = hsiao_row(i);

    assign check[i] = ^(data & ROW);
  end

endmodule
