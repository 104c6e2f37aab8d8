// Overflow store for two slices

module mbx_overflow_store (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        request_valid,
  output logic [1:0]        request_ready,
  input  logic [1:0]        request_drain,
  input  logic [1:0][2:0]   request_queue,
  input  logic [1:0][3:0]   request_entry,
  input  logic [1:0][6:0]   request_slot,
  input  logic [1:0][127:0] request_data,
  output logic [1:0]        response_valid,
  input  logic [1:0]        response_ready,
  output logic [1:0][2:0]   response_queue,
  output logic [1:0][6:0]   response_slot,
  output logic [1:0][127:0] response_data
);

  logic [1:0]   eligible;
  logic [1:0]   grant;
  logic [1:0]   read_landing;
  logic         access;
  logic         access_write;
  logic [7:0]   access_address;
  logic [127:0] access_data;
  logic         read_pending;
  logic         read_target;
  logic [2:0]   read_queue;
  logic [6:0]   read_slot;
  logic [2:0]   granted_queue;
  logic [6:0]   granted_slot;
  logic [127:0] read_data;

  // Allow a drain only when its response has room on arrival
  for (genvar i = 0; i < 2; i++) begin : g_eligible
    assign read_landing[i] = read_pending && (read_target == 1'(i));
    assign eligible[i] = request_valid[i] && (!request_drain[i] || (!read_landing[i] && (!response_valid[i] || response_ready[i])));
  end

  mbx_round_robin #(
    .WIDTH (2)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .advance (1'b1),
    .grant   (grant)
  );

  assign request_ready = grant;

  // Select the granted request
  assign access = (grant != '0);
  assign access_write = grant[1] ? !request_drain[1] : !request_drain[0];
  assign access_address = grant[1] ? {1'b1, request_queue[1], request_entry[1]} : {1'b0, request_queue[0], request_entry[0]};
  assign access_data = grant[1] ? request_data[1] : request_data[0];
  assign granted_queue = grant[1] ? request_queue[1] : request_queue[0];
  assign granted_slot = grant[1] ? request_slot[1] : request_slot[0];

  mbx_sram_256x128 u_sram (
    .clk        (clk),
    .enable     (access),
    .write      (access_write),
    .address    (access_address),
    .write_data (access_data),
    .read_data  (read_data)
  );

  // Track the read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= access && !access_write;
    end
  end

  always_ff @(posedge clk) begin
    read_target <= grant[1];
    read_queue <= granted_queue;
    read_slot <= granted_slot;
  end

  // Hold each response until its slice takes it
  for (genvar i = 0; i < 2; i++) begin : g_response
    logic response_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        response_valid[i] <= 1'b0;
      end else begin
        response_valid[i] <= read_landing[i] || (response_valid[i] && !response_ready[i]);
      end
    end

    mbx_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_landing[i]),
      .test_enable (scan_en),
      .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
      response_queue[i] <= read_queue;
      response_slot[i] <= read_slot;
      response_data[i] <= read_data;
    end
  end

endmodule
