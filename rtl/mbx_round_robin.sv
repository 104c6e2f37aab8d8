// Round-robin arbiter

module mbx_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic [WIDTH-1:0] grant_below;

  // Prefer requesters above the last grant
  assign masked_request = request & mask;

  // Isolate the lowest request in each set
  assign masked_grant = masked_request & (~masked_request + 1'b1);
  assign plain_grant = request & (~request + 1'b1);

  assign grant = (masked_request != '0) ? masked_grant : plain_grant;

  // Mark the grant and every bit below it
  assign grant_below = grant | (grant - 1'b1);

  // Move priority past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (advance && (request != '0)) begin
      mask <= ~grant_below;
    end
  end

endmodule
