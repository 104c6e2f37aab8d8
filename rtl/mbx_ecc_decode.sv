// SEC-DED decoder

module mbx_ecc_decode (
  input  logic [127:0] code,
  output logic [119:0] data,
  output logic         corrected,
  output logic         uncorrectable
);

  function automatic logic [119:0][6:0] positions();
    int index;
    positions = '0;
    index = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[index] = 7'(position);
        index++;
      end
    end
  endfunction

  localparam logic [119:0][6:0] POSITION = positions();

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

  always_comb begin
    for (int i = 0; i < 120; i++) begin
      data[i] = code[i] ^ (parity && syndrome_high[POSITION[i][6:4]] && syndrome_low[POSITION[i][3:0]]);
    end
  end

  assign corrected = parity;
  assign uncorrectable = !parity && (syndrome != '0);

endmodule
