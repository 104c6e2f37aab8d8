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

  // Receive each lane stream straight into a two-entry buffer. The ready offers an entry only
  // when one is free even if the offer of this cycle is taken, so the slice stream needs no
  // logic of the top between its register and ours.
  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic [1:0]      entry_valid;
    logic [1:0]      entry_kept;
    logic [1:0][7:0] entry;
    logic            write_index;
    logic            read_index;
    logic            arrival;
    logic [2:0]      local_queue;

    assign arrival = lane_valid[l] && lane_ready[l];

    for (genvar i = 0; i < 2; i++) begin : g_entry
      logic entry_clk;

      assign entry_kept[i] = entry_valid[i] && !(head_taken[l] && (read_index == 1'(i)));

      mbx_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_ready[l] && (write_index == 1'(i))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry[i] <= {lane_sender[l], lane_queue[l]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid <= '0;
        write_index <= 1'b0;
        read_index <= 1'b0;
        lane_ready[l] <= 1'b0;
      end else begin
        entry_valid[0] <= entry_kept[0] || (arrival && !write_index);
        entry_valid[1] <= entry_kept[1] || (arrival && write_index);
        write_index <= write_index ^ arrival;
        read_index <= read_index ^ head_taken[l];
        lane_ready[l] <= (entry_kept == '0) || (!(&entry_kept) && !lane_ready[l]);
      end
    end

    // Present the older entry
    assign head_valid[l] = entry_valid[read_index];
    assign {head_sender[l], local_queue} = entry[read_index];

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
