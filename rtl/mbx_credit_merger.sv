// Credit return merger

module mbx_credit_merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       lane_valid,
  output logic [7:0]       lane_ready,
  input  logic [7:0][4:0]  lane_sender,
  input  logic [7:0][2:0]  lane_queue,
  output logic [31:0]      credit_valid,
  output logic [31:0][4:0] credit_queue
);

  logic [7:0]       head_valid;
  logic [7:0]       head_taken;
  logic [7:0][4:0]  head_sender;
  logic [7:0][4:0]  head_queue;
  logic [7:0][7:0]  rival;
  logic [7:0][7:0]  ahead;
  logic [7:0][31:0] winner_link;
  logic [31:0]      link_valid;
  logic [31:0][4:0] link_queue;

  // Buffer each lane stream
  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic [2:0] local_queue;

    mbx_fifo #(
      .WIDTH (8),
      .DEPTH (2)
    ) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (lane_valid[l]),
      .in_ready  (lane_ready[l]),
      .in_data   ({lane_sender[l], lane_queue[l]}),
      .out_valid (head_valid[l]),
      .out_ready (head_taken[l]),
      .out_data  ({head_sender[l], local_queue})
    );

    // Form the global queue from the lane's slice
    assign head_queue[l] = {2'(l / 2), local_queue};
  end

  // Find lanes that hold a credit for the same link
  for (genvar l = 0; l < 8; l++) begin : g_rival
    for (genvar m = 0; m < 8; m++) begin : g_other
      if (m == l) begin : g_self
        assign rival[l][m] = 1'b0;
      end else begin : g_pair
        assign rival[l][m] = head_valid[m] && (head_sender[m] == head_sender[l]);
      end
    end
  end

  // Keep one least-recently-granted order over the lanes. A lane requests only the link of its
  // head credit, so this order serves the lanes of every link in turn and replaces 32 arbiters.
  for (genvar l = 0; l < 8; l++) begin : g_order
    assign ahead[l][l] = 1'b0;

    for (genvar m = 0; m < l; m++) begin : g_pair
      logic first;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          first <= 1'b1;
        end else if (head_taken[m] && !head_taken[l]) begin
          first <= 1'b0;
        end else if (head_taken[l] && !head_taken[m]) begin
          first <= 1'b1;
        end
      end

      assign ahead[m][l] = first;
      assign ahead[l][m] = ~first;
    end
  end

  // Grant each lane that no rival precedes
  for (genvar l = 0; l < 8; l++) begin : g_grant
    logic [7:0] blocking;

    for (genvar m = 0; m < 8; m++) begin : g_other
      assign blocking[m] = rival[l][m] & ahead[m][l];
    end

    assign head_taken[l] = head_valid[l] & ~|blocking;

    // Decode the winner's link
    for (genvar s = 0; s < 32; s++) begin : g_link
      assign winner_link[l][s] = head_taken[l] && (head_sender[l] == 5'(s));
    end
  end

  // Merge the winners onto their links
  for (genvar s = 0; s < 32; s++) begin : g_merge
    logic [7:0] winner;
    logic [4:0] queue;

    for (genvar l = 0; l < 8; l++) begin : g_lane
      assign winner[l] = winner_link[l][s];
    end

    always_comb begin
      queue = '0;
      for (int l = 0; l < 8; l++) begin
        queue = queue | ({5{winner[l]}} & head_queue[l]);
      end
    end

    assign link_queue[s] = queue;
    assign link_valid[s] = (winner != '0);
  end

  // Register the links next to their pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= '0;
    end else begin
      credit_valid <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    credit_queue <= link_queue;
  end

endmodule
