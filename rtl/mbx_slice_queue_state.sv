// Queue pointers

module mbx_slice_queue_state (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      main_valid,
  input  logic [1:0][2:0] main_queue,
  input  logic            spill_valid,
  input  logic [2:0]      spill_queue,
  input  logic            drain_valid,
  input  logic [2:0]      drain_queue,
  input  logic [1:0]      pop_valid,
  input  logic [1:0][1:0] pop_queue,
  output logic [7:0][6:0] head,
  output logic [7:0][6:0] tail,
  output logic [7:0][7:0] main_count,
  output logic [7:0][7:0] occupancy,
  output logic [7:0][3:0] overflow_write,
  output logic [7:0][3:0] overflow_read,
  output logic [7:0][4:0] overflow_count
);

  // Build sums bit by bit, so that synthesis cannot share one adder behind the late selects
  function automatic logic [7:0] plus_one(input logic [7:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 8; i++) begin
      plus_one[i] = value[i] ^ carry;
      carry = carry && value[i];
    end
  endfunction

  function automatic logic [7:0] minus_one(input logic [7:0] value);
    logic borrow;
    borrow = 1'b1;
    for (int i = 0; i < 8; i++) begin
      minus_one[i] = value[i] ^ borrow;
      borrow = borrow && !value[i];
    end
  endfunction

  function automatic logic [7:0] plus_two(input logic [7:0] value);
    logic [7:0] upper;
    upper = plus_one({1'b0, value[7:1]});
    plus_two = {upper[6:0], value[0]};
  endfunction

  for (genvar q = 0; q < 8; q++) begin : g_queue
    logic [1:0] main_add;
    logic [1:0] occupancy_add;
    logic       spill_add;
    logic       drain_add;
    logic       popped;
    logic [6:0] tail_base;
    logic [7:0] main_base;

    // Count this cycle's events on the queue
    assign main_add = 2'(main_valid[0] && (main_queue[0] == 3'(q))) + 2'(main_valid[1] && (main_queue[1] == 3'(q)));
    assign spill_add = spill_valid && (spill_queue == 3'(q));
    assign occupancy_add = main_add + 2'(spill_add);
    assign drain_add = drain_valid && (drain_queue == 3'(q));
    assign popped = pop_valid[q/4] && (pop_queue[q/4] == 2'(q % 4));

    // Apply the early drain first, so that admission and pops only select a sum at the end
    assign tail_base = tail[q] + 7'(drain_add);
    assign main_base = main_count[q] + 8'(drain_add);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head[q] <= '0;
        tail[q] <= '0;
        main_count[q] <= '0;
        occupancy[q] <= '0;
        overflow_write[q] <= '0;
        overflow_read[q] <= '0;
        overflow_count[q] <= '0;
      end else begin
        if (popped) begin
          head[q] <= head[q] + 7'd1;
        end

        case (main_add)
          2'd2: tail[q] <= 7'(plus_two({1'b0, tail_base}));
          2'd1: tail[q] <= 7'(plus_one({1'b0, tail_base}));
          default: tail[q] <= tail_base;
        endcase

        case ({main_add, popped})
          3'b100: main_count[q] <= plus_two(main_base);
          3'b010, 3'b101: main_count[q] <= plus_one(main_base);
          3'b001: main_count[q] <= minus_one(main_base);
          default: main_count[q] <= main_base;
        endcase

        case ({occupancy_add, popped})
          3'b100: occupancy[q] <= plus_two(occupancy[q]);
          3'b010, 3'b101: occupancy[q] <= plus_one(occupancy[q]);
          3'b001: occupancy[q] <= minus_one(occupancy[q]);
          default: occupancy[q] <= occupancy[q];
        endcase

        if (drain_add) begin
          overflow_read[q] <= overflow_read[q] + 4'd1;
        end

        if (spill_add) begin
          overflow_write[q] <= overflow_write[q] + 4'd1;
        end

        if (spill_add && !drain_add) begin
          overflow_count[q] <= 5'(plus_one({3'd0, overflow_count[q]}));
        end else if (drain_add && !spill_add) begin
          overflow_count[q] <= 5'(minus_one({3'd0, overflow_count[q]}));
        end
      end
    end
  end

endmodule
