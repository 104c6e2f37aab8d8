// Crossbar slice port

module mbx_crossbar_port (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        queue_valid,
  input  logic [3:0][122:0] queue_data,
  output logic [3:0]        queue_grant,
  output logic              out_valid,
  input  logic              out_ready,
  output logic [122:0]      out_data
);

  logic [3:0] winner;

  mbx_round_robin #(
    .WIDTH (4)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (queue_valid),
    .advance (out_ready),
    .grant   (winner)
  );

  assign out_valid = (queue_valid != '0);
  assign queue_grant = winner & {4{out_ready}};

  // Select the winning queue
  always_comb begin
    out_data = '0;
    for (int i = 0; i < 4; i++) begin
      out_data = out_data | ({123{winner[i]}} & queue_data[i]);
    end
  end

endmodule
