// SEC-DED decoder

module mbx_ecc_decode (
  input  logic [127:0] code,
  output logic [119:0] data,
  output logic         corrected,
  output logic         uncorrectable
);

  // Give the Hamming position of data bit i, the i-th that is not a power of two
  function automatic logic [6:0] position_of(input int bit_index);
    int index;
    position_of = '0;
    index = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (index == bit_index) begin
          position_of = 7'(position);
        end
        index++;
      end
    end
  endfunction

  logic [127:0] expected;
  logic [6:0]   syndrome;
  logic         parity;
  logic [7:0]   syndrome_high;
  logic [15:0]  syndrome_low;

  // Recompute the checks from the stored data
  mbx_ecc_encode u_check (
    .data (code[119:0]),
    .code (expected)
  );

  // Build the overall parity from the recomputed one, since the check bits differ only by the syndrome
  assign syndrome = expected[126:120] ^ code[126:120];
  assign parity = expected[127] ^ code[127] ^ (^syndrome);

  // Flip the data bit that the syndrome names
  assign syndrome_high = 8'd1 << syndrome[6:4];
  assign syndrome_low = 16'd1 << syndrome[3:0];

  for (genvar i = 0; i < 120; i++) begin : g_bit
    localparam logic [6:0] POSITION = position_of(i);

    assign data[i] = code[i] ^ (parity && syndrome_high[POSITION[6:4]] && syndrome_low[POSITION[3:0]]);
  end

  assign corrected = parity;
  assign uncorrectable = !parity && (syndrome != '0);

endmodule
