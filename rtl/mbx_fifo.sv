// Elastic buffer

module mbx_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int INDEX = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [INDEX-1:0] write_index;
  logic [INDEX-1:0] read_index;
  logic [INDEX:0]   count;
  logic [INDEX:0]   count_next;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic             push;
  logic             pop;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign out_valid = (count != '0);

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 1'b1;
    end else if (pop & ~push) begin
      count_next = count - 1'b1;
    end
  end

  // Update pointers and the registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= (count_next != DEPTH[INDEX:0]);
      if (push) begin
        write_index <= (write_index == INDEX'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
    end
  end

  // Select the head as an AND-OR, which maps smaller than an index mux
  always_comb begin
    out_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      out_data |= entry[i] & {WIDTH{read_index == INDEX'(i)}};
    end
  end

  // Load each entry through its own clock gate. The entries are packed because
  // Yosys cannot map a memory that has a write clock per entry.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    mbx_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_index == INDEX'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[i] <= in_data;
    end
  end

endmodule
