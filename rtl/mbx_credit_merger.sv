// Credit return merger

module mbx_credit_merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       lane_valid,
  output logic [7:0]       lane_ready,
  input  logic [7:0][4:0]  lane_sender,
  input  logic [7:0][1:0]  lane_queue,
  output logic [31:0]      credit_valid,
  output logic [31:0][4:0] credit_queue
);

  logic [7:0]       offer;
  logic [7:0]       offer_seen;
  logic [7:0]       head_valid;
  logic [7:0]       head_taken;
  logic [7:0][4:0]  head_sender;
  logic [7:0][4:0]  head_queue;
  logic [7:0][7:0]  rival;
  logic [7:0][7:0]  ahead;
  logic [7:0][31:0] winner_link;
  logic [31:0]      link_valid;
  logic [31:0][4:0] link_queue;

  // Pass each offer through two copies of one register. The copy on lane_ready is placed at
  // the slice pin, because the slice uses cr_ready in logic and a wire from the hub cannot reach
  // it in one cycle. The copy in offer_seen stays here and marks the cycles in which the slice
  // sees the offer. Both blocks carry keep, because synthesis would otherwise merge the copies.
  (* keep *) always_ff @(posedge clk) begin
    lane_ready <= offer;
  end

  (* keep *) always_ff @(posedge clk) begin
    offer_seen <= offer;
  end

  // Receive each lane stream straight into a three-entry buffer. An offer reaches the slice one
  // cycle after it is made, so it is made only when an entry stays free even if the offer now
  // seen by the slice and the offer being made are both taken and no entry leaves.
  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic [2:0]      entry_valid;
    logic [2:0]      entry_kept;
    logic [2:0][6:0] entry;
    logic [1:0]      write_index;
    logic [1:0]      read_index;
    logic [1:0]      write_after;
    logic [1:0]      read_after;
    logic            arrival;
    logic [1:0]      kept_count;
    logic [1:0]      lane_local_queue;

    assign arrival = lane_valid[l] && offer_seen[l];
    assign write_after = (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
    assign read_after = (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;

    for (genvar i = 0; i < 3; i++) begin : g_entry
      logic entry_clk;

      assign entry_kept[i] = entry_valid[i] && !(head_taken[l] && (read_index == 2'(i)));

      mbx_clock_gate u_gate (
        .clk         (clk),
        .enable      (offer_seen[l] && (write_index == 2'(i))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry[i] <= {lane_sender[l], lane_queue[l]};
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry_valid[i] <= 1'b0;
        end else begin
          entry_valid[i] <= entry_kept[i] || (arrival && (write_index == 2'(i)));
        end
      end
    end

    // Count what the buffer may hold two edges from now
    assign kept_count = 2'(entry_kept[0]) + 2'(entry_kept[1]) + 2'(entry_kept[2]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_index <= 2'd0;
        read_index <= 2'd0;
        offer[l] <= 1'b0;
      end else begin
        if (arrival) begin
          write_index <= write_after;
        end
        if (head_taken[l]) begin
          read_index <= read_after;
        end
        offer[l] <= (3'(kept_count) + 3'(offer_seen[l]) + 3'(offer[l])) <= 3'd2;
      end
    end

    // Present the older entry
    assign head_valid[l] = entry_valid[read_index];
    assign {head_sender[l], lane_local_queue} = entry[read_index];

    // Form the global queue from the lane number. Bit 2 of the slice's local queue is fixed
    // by the lane, so it is rebuilt here and the slice's copy of it is never routed.
    assign head_queue[l] = {2'(l / 2), 1'(l % 2), lane_local_queue};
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

  // Register the links next to their pins. The queue is cleared with the valid, because a reset can drop
  // a credit in flight and cr_queue must then read 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= '0;
      credit_queue <= '0;
    end else begin
      credit_valid <= link_valid;
      credit_queue <= link_queue;
    end
  end

endmodule
