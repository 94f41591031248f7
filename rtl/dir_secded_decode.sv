module dir_secded_decode
  import dir_pkg::*;
(
  input  logic [CODE_BITS-1:0]  codeword,
  output logic [ENTRY_BITS-1:0] data,
  output logic                  corrected,
  output logic                  uncorrectable
);

  function automatic int ones(input int value);
    int count;
    count = 0;
    for (int i = 0; i < CHECK_BITS; i++) begin
      count += (value >> i) & 1;
    end
    return count;
  endfunction

  // same column order as dir_secded_encode
  function automatic logic [CHECK_BITS-1:0] hsiao_column(input int index);
    logic [CHECK_BITS-1:0] result;
    int column;
    result = '0;
    column = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 2 ** CHECK_BITS; value++) begin
        if (ones(value) == weight) begin
          if (column == index) begin
            result = CHECK_BITS'(value);
          end
          column++;
        end
      end
    end
    return result;
  endfunction

  logic [CHECK_BITS-1:0] expected;
  logic [CHECK_BITS-1:0] syndrome;
  logic [ENTRY_BITS-1:0] flip;

  dir_secded_encode u_encode (
    .data  (codeword[ENTRY_BITS-1:0]),
    .check (expected)
  );

  assign syndrome = expected ^ codeword[CODE_BITS-1:ENTRY_BITS];

  for (genvar j = 0; j < ENTRY_BITS; j++) begin : g_flip
    localparam logic [CHECK_BITS-1:0] COLUMN = hsiao_column(j);

    assign flip[j] = syndrome == COLUMN;
  end

  assign data = codeword[ENTRY_BITS-1:0] ^ flip;

  // an odd syndrome is a single error, in a data or a check bit, except all ones, which no column uses
  assign corrected     = ^syndrome && syndrome != '1;
  assign uncorrectable = syndrome != '0 && !corrected;

endmodule
