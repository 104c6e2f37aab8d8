// Slice registers

module mbx_slice_registers (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             cfg_valid,
  input  logic             cfg_write,
  input  logic [6:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_rvalid,
  output logic [31:0]      cfg_rdata,

  input  logic [1:0]       discard_valid,
  input  logic [1:0][2:0]  discard_queue,
  input  logic [1:0]       error_valid,
  input  logic [1:0][1:0]  error_queue,
  input  logic [1:0]       inject_used,
  input  logic [1:0][2:0]  inject_queue,
  input  logic [7:0]       queue_zero,
  input  logic [7:0][7:0]  occupancy,
  input  logic [7:0]       empty,
  input  logic [7:0]       pop_waiting,
  input  logic [7:0][31:0] level_count,
  output logic [4:0]       group_index,
  input  logic [31:0]      group_count,

  output logic [1:0]       release_valid,
  output logic [1:0]       release_queue,
  output logic [4:0]       release_sender,
  input  logic [1:0]       release_done,

  output logic [7:0][3:0]  limit,
  output logic [7:0][31:0] threshold,
  output logic [7:0][3:0]  level_enable,
  output logic [7:0][1:0]  priority_mask,
  output logic [7:0]       error_enable,
  output logic [7:0]       error_flag,
  output logic [7:0]       flush_busy,
  output logic [7:0][6:0]  inject_bit_a,
  output logic [7:0]       inject_enable_a,
  output logic [7:0][6:0]  inject_bit_b,
  output logic [7:0]       inject_enable_b
);

  localparam logic [3:0] CREDIT = 4'h0;
  localparam logic [3:0] THRESH = 4'h1;
  localparam logic [3:0] CTRL = 4'h2;
  localparam logic [3:0] STATUS = 4'h3;
  localparam logic [3:0] RELEASE = 4'h4;
  localparam logic [3:0] FLUSH = 4'h5;
  localparam logic [3:0] INJECT = 4'h6;
  localparam logic [3:0] LEVEL_COUNT = 4'h7;

  logic            request_valid;
  logic            request_write;
  logic [2:0]      request_queue;
  logic [3:0]      request_register;
  logic [31:0]     request_data;
  logic [31:0]     read_data;
  logic            release_pending;
  logic [2:0]      release_target;
  logic            read_pending;
  logic [31:0]     group_data;

  logic [7:0][3:0] limit_request;
  logic [7:0]      credit_error;
  logic [7:0]      ecc_error;
  logic [7:0][7:0] discards;

  // Register the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      request_write <= cfg_write;
      request_queue <= cfg_addr[6:4];
      request_register <= cfg_addr[3:0];
      request_data <= cfg_wdata;
    end
  end

  for (genvar q = 0; q < 8; q++) begin : g_queue
    logic       selected;
    logic       discarded;
    logic       ecc_hit;
    logic       inject_hit;
    logic       clear_credit;
    logic       clear_ecc;
    logic       threshold_clk;

    assign selected = request_valid && request_write && (request_queue == 3'(q));
    assign discarded = (discard_valid[0] && (discard_queue[0] == 3'(q))) || (discard_valid[1] && (discard_queue[1] == 3'(q)));
    assign ecc_hit = error_valid[q/4] && (error_queue[q/4] == 2'(q % 4));
    assign inject_hit = (inject_used[0] && (inject_queue[0] == 3'(q))) || (inject_used[1] && (inject_queue[1] == 3'(q)));
    assign clear_credit = selected && (request_register == STATUS) && request_data[0];
    assign clear_ecc = selected && (request_register == STATUS) && request_data[1];

    // Raise a limit at once, lower it once every counter of the queue is zero
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        limit_request[q] <= 4'd4;
        limit[q] <= 4'd4;
      end else if (selected && (request_register == CREDIT)) begin
        limit_request[q] <= request_data[3:0];
        if (request_data[3:0] >= limit[q]) begin
          limit[q] <= request_data[3:0];
        end
      end else if (queue_zero[q]) begin
        limit[q] <= limit_request[q];
      end
    end

    // Thresholds, through a clock gate held open during reset
    mbx_clock_gate u_threshold_gate (
      .clk         (clk),
      .enable      (!rst_n || (selected && (request_register == THRESH))),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      if (!rst_n) begin
        threshold[q] <= 32'h01010101;
      end else begin
        threshold[q] <= request_data;
      end
    end

    // Interrupt controls
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        level_enable[q] <= '0;
        priority_mask[q] <= '0;
        error_enable[q] <= 1'b0;
      end else if (selected && (request_register == CTRL)) begin
        level_enable[q] <= request_data[3:0];
        priority_mask[q] <= request_data[5:4];
        error_enable[q] <= request_data[8];
      end
    end

    // Sticky status, where a hardware set beats a clear
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_error[q] <= 1'b0;
        ecc_error[q] <= 1'b0;
        discards[q] <= '0;
      end else begin
        credit_error[q] <= (credit_error[q] && !clear_credit) || discarded;
        ecc_error[q] <= (ecc_error[q] && !clear_ecc) || ecc_hit;

        // Count a discard after the clear, one queue at most once a cycle
        if (clear_credit) begin
          discards[q] <= 8'(discarded);
        end else if (discarded && (discards[q] != 8'hFF)) begin
          discards[q] <= discards[q] + 8'd1;
        end
      end
    end

    // Flush until the queue is empty and no pop of it waits. A pop that arrives during the flush therefore
    // still finds FLUSH_BUSY set when its lane serves it.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flush_busy[q] <= 1'b0;
      end else if (selected && (request_register == FLUSH) && request_data[0]) begin
        flush_busy[q] <= 1'b1;
      end else if (empty[q] && !pop_waiting[q]) begin
        flush_busy[q] <= 1'b0;
      end
    end

    // Error injection, where a write beats the clear on use
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        inject_bit_a[q] <= '0;
        inject_enable_a[q] <= 1'b0;
        inject_bit_b[q] <= '0;
        inject_enable_b[q] <= 1'b0;
      end else if (selected && (request_register == INJECT)) begin
        inject_bit_a[q] <= request_data[6:0];
        inject_enable_a[q] <= request_data[7];
        inject_bit_b[q] <= request_data[14:8];
        inject_enable_b[q] <= request_data[15];
      end else if (inject_hit) begin
        inject_enable_a[q] <= 1'b0;
        inject_enable_b[q] <= 1'b0;
      end
    end

    assign error_flag[q] = credit_error[q] || ecc_error[q];
  end

  // Hold a credit release until its lane applies it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
    end else if (request_valid && request_write && (request_register == RELEASE)) begin
      release_pending <= 1'b1;
    end else if (|release_done) begin
      release_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid && request_write && (request_register == RELEASE)) begin
      release_target <= request_queue;
      release_sender <= request_data[4:0];
    end
  end

  assign release_valid[0] = release_pending && !release_target[2];
  assign release_valid[1] = release_pending && release_target[2];
  assign release_queue = release_target[1:0];

  // Read eight sender counts for the registers, a cycle ahead of the read mux
  assign group_index = {request_queue, request_register[1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= request_valid && !request_write;
    end
  end

  always_ff @(posedge clk) begin
    group_data <= group_count;
  end

  // Read mux
  always_comb begin
    case (request_register)
      CREDIT: read_data = {23'd0, limit_request[request_queue] != limit[request_queue], limit[request_queue], limit_request[request_queue]};
      THRESH: read_data = threshold[request_queue];
      CTRL: read_data = {23'd0, error_enable[request_queue], 2'd0, priority_mask[request_queue], level_enable[request_queue]};
      STATUS: read_data = {8'd0, occupancy[request_queue], discards[request_queue], 5'd0, flush_busy[request_queue], ecc_error[request_queue], credit_error[request_queue]};
      INJECT: read_data = {16'd0, inject_enable_b[request_queue], inject_bit_b[request_queue], inject_enable_a[request_queue], inject_bit_a[request_queue]};
      LEVEL_COUNT: read_data = level_count[request_queue];
      4'h8, 4'h9, 4'hA, 4'hB: read_data = group_data;
      default: read_data = '0;
    endcase
  end

  // Complete a write a cycle after the request, a read a cycle later, and a release once it is applied
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= (request_valid && request_write && (request_register != RELEASE)) || read_pending || (|release_done);
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= read_pending ? read_data : '0;
  end

endmodule
