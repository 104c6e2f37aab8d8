// Mailbox fabric top

module mbx_top (
  input  logic          clk,
  input  logic          axi_clk,
  input  logic          rst_n,
  input  logic          axi_rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  input  logic [7:0]    ig_valid,
  output logic [7:0]    ig_ready,
  input  logic [1023:0] ig_data,

  input  logic [7:0]    pop_valid,
  output logic [7:0]    pop_ready,
  input  logic [15:0]   pop_queue,

  output logic [7:0]    dq_valid,
  output logic [1023:0] dq_data,

  output logic [31:0]   cr_valid,
  output logic [159:0]  cr_queue,

  output logic [31:0]   irq,

  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp
);

  // Resets and the AXI clock
  logic        core_reset_sync_n;
  logic [1:0]  core_reset_delay_n;
  logic        core_rst_n;
  logic        south_rst_n;
  logic        west_rst_n;
  logic        east_rst_n;
  logic [3:0]  slice_rst_n;
  logic        slices_running;
  logic        core_available;
  logic        axi_tree_clk;
  logic        axi_reset_n;

  // Crossbar
  logic [7:0][3:0]        voq_valid;
  logic [7:0][3:0]        voq_grant;
  logic [7:0][3:0][122:0] voq_data;
  logic [3:0][1:0][3:0]   port_queue_valid;
  logic [3:0][1:0][3:0]   port_queue_grant;
  logic [3:0][1:0][3:0][122:0] port_queue_data;

  // Slice ports
  logic [3:0][1:0]        slice_in_valid;
  logic [3:0][1:0]        slice_in_ready;
  logic [3:0][1:0][122:0] slice_in_message;
  logic [3:0][255:0]      slice_in_data;
  logic [3:0][1:0]        slice_pop_valid;
  logic [3:0][1:0]        slice_pop_ready;
  logic [3:0][3:0]        slice_pop_queue;
  logic [3:0][1:0]        slice_dq_valid;
  logic [3:0][255:0]      slice_dq_data;
  logic [3:0][1:0]        slice_cr_valid;
  logic [3:0][1:0]        slice_cr_ready;
  logic [3:0][9:0]        slice_cr_sender;
  logic [3:0][5:0]        slice_cr_queue;
  logic [3:0][7:0]        slice_irq;
  logic [3:0]             slice_ov_req_valid;
  logic [3:0]             slice_ov_req_ready;
  logic [3:0]             slice_ov_req_drain;
  logic [3:0][2:0]        slice_ov_req_queue;
  logic [3:0][3:0]        slice_ov_req_entry;
  logic [3:0][6:0]        slice_ov_req_slot;
  logic [3:0][127:0]      slice_ov_req_data;
  logic [3:0]             slice_ov_rsp_valid;
  logic [3:0]             slice_ov_rsp_ready;
  logic [3:0][2:0]        slice_ov_rsp_queue;
  logic [3:0][6:0]        slice_ov_rsp_slot;
  logic [3:0][127:0]      slice_ov_rsp_data;
  logic [3:0]             slice_cfg_valid;
  logic [3:0]             slice_cfg_hold;
  logic [3:0]             slice_hold_clear;
  logic                   slice_cfg_write;
  logic [6:0]             slice_cfg_addr;
  logic [31:0]            slice_cfg_wdata;
  logic [3:0]             slice_cfg_rvalid;
  logic [3:0][31:0]       slice_cfg_rdata;
  logic [3:0][1:0]        slice_scan_out;

  // Register bus handshake
  logic        bus_request;
  logic        bus_request_write;
  logic [11:2] bus_request_address;
  logic [31:0] bus_request_wdata;
  logic        bus_request_flush;
  logic        bus_acknowledge;
  logic [31:0] bus_acknowledge_data;

  // Credit lanes
  logic [7:0]      lane_cr_valid;
  logic [7:0]      lane_cr_ready;
  logic [7:0][4:0] lane_cr_sender;
  logic [7:0][1:0] lane_cr_queue;
  logic [31:0][4:0] link_cr_queue;

  // Pop stages seen by the FLUSH hold
  logic [7:0]      lane_passing;
  logic [7:0][1:0] lane_flush_owed;

  // Synchronize the core reset
  mbx_sync #(
    .STAGES (2)
  ) u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_sync_n)
  );

  // Delay the core reset by two cycles. The AXI slave watches the undelayed reset and closes its
  // channels before any core register is cleared.
  (* keep *) always_ff @(posedge clk) begin
    core_reset_delay_n <= {core_reset_delay_n[0], core_reset_sync_n};
  end

  assign core_rst_n = core_reset_delay_n[1];

  // Copy the core reset next to the link pins and each group of lane pins. The copies load from
  // the same stage as core_rst_n and match it cycle for cycle. Both blocks carry keep, because
  // synthesis would otherwise merge the copies back into one flop.
  (* keep *) always_ff @(posedge clk) begin
    south_rst_n <= core_reset_delay_n[0];
    west_rst_n <= core_reset_delay_n[0];
    east_rst_n <= core_reset_delay_n[0];
  end

  for (genvar k = 0; k < 4; k++) begin : g_slice_reset
    always_ff @(posedge clk) begin
      slice_rst_n[k] <= core_rst_n;
    end
  end

  // Report the core ready once every slice has left reset. Only the rise goes through a register,
  // since the fall must reach the AXI slave before any core register is cleared.
  always_ff @(posedge clk) begin
    slices_running <= core_rst_n && (slice_rst_n == 4'hF);
  end

  assign core_available = core_reset_sync_n && slices_running;

  // Select the AXI tree clock and synchronize its reset
  mbx_clock_mux u_axi_clock_mux (
    .clk0    (axi_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (axi_tree_clk)
  );

  mbx_sync #(
    .STAGES (2)
  ) u_axi_reset_sync (
    .clk (axi_tree_clk),
    .d   (axi_rst_n),
    .q   (axi_reset_n)
  );

  // Ingress buffers and output queues
  for (genvar link = 0; link < 8; link++) begin : g_link
    mbx_ingress_buffer u_ingress (
      .clk         (clk),
      .rst_n       (south_rst_n),
      .rst_next_n  (core_reset_delay_n[0]),
      .scan_en     (scan_en),
      .link_valid  (ig_valid[link]),
      .link_ready  (ig_ready[link]),
      .link_data   (ig_data[128*link +: 125]),
      .queue_valid (voq_valid[link]),
      .queue_grant (voq_grant[link]),
      .queue_data  (voq_data[link])
    );
  end

  // Route output queues to slice ports
  for (genvar k = 0; k < 4; k++) begin : g_route
    for (genvar p = 0; p < 2; p++) begin : g_port
      for (genvar i = 0; i < 4; i++) begin : g_input
        assign port_queue_valid[k][p][i] = voq_valid[4*p+i][k];
        assign port_queue_data[k][p][i] = voq_data[4*p+i][k];
        assign voq_grant[4*p+i][k] = port_queue_grant[k][p][i];
      end
    end
  end

  // Crossbar ports with their transport stages
  for (genvar k = 0; k < 4; k++) begin : g_port_slice
    for (genvar p = 0; p < 2; p++) begin : g_port
      mbx_crossbar_port u_crossbar (
        .clk         (clk),
        .rst_n       (south_rst_n),
        .scan_en     (scan_en),
        .queue_valid (port_queue_valid[k][p]),
        .queue_data  (port_queue_data[k][p]),
        .queue_grant (port_queue_grant[k][p]),
        .out_valid   (slice_in_valid[k][p]),
        .out_ready   (slice_in_ready[k][p]),
        .out_data    (slice_in_message[k][p])
      );

      // Restore the destination slice and the reserved bits
      assign slice_in_data[k][128*p +: 128] = {3'b000, 2'(k), slice_in_message[k][p]};
    end
  end

  // Pop stages and dequeue registers
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic       lane_rst_n;
    logic       head_valid;
    logic [1:0] head_queue;
    logic       spare_valid;
    logic [1:0] spare_queue;
    logic       take;
    logic       advance;
    logic       spare_next;
    logic       dq_clk;

    assign lane_rst_n = (lane < 4) ? west_rst_n : east_rst_n;

    // Keep the slice pop input in the head register, with a spare entry behind it
    assign take = pop_valid[lane] && pop_ready[lane];
    assign advance = !head_valid || slice_pop_ready[lane/2][lane%2];
    assign spare_next = lane_rst_n && !advance && (spare_valid || take);

    // Register the ready at its pin. It is low while the spare entry is full and in every cycle
    // whose closing edge resets the lane, so it follows the next value of the lane reset.
    always_ff @(posedge clk) begin
      pop_ready[lane] <= core_reset_delay_n[0] && !spare_next;
    end

    always_ff @(posedge clk) begin
      if (!lane_rst_n) begin
        head_valid <= 1'b0;
        spare_valid <= 1'b0;
      end else if (advance) begin
        head_valid <= spare_valid || take;
        spare_valid <= 1'b0;
      end else if (take) begin
        spare_valid <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (advance && spare_valid) begin
        head_queue <= spare_queue;
      end else if (advance) begin
        head_queue <= pop_queue[2*lane +: 2];
      end
      if (take && !advance) begin
        spare_queue <= pop_queue[2*lane +: 2];
      end
    end

    assign slice_pop_valid[lane/2][lane%2] = head_valid;
    assign slice_pop_queue[lane/2][2*(lane%2) +: 2] = head_queue;

    // Count the entries to pass on before a held FLUSH of the bus's queue
    assign lane_passing[lane] = head_valid && slice_pop_ready[lane/2][lane%2];
    assign lane_flush_owed[lane] = (spare_valid && spare_queue == slice_cfg_addr[5:4]) ? 2'd2 :
                                   (head_valid && head_queue == slice_cfg_addr[5:4]) ? 2'd1 : 2'd0;

    always_ff @(posedge clk) begin
      if (!lane_rst_n) begin
        dq_valid[lane] <= 1'b0;
      end else begin
        dq_valid[lane] <= slice_dq_valid[lane/2][lane%2];
      end
    end

    // Load dq_data only with dq_valid, which the lane reset holds low
    mbx_clock_gate u_dq_gate (
      .clk         (clk),
      .enable      (lane_rst_n && slice_dq_valid[lane/2][lane%2]),
      .test_enable (scan_en),
      .gated_clk   (dq_clk)
    );

    always_ff @(posedge dq_clk) begin
      dq_data[128*lane +: 128] <= slice_dq_data[lane/2][128*(lane%2) +: 128];
    end

    // Gather the lane's credit stream
    assign lane_cr_valid[lane] = slice_cr_valid[lane/2][lane%2];
    assign slice_cr_ready[lane/2][lane%2] = lane_cr_ready[lane];
    assign lane_cr_sender[lane] = slice_cr_sender[lane/2][5*(lane%2) +: 5];
    assign lane_cr_queue[lane] = slice_cr_queue[lane/2][3*(lane%2) +: 2];
  end

  // Release a held FLUSH write once its lane has passed on the pops taken before it. The bus
  // holds cfg_addr from the write's start, so the lane and queue stay fixed while it waits.
  for (genvar k = 0; k < 4; k++) begin : g_slice_hold
    logic       waiting;
    logic [1:0] owed;
    logic [1:0] owed_now;
    logic [1:0] lane_owed;
    logic       lane_pass;

    assign lane_owed = lane_flush_owed[2*k + slice_cfg_addr[6]];
    assign lane_pass = lane_passing[2*k + slice_cfg_addr[6]];
    assign owed_now = (lane_owed != 2'd0 && lane_pass) ? lane_owed - 2'd1 : lane_owed;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        waiting <= 1'b0;
        owed <= '0;
      end else if (slice_cfg_hold[k]) begin
        waiting <= 1'b1;
        owed <= owed_now;
      end else if (waiting && owed == 2'd0) begin
        waiting <= 1'b0;
      end else if (waiting && lane_pass) begin
        owed <= owed - 2'd1;
      end
    end

    // Keep the clear low while a new hold loads. A count left running by a write that an AXI
    // reset dropped could otherwise release the new write before its own pops have passed.
    assign slice_hold_clear[k] = waiting && (owed == 2'd0) && !slice_cfg_hold[k];
  end

  // Interrupt registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      irq <= '0;
    end else begin
      irq <= slice_irq;
    end
  end

  // Credit return merger
  mbx_credit_merger u_credit_merger (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .lane_valid   (lane_cr_valid),
    .lane_ready   (lane_cr_ready),
    .lane_sender  (lane_cr_sender),
    .lane_queue   (lane_cr_queue),
    .credit_valid (cr_valid),
    .credit_queue (link_cr_queue)
  );

  assign cr_queue = link_cr_queue;

  // Overflow store, one macro for each slice pair
  for (genvar m = 0; m < 2; m++) begin : g_overflow
    mbx_overflow_store u_overflow (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .request_valid  (slice_ov_req_valid[2*m +: 2]),
      .request_ready  (slice_ov_req_ready[2*m +: 2]),
      .request_drain  (slice_ov_req_drain[2*m +: 2]),
      .request_queue  (slice_ov_req_queue[2*m +: 2]),
      .request_entry  (slice_ov_req_entry[2*m +: 2]),
      .request_slot   (slice_ov_req_slot[2*m +: 2]),
      .request_data   (slice_ov_req_data[2*m +: 2]),
      .response_valid (slice_ov_rsp_valid[2*m +: 2]),
      .response_ready (slice_ov_rsp_ready[2*m +: 2]),
      .response_queue (slice_ov_rsp_queue[2*m +: 2]),
      .response_slot  (slice_ov_rsp_slot[2*m +: 2]),
      .response_data  (slice_ov_rsp_data[2*m +: 2])
    );
  end

  // AXI slave on the AXI tree
  mbx_axi_slave u_axi_slave (
    .clk              (axi_tree_clk),
    .rst_n            (axi_reset_n),
    .scan_en          (scan_en),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .core_available   (core_available),
    .request          (bus_request),
    .request_write    (bus_request_write),
    .request_address  (bus_request_address),
    .request_wdata    (bus_request_wdata),
    .request_flush    (bus_request_flush),
    .acknowledge      (bus_acknowledge),
    .acknowledge_data (bus_acknowledge_data)
  );

  // Register bus in the core domain
  mbx_register_bus u_register_bus (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .request          (bus_request),
    .request_write    (bus_request_write),
    .request_address  (bus_request_address),
    .request_wdata    (bus_request_wdata),
    .request_flush    (bus_request_flush),
    .acknowledge      (bus_acknowledge),
    .acknowledge_data (bus_acknowledge_data),
    .irq_status       (irq),
    .cfg_valid        (slice_cfg_valid),
    .cfg_hold         (slice_cfg_hold),
    .hold_clear       (slice_hold_clear),
    .cfg_write        (slice_cfg_write),
    .cfg_addr         (slice_cfg_addr),
    .cfg_wdata        (slice_cfg_wdata),
    .cfg_rvalid       (slice_cfg_rvalid),
    .cfg_rdata        (slice_cfg_rdata)
  );

  // Pass the slice chains to the top chains
  assign scan_out = slice_scan_out;

  // Slices

  mbx_slice u_slice_0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (slice_scan_out[0]),
    .in_valid     (slice_in_valid[0]),
    .in_ready     (slice_in_ready[0]),
    .in_data      (slice_in_data[0]),
    .pop_valid    (slice_pop_valid[0]),
    .pop_ready    (slice_pop_ready[0]),
    .pop_queue    (slice_pop_queue[0]),
    .dq_valid     (slice_dq_valid[0]),
    .dq_data      (slice_dq_data[0]),
    .cr_valid     (slice_cr_valid[0]),
    .cr_ready     (slice_cr_ready[0]),
    .cr_sender    (slice_cr_sender[0]),
    .cr_queue     (slice_cr_queue[0]),
    .irq          (slice_irq[0]),
    .ov_req_valid (slice_ov_req_valid[0]),
    .ov_req_ready (slice_ov_req_ready[0]),
    .ov_req_drain (slice_ov_req_drain[0]),
    .ov_req_queue (slice_ov_req_queue[0]),
    .ov_req_entry (slice_ov_req_entry[0]),
    .ov_req_slot  (slice_ov_req_slot[0]),
    .ov_req_data  (slice_ov_req_data[0]),
    .ov_rsp_valid (slice_ov_rsp_valid[0]),
    .ov_rsp_ready (slice_ov_rsp_ready[0]),
    .ov_rsp_queue (slice_ov_rsp_queue[0]),
    .ov_rsp_slot  (slice_ov_rsp_slot[0]),
    .ov_rsp_data  (slice_ov_rsp_data[0]),
    .cfg_valid    (slice_cfg_valid[0]),
    .cfg_write    (slice_cfg_write),
    .cfg_addr     (slice_cfg_addr),
    .cfg_wdata    (slice_cfg_wdata),
    .cfg_rvalid   (slice_cfg_rvalid[0]),
    .cfg_rdata    (slice_cfg_rdata[0])
  );

  mbx_slice u_slice_1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (slice_scan_out[1]),
    .in_valid     (slice_in_valid[1]),
    .in_ready     (slice_in_ready[1]),
    .in_data      (slice_in_data[1]),
    .pop_valid    (slice_pop_valid[1]),
    .pop_ready    (slice_pop_ready[1]),
    .pop_queue    (slice_pop_queue[1]),
    .dq_valid     (slice_dq_valid[1]),
    .dq_data      (slice_dq_data[1]),
    .cr_valid     (slice_cr_valid[1]),
    .cr_ready     (slice_cr_ready[1]),
    .cr_sender    (slice_cr_sender[1]),
    .cr_queue     (slice_cr_queue[1]),
    .irq          (slice_irq[1]),
    .ov_req_valid (slice_ov_req_valid[1]),
    .ov_req_ready (slice_ov_req_ready[1]),
    .ov_req_drain (slice_ov_req_drain[1]),
    .ov_req_queue (slice_ov_req_queue[1]),
    .ov_req_entry (slice_ov_req_entry[1]),
    .ov_req_slot  (slice_ov_req_slot[1]),
    .ov_req_data  (slice_ov_req_data[1]),
    .ov_rsp_valid (slice_ov_rsp_valid[1]),
    .ov_rsp_ready (slice_ov_rsp_ready[1]),
    .ov_rsp_queue (slice_ov_rsp_queue[1]),
    .ov_rsp_slot  (slice_ov_rsp_slot[1]),
    .ov_rsp_data  (slice_ov_rsp_data[1]),
    .cfg_valid    (slice_cfg_valid[1]),
    .cfg_write    (slice_cfg_write),
    .cfg_addr     (slice_cfg_addr),
    .cfg_wdata    (slice_cfg_wdata),
    .cfg_rvalid   (slice_cfg_rvalid[1]),
    .cfg_rdata    (slice_cfg_rdata[1])
  );

  mbx_slice u_slice_2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (slice_scan_out[2]),
    .in_valid     (slice_in_valid[2]),
    .in_ready     (slice_in_ready[2]),
    .in_data      (slice_in_data[2]),
    .pop_valid    (slice_pop_valid[2]),
    .pop_ready    (slice_pop_ready[2]),
    .pop_queue    (slice_pop_queue[2]),
    .dq_valid     (slice_dq_valid[2]),
    .dq_data      (slice_dq_data[2]),
    .cr_valid     (slice_cr_valid[2]),
    .cr_ready     (slice_cr_ready[2]),
    .cr_sender    (slice_cr_sender[2]),
    .cr_queue     (slice_cr_queue[2]),
    .irq          (slice_irq[2]),
    .ov_req_valid (slice_ov_req_valid[2]),
    .ov_req_ready (slice_ov_req_ready[2]),
    .ov_req_drain (slice_ov_req_drain[2]),
    .ov_req_queue (slice_ov_req_queue[2]),
    .ov_req_entry (slice_ov_req_entry[2]),
    .ov_req_slot  (slice_ov_req_slot[2]),
    .ov_req_data  (slice_ov_req_data[2]),
    .ov_rsp_valid (slice_ov_rsp_valid[2]),
    .ov_rsp_ready (slice_ov_rsp_ready[2]),
    .ov_rsp_queue (slice_ov_rsp_queue[2]),
    .ov_rsp_slot  (slice_ov_rsp_slot[2]),
    .ov_rsp_data  (slice_ov_rsp_data[2]),
    .cfg_valid    (slice_cfg_valid[2]),
    .cfg_write    (slice_cfg_write),
    .cfg_addr     (slice_cfg_addr),
    .cfg_wdata    (slice_cfg_wdata),
    .cfg_rvalid   (slice_cfg_rvalid[2]),
    .cfg_rdata    (slice_cfg_rdata[2])
  );

  mbx_slice u_slice_3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (slice_scan_out[3]),
    .in_valid     (slice_in_valid[3]),
    .in_ready     (slice_in_ready[3]),
    .in_data      (slice_in_data[3]),
    .pop_valid    (slice_pop_valid[3]),
    .pop_ready    (slice_pop_ready[3]),
    .pop_queue    (slice_pop_queue[3]),
    .dq_valid     (slice_dq_valid[3]),
    .dq_data      (slice_dq_data[3]),
    .cr_valid     (slice_cr_valid[3]),
    .cr_ready     (slice_cr_ready[3]),
    .cr_sender    (slice_cr_sender[3]),
    .cr_queue     (slice_cr_queue[3]),
    .irq          (slice_irq[3]),
    .ov_req_valid (slice_ov_req_valid[3]),
    .ov_req_ready (slice_ov_req_ready[3]),
    .ov_req_drain (slice_ov_req_drain[3]),
    .ov_req_queue (slice_ov_req_queue[3]),
    .ov_req_entry (slice_ov_req_entry[3]),
    .ov_req_slot  (slice_ov_req_slot[3]),
    .ov_req_data  (slice_ov_req_data[3]),
    .ov_rsp_valid (slice_ov_rsp_valid[3]),
    .ov_rsp_ready (slice_ov_rsp_ready[3]),
    .ov_rsp_queue (slice_ov_rsp_queue[3]),
    .ov_rsp_slot  (slice_ov_rsp_slot[3]),
    .ov_rsp_data  (slice_ov_rsp_data[3]),
    .cfg_valid    (slice_cfg_valid[3]),
    .cfg_write    (slice_cfg_write),
    .cfg_addr     (slice_cfg_addr),
    .cfg_wdata    (slice_cfg_wdata),
    .cfg_rvalid   (slice_cfg_rvalid[3]),
    .cfg_rdata    (slice_cfg_rdata[3])
  );

endmodule
