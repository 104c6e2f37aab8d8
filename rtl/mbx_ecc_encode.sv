// SEC-DED encoder

module mbx_ecc_encode (
  input  logic [119:0] data,
  output logic [127:0] code
);

  // Data bit i takes the i-th Hamming position that is not a power of two
  function automatic logic [7:0][119:0] coverage();
    int index;
    int weight;
    coverage = '0;
    index = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        weight = 0;
        for (int check = 0; check < 7; check++) begin
          coverage[check][index] = ((position >> check) & 1) != 0;
          weight += (position >> check) & 1;
        end
        coverage[7][index] = (weight % 2) == 0;
        index++;
      end
    end
  endfunction

  localparam logic [7:0][119:0] COVER = coverage();

  logic [7:0] check;

  // Form the Hamming checks and the overall parity
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      check[j] = ^(data & COVER[j]);
    end
  end

  assign code = {check, data};

endmodule
