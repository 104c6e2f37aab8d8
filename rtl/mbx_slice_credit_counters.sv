// Credit counters

module mbx_slice_credit_counters (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      raise_valid,
  input  logic [1:0][7:0] raise_index,
  input  logic [1:0]      lower_valid,
  input  logic [1:0][7:0] lower_index,
  input  logic [1:0][7:0] lookup_index,
  output logic [1:0][3:0] lookup_count,
  input  logic [4:0]      group_index,
  output logic [31:0]     group_count,
  output logic [7:0]      queue_zero
);

  logic [255:0][3:0] count;
  logic [255:0][3:0] count_next;
  logic [1:0][15:0]  raise_high;
  logic [1:0][15:0]  raise_low;
  logic [1:0][15:0]  lower_high;
  logic [1:0][15:0]  lower_low;
  logic [1:0][15:0]  lookup_high;
  logic [1:0][15:0]  lookup_low;
  logic [31:0]       group_hot;
  logic [255:0]      raise;
  logic [255:0]      fall;
  logic [255:0][3:0] stay;

  // Split each index into two one-hot halves, with the valid folded into the high half
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      raise_high[p] = raise_valid[p] ? (16'd1 << raise_index[p][7:4]) : '0;
      raise_low[p] = 16'd1 << raise_index[p][3:0];
      lower_high[p] = lower_valid[p] ? (16'd1 << lower_index[p][7:4]) : '0;
      lower_low[p] = 16'd1 << lower_index[p][3:0];
      lookup_high[p] = 16'd1 << lookup_index[p][7:4];
      lookup_low[p] = 16'd1 << lookup_index[p][3:0];
    end
  end

  assign group_hot = 32'd1 << group_index;

  // Update every counter, ignoring a decrement at zero, and let the late admission select the increment,
  // which is written bit by bit so that synthesis cannot move the select in front of an adder
  always_comb begin
    for (int i = 0; i < 256; i++) begin
      raise[i] = (raise_high[0][i/16] && raise_low[0][i%16]) || (raise_high[1][i/16] && raise_low[1][i%16]);
      fall[i] = (lower_high[0][i/16] && lower_low[0][i%16]) || (lower_high[1][i/16] && lower_low[1][i%16]);
      stay[i] = count[i] - 4'(fall[i] && (count[i] != '0));
      count_next[i] = raise[i] ? {stay[i][3] ^ (&stay[i][2:0]), stay[i][2] ^ (&stay[i][1:0]), stay[i][1] ^ stay[i][0], !stay[i][0]} : stay[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Read ahead for the admission heads, sixteen counters at a time
  for (genvar p = 0; p < 2; p++) begin : g_lookup
    logic [15:0][3:0] partial;

    always_comb begin
      lookup_count[p] = '0;
      for (int h = 0; h < 16; h++) begin
        partial[h] = '0;
        for (int l = 0; l < 16; l++) begin
          partial[h] = partial[h] | ({4{lookup_low[p][l]}} & count[16*h+l]);
        end
        lookup_count[p] = lookup_count[p] | ({4{lookup_high[p][h]}} & partial[h]);
      end
    end
  end

  // Read eight senders for the registers
  always_comb begin
    group_count = '0;
    for (int g = 0; g < 32; g++) begin
      group_count = group_count | ({32{group_hot[g]}} & count[8*g+:8]);
    end
  end

  // Flag queues with no outstanding credit
  for (genvar q = 0; q < 8; q++) begin : g_zero
    assign queue_zero[q] = (count[32*q+31:32*q] == '0);
  end

endmodule
