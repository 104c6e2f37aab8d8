// AXI4-Lite slave

module mbx_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        core_available,
  output logic        request,
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_wdata,
  output logic        request_flush,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data
);

  typedef enum logic [2:0] {
    IDLE,
    READ_ADDRESS,
    WRITE_ADDRESS,
    REQUEST,
    RESPOND
  } state_t;

  localparam logic [3:0] FLUSH = 4'h5;

  state_t      state;
  state_t      state_next;
  logic        read_access;
  logic        read_access_next;
  logic        read_turn;
  logic        address_done;
  logic        address_done_next;
  logic        data_done;
  logic        data_done_next;
  logic        full_strobe;
  logic        full_strobe_next;
  logic        dropped;
  logic        dropped_next;
  logic        write_waiting;
  logic        address_fire;
  logic        data_fire;
  logic        read_fire;
  logic        response_fire;
  logic        write_complete;
  logic        response_load;
  logic [31:0] response_data;
  logic        wdata_clk;
  logic        rdata_clk;
  logic        awready;
  logic        wready;
  logic        arready;
  logic        flush_address;

  assign address_fire = s_axi_awvalid && s_axi_awready;
  assign data_fire = s_axi_wvalid && s_axi_wready;
  assign read_fire = s_axi_arvalid && s_axi_arready;
  assign response_fire = (s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready);
  assign write_waiting = s_axi_awvalid || s_axi_wvalid;
  assign write_complete = (address_done || address_fire) && (data_done || data_fire);
  assign full_strobe_next = data_fire ? (s_axi_wstrb == 4'hF) : full_strobe;

  // Choose the next access and follow it to its response
  always_comb begin
    state_next = state;
    read_access_next = read_access;
    address_done_next = address_done || address_fire;
    data_done_next = data_done || data_fire;
    response_load = 1'b0;
    response_data = '0;

    case (state)
      IDLE: begin
        if (core_available && !acknowledge) begin
          if (s_axi_arvalid && (read_turn || !write_waiting)) begin
            state_next = READ_ADDRESS;
            read_access_next = 1'b1;
          end else if (write_waiting) begin
            state_next = WRITE_ADDRESS;
            read_access_next = 1'b0;
          end
        end
      end

      READ_ADDRESS: begin
        if (read_fire && core_available) begin
          state_next = REQUEST;
        end else if (read_fire) begin
          state_next = RESPOND;
          response_load = 1'b1;
        end
      end

      WRITE_ADDRESS: begin
        if (write_complete && core_available && !dropped && full_strobe_next) begin
          state_next = REQUEST;
        end else if (write_complete) begin
          state_next = RESPOND;
        end
      end

      REQUEST: begin
        if (acknowledge) begin
          state_next = RESPOND;
          response_load = read_access;
          response_data = acknowledge_data;
        end else if (!core_available) begin
          state_next = RESPOND;
          response_load = read_access;
        end
      end

      RESPOND: begin
        if (response_fire) begin
          state_next = IDLE;
        end
      end
    endcase

    if (state_next == IDLE) begin
      address_done_next = 1'b0;
      data_done_next = 1'b0;
    end
  end

  // Drop a write whose halves straddle a core reset
  assign dropped_next = (state_next != IDLE) && (dropped || (!core_available && (address_done_next || data_done_next)));

  // Update the state and the registered handshake outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      read_access <= 1'b0;
      read_turn <= 1'b0;
      address_done <= 1'b0;
      data_done <= 1'b0;
      dropped <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      state <= state_next;
      read_access <= read_access_next;
      address_done <= address_done_next;
      data_done <= data_done_next;
      dropped <= dropped_next;
      awready <= (state_next == WRITE_ADDRESS) && !address_done_next && core_available;
      wready <= (state_next == WRITE_ADDRESS) && !data_done_next && core_available;
      arready <= (state_next == READ_ADDRESS) && core_available;
      s_axi_bvalid <= (state_next == RESPOND) && !read_access_next;
      s_axi_rvalid <= (state_next == RESPOND) && read_access_next;
      if (state == IDLE && state_next != IDLE) begin
        read_turn <= !read_access_next;
      end
    end
  end

  // Capture the address and the strobe check. Decode a queue's FLUSH register here, so that the
  // register bus sees it as a register bit on the crossing into the core domain.
  always_ff @(posedge clk) begin
    if (read_fire) begin
      request_address <= s_axi_araddr[11:2];
      flush_address <= 1'b0;
    end else if (address_fire) begin
      request_address <= s_axi_awaddr[11:2];
      flush_address <= !s_axi_awaddr[11] && (s_axi_awaddr[5:2] == FLUSH);
    end
    full_strobe <= full_strobe_next;
  end

  // Capture write data and read data through clock gates
  mbx_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (data_fire),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    request_wdata <= s_axi_wdata;
  end

  mbx_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    s_axi_rdata <= response_data;
  end

  // Close the channels in the cycle before each reset edge
  assign s_axi_awready = awready && rst_n;
  assign s_axi_wready = wready && rst_n;
  assign s_axi_arready = arready && rst_n;

  assign request = (state == REQUEST);
  assign request_write = !read_access;
  assign request_flush = !read_access && flush_address && request_wdata[0];
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

endmodule
