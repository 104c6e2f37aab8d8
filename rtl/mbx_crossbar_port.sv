// Crossbar slice port

module mbx_crossbar_port (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        queue_valid,
  input  logic [3:0][122:0] queue_data,
  output logic [3:0]        queue_grant,
  output logic              out_valid,
  input  logic              out_ready,
  output logic [122:0]      out_data
);

  logic [3:0]   winner;
  logic         offer;
  logic [122:0] offer_data;
  logic         spare_valid;
  logic [122:0] spare_data;
  logic         take;
  logic         advance;
  logic         load_head;
  logic         load_spare;
  logic         head_clk;
  logic         spare_clk;

  mbx_round_robin #(
    .WIDTH (4)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (queue_valid),
    .advance (!spare_valid),
    .grant   (winner)
  );

  // Grant while the transport stage has a free spare entry
  assign offer = (queue_valid != '0);
  assign take = offer && !spare_valid;
  assign queue_grant = winner & {4{!spare_valid}};

  // Select the winning queue
  always_comb begin
    offer_data = '0;
    for (int i = 0; i < 4; i++) begin
      offer_data = offer_data | ({123{winner[i]}} & queue_data[i]);
    end
  end

  // Keep the slice input in the head register. The spare entry parks a word while the slice
  // holds its ready low, so the head never passes through a read mux on its way to the slice.
  assign advance = !out_valid || out_ready;
  assign load_head = advance && (spare_valid || take);
  assign load_spare = take && !advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= spare_valid || take;
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  // Load the head from the spare first
  mbx_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= spare_valid ? spare_data : offer_data;
  end

  mbx_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (load_spare),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= offer_data;
  end

endmodule
