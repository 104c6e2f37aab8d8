// Register bus to the slices

module mbx_register_bus (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            request,
  input  logic            request_write,
  input  logic [11:2]     request_address,
  input  logic [31:0]     request_wdata,
  input  logic            request_flush,
  output logic            acknowledge,
  output logic [31:0]     acknowledge_data,
  input  logic [31:0]     irq_status,
  output logic [3:0]      cfg_valid,
  output logic [3:0]      cfg_hold,
  input  logic [3:0]      hold_clear,
  output logic            cfg_write,
  output logic [6:0]      cfg_addr,
  output logic [31:0]     cfg_wdata,
  input  logic [3:0]      cfg_rvalid,
  input  logic [3:0][31:0] cfg_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4D42_5801;

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    BUSY,
    DONE
  } state_t;

  state_t      state;
  logic        start;
  logic        global_access;
  logic [1:0]  target;
  logic        abandoned;
  logic        completion;
  logic        answer_load;
  logic [31:0] answer;
  logic [31:0] global_data;
  logic [8:0]  global_offset;
  logic        wdata_clk;
  logic        answer_clk;
  logic [3:0]  slice_rvalid;
  logic [3:0][31:0] slice_rdata;

  // Read the AXI registers directly. The AXI clock is synchronous to clk, so these paths are
  // timed, and the request stays high until the acknowledge is seen, which moves each access
  // exactly once whatever the clock phase.
  assign start = (state == IDLE) && request;
  assign global_access = request_address[11];
  assign completion = (state == BUSY) && slice_rvalid[target];

  // Decode the global registers
  assign global_offset = request_address[10:2];

  always_comb begin
    global_data = '0;
    if (global_offset == 9'd0) begin
      global_data = irq_status;
    end else if (global_offset == 9'd1) begin
      global_data = BLOCK_ID;
    end
  end

  // Sequence one access at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      abandoned <= 1'b0;
      cfg_valid <= '0;
      cfg_hold <= '0;
    end else begin
      cfg_valid <= '0;
      cfg_hold <= '0;

      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (request && global_access) begin
            state <= DONE;
            acknowledge <= 1'b1;
          end else if (request && request_flush) begin
            state <= HOLD;
            cfg_hold[request_address[10:9]] <= 1'b1;
          end else if (request) begin
            state <= BUSY;
            cfg_valid[request_address[10:9]] <= 1'b1;
          end
        end

        // Pass a FLUSH write on only once the top's pop stage has handed the slice every pop of
        // the queue that it held at the write. Those pops are owed the queue's messages. An AXI
        // reset drops the write, since it must not reach the slice after the reset ends.
        HOLD: begin
          if (!request) begin
            state <= IDLE;
          end else if (hold_clear[target]) begin
            state <= BUSY;
            cfg_valid[target] <= 1'b1;
          end
        end

        BUSY: begin
          // A request that falls before its answer was cut by an AXI reset. Finish the slice
          // access but raise no acknowledge.
          if (!request) begin
            abandoned <= 1'b1;
          end
          if (completion && request && !abandoned) begin
            state <= DONE;
            acknowledge <= 1'b1;
          end else if (completion) begin
            state <= IDLE;
          end
        end

        DONE: begin
          if (!request) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Capture the slice access
  always_ff @(posedge clk) begin
    if (start) begin
      target <= request_address[10:9];
      cfg_write <= request_write;
      cfg_addr <= {request_address[8:6], request_address[5:2]};
    end
  end

  mbx_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    cfg_wdata <= request_wdata;
  end

  // Capture each slice answer before the select. The data register of the target slice loads in
  // every busy cycle, so it holds the completion's data in the cycle that the flag is seen.
  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic rdata_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_rvalid[k] <= 1'b0;
      end else begin
        slice_rvalid[k] <= cfg_rvalid[k];
      end
    end

    mbx_clock_gate u_rdata_gate (
      .clk         (clk),
      .enable      ((state == BUSY) && (target == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
      slice_rdata[k] <= cfg_rdata[k];
    end
  end

  // Capture the read answer
  assign answer_load = (start && global_access) || completion;
  assign answer = (state == IDLE) ? global_data : slice_rdata[target];

  mbx_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_load),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    acknowledge_data <= answer;
  end

endmodule
