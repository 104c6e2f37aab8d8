// SEC-DED encoder

module mbx_ecc_encode (
  input  logic [119:0] data,
  output logic [127:0] code
);

  // Mark the data bits that check j covers. Data bit i takes the i-th Hamming
  // position that is not a power of two, and check 7 is the overall parity.
  function automatic logic [119:0] coverage(input int check);
    int index;
    int weight;
    coverage = '0;
    index = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        weight = 0;
        for (int bit_number = 0; bit_number < 7; bit_number++) begin
          weight += (position >> bit_number) & 1;
        end
        if (check == 7) begin
          coverage[index] = (weight % 2) == 0;
        end else begin
          coverage[index] = ((position >> check) & 1) != 0;
        end
        index++;
      end
    end
  endfunction

  logic [7:0] check;

  // Form the Hamming checks and the overall parity
  for (genvar j = 0; j < 8; j++) begin : g_check
    localparam logic [119:0] COVER = coverage(j);

    assign check[j] = ^(data & COVER);
  end

  assign code = {check, data};

endmodule
