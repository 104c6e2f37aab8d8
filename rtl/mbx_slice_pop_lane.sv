// Pop lane

module mbx_slice_pop_lane #(
  parameter int LANE = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            pop_valid,
  output logic            pop_ready,
  input  logic [1:0]      pop_queue,

  input  logic [3:0][7:0] occupancy,
  input  logic [3:0]      empty,
  input  logic [3:0]      main_nonzero,
  input  logic [3:0][6:0] head,
  input  logic [3:0]      head_pending,
  input  logic [3:0]      flush_busy,

  output logic            read_valid,
  output logic [3:0]      read_bank,
  output logic [7:0]      read_row,
  output logic [3:0]      read_hot,
  input  logic            read_grant,
  input  logic [127:0]    read_word,

  output logic [3:0]      start_hot,
  output logic [3:0]      awaiting,
  output logic [3:0]      pop_waiting,

  output logic            dq_valid,
  output logic [127:0]    dq_data,

  output logic            lower_valid,
  output logic [7:0]      lower_index,
  input  logic            lower_nonzero,
  output logic            doorbell_valid,
  output logic [1:0]      doorbell_queue,
  output logic [1:0]      doorbell_level,
  output logic            error_valid,
  output logic [1:0]      error_queue,

  input  logic            release_valid,
  input  logic [1:0]      release_queue,
  input  logic [4:0]      release_sender,
  output logic            release_done,

  output logic            cr_valid,
  input  logic            cr_ready,
  output logic [4:0]      cr_sender,
  output logic [2:0]      cr_queue
);

  // Credits that the stream can always take, six in the buffer and one at the port
  localparam logic [2:0] RESERVE = 3'd7;

  logic            request_valid;
  logic            request_ready;
  logic [3:0]      request_hot;
  logic            request_late;
  logic [3:0]      arrival_hot;
  logic            arrival_late;
  logic [3:0]      flush_ready;
  logic [3:0]      queue_open;
  logic [3:0]      queue_readable;
  logic [3:0][3:0] queue_bank;
  logic [3:0][7:0] queue_row;
  logic [3:0][2:0] queue_left;
  logic            flush_any;
  logic [3:0]      flush_hot;
  logic            flush_turn;
  logic            room;
  logic            external_empty;
  logic            external_read;
  logic            flush_read;
  logic            pick_flush;
  logic [1:0]      read_queue;
  logic            start_read;
  logic            start_empty;
  logic [2:0]      reserved;
  logic [3:0][1:0] queued;
  logic [3:0][1:0] ordinary;
  logic            ready_before;

  logic            address_valid;
  logic            address_read;
  logic            address_flush;
  logic [1:0]      address_queue;
  logic [2:0]      address_remaining;
  logic            data_valid;
  logic            data_read;
  logic            data_flush;
  logic [1:0]      data_queue;
  logic [2:0]      data_remaining;
  logic            done_valid;
  logic            done_good;
  logic [1:0]      done_queue;
  logic [4:0]      done_sender;
  logic [1:0]      done_level;

  logic [119:0]    decoded;
  logic            corrected;
  logic            uncorrectable;
  logic            dq_clk;
  logic            credit_pop;
  logic            pop_credit;
  logic            release_take;
  logic            release_credit;
  logic            push_valid;
  logic [1:0]      push_drop;
  logic [7:0]      push_data;
  logic            stream_valid;
  logic [7:0]      stream_data;
  logic            stream_move;

  // Mark a pop that arrives while its queue is being flushed. Such a pop only waits for the flush to empty
  // the queue, while an earlier pop keeps its place ahead of the flush.
  assign arrival_hot = 4'd1 << pop_queue;
  assign arrival_late = (arrival_hot & flush_busy) != '0;

  // Pop input, holding the queue one-hot
  mbx_fifo #(
    .WIDTH (5),
    .DEPTH (2)
  ) u_pop_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (pop_valid),
    .in_ready  (pop_ready),
    .in_data   ({arrival_late, arrival_hot}),
    .out_valid (request_valid),
    .out_ready (request_ready),
    .out_data  ({request_late, request_hot})
  );

  // Count the pops of each queue held in the pop input, and those among them that came before a flush
  for (genvar q = 0; q < 4; q++) begin : g_queued
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queued[q] <= '0;
        ordinary[q] <= '0;
      end else begin
        queued[q] <= queued[q] + 2'(pop_valid && pop_ready && arrival_hot[q]) - 2'(request_ready && request_hot[q]);
        ordinary[q] <= ordinary[q] + 2'(pop_valid && pop_ready && arrival_hot[q] && !flush_busy[q]) - 2'(request_ready && request_hot[q] && !request_late);
      end
    end

    // Report a pop of the queue anywhere before the lane's choice. The top's pop stage can hide a second pop
    // only while this input was not ready in the cycle before, so that case counts for every queue.
    assign pop_waiting[q] = (queued[q] != '0) || (pop_valid && (pop_queue == 2'(q))) || !ready_before;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_before <= 1'b0;
    end else begin
      ready_before <= pop_ready;
    end
  end

  // Prepare every queue of the lane ahead of the choice. A flush reads only once every pop of the queue
  // that came before it has taken its own message.
  for (genvar q = 0; q < 4; q++) begin : g_queue
    assign queue_readable[q] = main_nonzero[q] && !head_pending[q];
    assign queue_open[q] = !empty[q] && queue_readable[q];
    assign queue_bank[q] = 4'b0001 << (head[q][1:0] + 2'(q));
    assign queue_row[q] = {1'(LANE), 2'(q), head[q][6:2]};
    assign queue_left[q] = (occupancy[q] > 8'd8) ? 3'd7 : 3'(occupancy[q] - 8'd1);
    assign flush_ready[q] = flush_busy[q] && queue_readable[q] && (ordinary[q] == '0);
  end

  // Choose the flushed queue a cycle ahead and confirm it on this cycle's flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_hot <= '0;
    end else begin
      flush_hot <= flush_ready & ~(flush_ready - 4'd1);
    end
  end

  assign flush_any = (flush_hot & flush_ready) != '0;

  // Hold reads while a credit release waits for this lane
  assign room = (reserved < RESERVE) && !release_valid;

  // Choose the pop to start. A late pop never reads, because its queue's flush lasts while the pop waits.
  assign external_empty = request_valid && ((request_hot & empty) != '0);
  assign external_read = request_valid && !request_late && ((request_hot & queue_open) != '0) && room;
  assign flush_read = flush_any && room;
  assign pick_flush = flush_read && (flush_turn || !request_valid);

  assign read_hot = pick_flush ? flush_hot : request_hot;
  assign read_queue = {read_hot[3] || read_hot[2], read_hot[3] || read_hot[1]};
  assign read_valid = pick_flush || external_read;

  always_comb begin
    read_bank = '0;
    read_row = '0;
    for (int q = 0; q < 4; q++) begin
      read_bank |= {4{read_hot[q]}} & queue_bank[q];
      read_row |= {8{read_hot[q]}} & queue_row[q];
    end
  end

  assign start_read = read_valid && read_grant;
  assign start_empty = external_empty && !pick_flush;
  assign request_ready = (start_read && !pick_flush) || start_empty;
  assign start_hot = {4{start_read}} & read_hot;

  // Alternate flush pops with external pops, every cycle in which both wait, so that neither decision waits
  // for the other
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_turn <= 1'b0;
    end else if (flush_read && request_valid) begin
      flush_turn <= !flush_turn;
    end
  end

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      data_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      address_valid <= start_read || start_empty;
      data_valid <= address_valid;
      done_valid <= data_valid && data_read;
    end
  end

  // Address stage
  always_ff @(posedge clk) begin
    address_read <= start_read;
    address_flush <= pick_flush;
    address_queue <= read_queue;
    address_remaining <= start_read ? queue_left[read_queue] : 3'd0;
  end

  // Data stage
  always_ff @(posedge clk) begin
    data_read <= address_read;
    data_flush <= address_flush && address_read;
    data_queue <= address_queue;
    data_remaining <= address_remaining;
  end

  // Correct the word
  mbx_ecc_decode u_decode (
    .code          (read_word),
    .data          (decoded),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  // Dequeue lane register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dq_valid <= 1'b0;
    end else begin
      dq_valid <= data_valid && !data_flush;
    end
  end

  // Load dq_data only with dq_valid, which the reset holds low
  mbx_clock_gate u_dq_gate (
    .clk         (clk),
    .enable      (rst_n && data_valid && !data_flush),
    .test_enable (scan_en),
    .gated_clk   (dq_clk)
  );

  always_ff @(posedge dq_clk) begin
    dq_data[119:0] <= data_read ? decoded : '0;
    dq_data[120] <= !data_read;
    dq_data[121] <= data_read && corrected;
    dq_data[122] <= data_read && uncorrectable;
    dq_data[124:123] <= data_queue;
    dq_data[127:125] <= data_remaining;
  end

  // Keep what the counters and doorbell need
  always_ff @(posedge clk) begin
    done_good <= !uncorrectable;
    done_queue <= data_queue;
    done_sender <= decoded[116:112];
    done_level <= decoded[118:117];
  end

  // Lower counts for a good word, else use the free slot for a release
  assign credit_pop = done_valid && done_good;
  assign release_take = release_valid && !credit_pop && (reserved < RESERVE);
  assign release_done = release_take;

  assign lower_valid = credit_pop || release_take;
  assign lower_index = credit_pop ? {1'(LANE), done_queue, done_sender} : {1'(LANE), release_queue, release_sender};

  // Return a credit only where the count was not zero, so that credits never exceed the count
  assign pop_credit = credit_pop && lower_nonzero;
  assign release_credit = release_take && lower_nonzero;

  assign doorbell_valid = credit_pop;
  assign doorbell_queue = done_queue;
  assign doorbell_level = done_level;

  assign error_valid = done_valid && !done_good;
  assign error_queue = done_queue;

  // Flag queues with pops whose priority is not yet known
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      awaiting[q] = (address_valid && address_read && (address_queue == 2'(q))) || (data_valid && data_read && (data_queue == 2'(q))) || (done_valid && (done_queue == 2'(q)));
    end
  end

  // Push credits a cycle after the counters answer, keeping the count path short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      push_drop <= '0;
    end else begin
      push_valid <= pop_credit || release_credit;
      push_drop <= 2'(done_valid && !pop_credit) + 2'(release_take && !lower_nonzero);
    end
  end

  always_ff @(posedge clk) begin
    push_data <= pop_credit ? {done_sender, 1'(LANE), done_queue} : {release_sender, 1'(LANE), release_queue};
  end

  // Reserve stream room for every read in flight and every release, and give back what returns no credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 3'(start_read) + 3'(release_take) - 3'(push_drop) - 3'(cr_valid && cr_ready);
    end
  end

  // Credit stream
  mbx_fifo #(
    .WIDTH (8),
    .DEPTH (6)
  ) u_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (push_valid),
    .in_ready  (),
    .in_data   (push_data),
    .out_valid (stream_valid),
    .out_ready (!cr_valid || cr_ready),
    .out_data  (stream_data)
  );

  assign stream_move = stream_valid && (!cr_valid || cr_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cr_valid <= 1'b0;
    end else if (!cr_valid || cr_ready) begin
      cr_valid <= stream_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_move) begin
      cr_sender <= stream_data[7:3];
      cr_queue <= stream_data[2:0];
    end
  end

endmodule
