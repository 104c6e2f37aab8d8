// Doorbells

module mbx_slice_doorbell (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       raise_valid,
  input  logic [1:0][2:0]  raise_queue,
  input  logic [1:0][1:0]  raise_level,
  input  logic [1:0]       lower_valid,
  input  logic [1:0][1:0]  lower_queue,
  input  logic [1:0][1:0]  lower_level,
  input  logic [7:0][7:0]  occupancy,
  input  logic [7:0]       awaiting,
  input  logic [7:0][31:0] threshold,
  input  logic [7:0][3:0]  level_enable,
  input  logic [7:0][1:0]  priority_mask,
  input  logic [7:0]       error_enable,
  input  logic [7:0]       error_flag,
  output logic [7:0][31:0] level_count,
  output logic [7:0]       irq
);

  // Build sums bit by bit, so that synthesis cannot share one adder behind the late select
  function automatic logic [8:0] plus_one(input logic [7:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 8; i++) begin
      plus_one[i] = value[i] ^ carry;
      carry = carry && value[i];
    end
    plus_one[8] = carry;
  endfunction

  for (genvar q = 0; q < 8; q++) begin : g_queue
    logic       admitted;
    logic       clear;
    logic [3:0] asserted;

    assign admitted = (raise_valid[0] && (raise_queue[0] == 3'(q))) || (raise_valid[1] && (raise_queue[1] == 3'(q)));

    // Clear only when nothing can still move the counts
    assign clear = (occupancy[q] == '0) && !awaiting[q] && !admitted;

    for (genvar l = 0; l < 4; l++) begin : g_level
      logic [1:0] raise;
      logic       lower;
      logic [7:0] count;
      logic [7:0] lowered;
      logic [8:0] one_sum;
      logic [8:0] two_sum;
      logic [7:0] plus_one_value;
      logic [7:0] plus_two_value;

      assign count = level_count[q][8*l+7:8*l];
      assign raise = 2'(raise_valid[0] && (raise_queue[0] == 3'(q)) && (raise_level[0] == 2'(l))) + 2'(raise_valid[1] && (raise_queue[1] == 3'(q)) && (raise_level[1] == 2'(l)));
      assign lower = lower_valid[q/4] && (lower_queue[q/4] == 2'(q % 4)) && (lower_level[q/4] == 2'(l));

      // Lower first, then let the late admission pick a saturated sum
      assign lowered = count - 8'(lower && (count != '0));
      assign one_sum = plus_one(lowered);
      assign two_sum = plus_one(one_sum[7:0]);
      assign plus_one_value = one_sum[8] ? 8'hFF : one_sum[7:0];
      assign plus_two_value = (one_sum[8] || two_sum[8]) ? 8'hFF : two_sum[7:0];

      always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
          level_count[q][8*l+7:8*l] <= '0;
        end else if (raise == 2'd2) begin
          level_count[q][8*l+7:8*l] <= plus_two_value;
        end else if (raise == 2'd1) begin
          level_count[q][8*l+7:8*l] <= plus_one_value;
        end else begin
          level_count[q][8*l+7:8*l] <= lowered;
        end
      end

      assign asserted[l] = level_enable[q][l] && (2'(l) >= priority_mask[q]) && (count != '0) && (count >= threshold[q][8*l+7:8*l]);
    end

    // Interrupt register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        irq[q] <= 1'b0;
      end else begin
        irq[q] <= (|asserted) || (error_enable[q] && error_flag[q]);
      end
    end
  end

endmodule
