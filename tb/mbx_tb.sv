// Mailbox top-level testbench

module mbx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mbx_ref_model_pkg::*;

  // Specified timing, in clk cycles
  localparam int IRQ_LATENCY = 7;
  localparam int POP_LATENCY = 5;
  localparam int IRQ_BOUND = 8;
  localparam int POP_BOUND = 7;
  localparam int IRQ_TAIL = 2;
  localparam int VISIBLE_AFTER = 4;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int CREDIT_LATENCY = 12;
  localparam int READY_AFTER_RESET = 12;
  localparam int AXI_RESPONSE_BOUND = 2 * 16;

  // Allowances the specification leaves open. Outputs are not judged for a few cycles after a
  // reset pin falls, because the pin passes two synchronizer stages and the reset copies first.
  // The rules for dq_data and cr_queue while their valids are low have no such allowance and are
  // judged in every cycle. A register write may move irq for a few cycles after its response.
  localparam int CORE_RESET_ACT = 6;
  localparam int AXI_RESET_ACT = 8;
  localparam int REGISTER_SETTLE = 8;

  // Bench limits
  localparam longint RUN_LIMIT = 400000;
  localparam int POP_TIMEOUT = 600;
  localparam int AXI_TIMEOUT = 600;
  localparam int WORKLOAD_SEEDS = 9;

  // Ports
  logic          clk = 1'b0;
  logic          axi_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          axi_rst_n = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;
  logic [7:0]    ig_valid = '0;
  logic [7:0]    ig_ready;
  logic [1023:0] ig_data = '0;
  logic [7:0]    pop_valid = '0;
  logic [7:0]    pop_ready;
  logic [15:0]   pop_queue = '0;
  logic [7:0]    dq_valid;
  logic [1023:0] dq_data;
  logic [31:0]   cr_valid;
  logic [159:0]  cr_queue;
  logic [31:0]   irq;
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [11:0]   s_axi_awaddr = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b0;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [11:0]   s_axi_araddr = '0;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b0;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;

  mbx_top dut (.*);

  // Slice beside the design

  // The slice's own ports are judged on a copy that the bench drives, since the bench may not reach
  // into dut. It shares clk and rst_n with the top, and its two lanes pop their empty queues in turn
  // in every cycle, so that pops are in flight whenever rst_n falls.
  logic [1:0]   side_pop_valid = 2'b11;
  logic [3:0]   side_pop_queue = '0;
  logic [1:0]   side_pop_ready;
  logic [1:0]   side_dq_valid;
  logic [255:0] side_dq_data;
  logic [1:0]   side_scan_out;
  logic [1:0]   side_in_ready;
  logic [1:0]   side_cr_valid;
  logic [9:0]   side_cr_sender;
  logic [5:0]   side_cr_queue;
  logic [7:0]   side_irq;
  logic         side_ov_req_valid;
  logic         side_ov_req_drain;
  logic [2:0]   side_ov_req_queue;
  logic [3:0]   side_ov_req_entry;
  logic [6:0]   side_ov_req_slot;
  logic [127:0] side_ov_req_data;
  logic         side_ov_rsp_ready;
  logic         side_cfg_rvalid;
  logic [31:0]  side_cfg_rdata;
  logic [255:0] side_dq_before;
  bit [1:0]     side_waiting [2][$];
  bit [1:0]     side_handshake = '0;
  int           side_reset_samples = 0;
  longint       side_beats = 0;
  longint       side_resets = 0;

  mbx_slice side_slice (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (2'b00),
    .scan_out     (side_scan_out),
    .in_valid     (2'b00),
    .in_ready     (side_in_ready),
    .in_data      (256'd0),
    .pop_valid    (side_pop_valid),
    .pop_ready    (side_pop_ready),
    .pop_queue    (side_pop_queue),
    .dq_valid     (side_dq_valid),
    .dq_data      (side_dq_data),
    .cr_valid     (side_cr_valid),
    .cr_ready     (2'b11),
    .cr_sender    (side_cr_sender),
    .cr_queue     (side_cr_queue),
    .irq          (side_irq),
    .ov_req_valid (side_ov_req_valid),
    .ov_req_ready (1'b0),
    .ov_req_drain (side_ov_req_drain),
    .ov_req_queue (side_ov_req_queue),
    .ov_req_entry (side_ov_req_entry),
    .ov_req_slot  (side_ov_req_slot),
    .ov_req_data  (side_ov_req_data),
    .ov_rsp_valid (1'b0),
    .ov_rsp_ready (side_ov_rsp_ready),
    .ov_rsp_queue (3'd0),
    .ov_rsp_slot  (7'd0),
    .ov_rsp_data  (128'd0),
    .cfg_valid    (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (7'd0),
    .cfg_wdata    (32'd0),
    .cfg_rvalid   (side_cfg_rvalid),
    .cfg_rdata    (side_cfg_rdata)
  );

  // Clocks

  real    period_ns = 0.9434;
  longint edge_count = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Run state

  mbx_ref_model model;
  string        test_name;
  int           failures = 0;
  int           failure_limit = 10;
  bit           judging = 1'b0;
  bit           trace = 1'b0;

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", edge_count, text);
    if (failures >= failure_limit) begin
      $display("BENCH FAIL stopped after %0d errors", failures);
      $finish;
    end
  endfunction

  function automatic longint later(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // Reset control

  bit     core_reset_request = 1'b1;
  bit     axi_reset_request = 1'b1;
  longint core_reset_edge = 0;
  longint axi_reset_edge = 0;
  bit     core_reset_done = 1'b0;

  function automatic bit core_settling();
    return edge_count < core_reset_edge + CORE_RESET_ACT;
  endfunction

  function automatic bit core_held();
    return !rst_n && !core_settling();
  endfunction

  function automatic bit axi_settling();
    return edge_count < axi_reset_edge + AXI_RESET_ACT;
  endfunction

  function automatic bit axi_held();
    return !axi_rst_n && !axi_settling();
  endfunction

  // Ingress agent

  typedef struct packed {
    logic [4:0] queue;
    message_t   message;
  } ingress_word_t;

  ingress_word_t send_list [LINKS][$];
  ingress_word_t link_word [LINKS];
  bit            link_busy [LINKS];
  int            balance [SENDERS][QUEUES];
  bit [15:0]     next_tag [SENDERS];

  int            traffic_percent = 0;
  int            traffic_queues [$];
  bit [7:0]      traffic_links = '1;
  int            contention_slack = 8;
  int            queue_slack [QUEUES];
  bit            latency_exact [QUEUES];

  longint        enqueued = 0;
  longint        discarded = 0;
  longint        last_accept [QUEUES];
  int            slots_taken [QUEUES];
  int            link_accepts [LINKS];
  int            link_stalls [LINKS];
  int            lane_stalls [LANES];

  // Pop agent

  typedef struct packed {
    logic [1:0]  queue;
    logic [63:0] edge_index;
  } pop_record_t;

  bit [1:0]      pop_list [LANES][$];
  bit            lane_busy [LANES];
  bit [1:0]      lane_queue [LANES];
  pop_record_t   pending [LANES][$];
  int            pop_percent = 0;
  bit [7:0]      pop_lanes = '1;
  int            poll [LANES];
  bit            pop_smart = 1'b0;

  longint        dequeued = 0;
  longint        empty_answers = 0;
  int            pop_latency_worst = 0;
  int            pop_latency_last = 0;
  int            lane_handshakes [LANES];
  int            lane_beats [LANES];
  longint        last_dequeue [QUEUES];
  int            last_remaining [QUEUES];
  int            last_link [QUEUES];
  bit            logging = 1'b0;
  mbx_entry      popped_log [$];

  // Interrupt tracking

  longint        irq_quiet [QUEUES];
  bit            irq_loose [QUEUES];

  // Credit tracking

  int            credits_seen [SENDERS][QUEUES];
  longint        credit_deadlines [SENDERS][$];
  longint        link_deadline [SENDERS];

  // Flush tracking

  longint        flush_from [QUEUES];
  longint        flush_accept [QUEUES];
  int            flush_waiting [QUEUES];
  int            flush_found [QUEUES];
  logic          flush_pop_ready [QUEUES];
  int            flush_met = 0;
  int            flush_late = 0;
  int            pops_before_flush = 0;
  int            before_empty = 0;
  int            pops_near_flush = 0;
  int            near_flushed = 0;
  int            near_empty = 0;

  // Answers of one watched lane
  typedef struct packed {
    logic [63:0] handshake;
    logic [63:0] answer;
    logic        empty;
  } answer_record_t;

  int             watch_lane = -1;
  answer_record_t watch_log [$];

  // Reset exit tracking

  bit            core_exit_watch = 1'b0;
  longint        core_exit_deadline;
  bit [7:0]      ig_ready_seen;
  bit [7:0]      pop_ready_seen;

  // AXI master

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic        check;
    logic [31:0] mask;
  } axi_access_t;

  axi_access_t   axi_list [$];
  int        axi_issued = 0;
  int        axi_finished = 0;
  bit        axi_overlap = 1'b0;
  bit        axi_random_ready = 1'b0;
  int        axi_background = 0;

  logic      axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr = '0;
  logic      axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic      axi_bready = 1'b0;
  logic      axi_arvalid = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic      axi_rready = 1'b0;

  bit        write_active = 1'b0;
  axi_access_t   write_access;
  bit        write_meets_pops;
  bit        aw_done;
  bit        w_done;
  bit        write_applied;
  int        aw_delay;
  int        w_delay;
  longint    write_start;
  bit        write_hit_by_reset;

  bit        read_active = 1'b0;
  axi_access_t   read_access;
  bit        ar_done;
  longint    read_start;
  bit [31:0] read_before;
  bit        read_hit_by_reset;
  bit [31:0] read_result;

  bit        bvalid_waiting = 1'b0;
  bit        rvalid_waiting = 1'b0;
  bit [31:0] rdata_waiting;

  bit        master_in_reset = 1'b0;
  int        master_reset_delay = 0;
  bit        release_credited = 1'b0;
  int        release_seen;
  longint    read_address_edge;
  bit        axi_exit_watch = 1'b0;
  bit        axi_exit_seen;
  longint    axi_exit_deadline;
  longint    axi_address_deadline = 0;
  bit        lost_write = 1'b0;
  bit        lost_write_applied = 1'b0;
  bit        lost_read = 1'b0;
  longint    write_accept_edge;
  longint    write_response_edge;

  // Messages

  function automatic message_t make_message(int sender, int level);
    message_t message;
    message.payload = {$urandom(), $urandom(), $urandom()};
    message.tag = next_tag[sender];
    message.sender = 5'(sender);
    message.level = 2'(level);
    message.last = 1'($urandom_range(1));
    next_tag[sender]++;
    return message;
  endfunction

  function automatic int link_of(int sender);
    return sender / 4;
  endfunction

  // Queue a message on a chosen link, spending one of the sender's credits
  function automatic message_t send_on(int link, int sender, int queue, int level);
    ingress_word_t word;
    word.queue = 5'(queue);
    word.message = make_message(sender, level);
    balance[sender][queue]--;
    send_list[link].push_back(word);
    return word.message;
  endfunction

  function automatic message_t send(int sender, int queue, int level = -1);
    return send_on(link_of(sender), sender, queue, (level < 0) ? $urandom_range(3) : level);
  endfunction

  function automatic void pop(int queue, int count = 1);
    repeat (count) begin
      pop_list[queue / 4].push_back(2'(queue));
    end
  endfunction

  // Restore the sender balances after a core reset
  function automatic void reset_senders();
    for (int s = 0; s < SENDERS; s++) begin
      for (int q = 0; q < QUEUES; q++) begin
        balance[s][q] = LIMIT_RESET;
      end
    end
    for (int k = 0; k < LINKS; k++) begin
      if (link_busy[k]) begin
        balance[link_word[k].message.sender][link_word[k].queue]--;
      end
      foreach (send_list[k][i]) begin
        balance[send_list[k][i].message.sender][send_list[k][i].queue]--;
      end
    end
  endfunction

  // Choose a queue with a waiting message, else any
  function automatic bit [1:0] choose_pop(int lane);
    int best;
    int best_score;
    int score;
    best = $urandom_range(3);
    best_score = 0;
    if (!pop_smart) begin
      return 2'(best);
    end
    for (int i = 0; i < 4; i++) begin
      score = model.possibly_visible(4 * lane + i, edge_count + 1);
      foreach (pending[lane][j]) begin
        if (pending[lane][j].queue == i) begin
          score--;
        end
      end
      if (lane_busy[lane] && lane_queue[lane] == i) begin
        score--;
      end
      if (score > best_score || (score == best_score && score > 0 && $urandom_range(1))) begin
        best = i;
        best_score = score;
      end
    end
    return 2'(best);
  endfunction

  // Pick a sender and queue that still hold a credit
  function automatic void offer_message(int link);
    int sender;
    int queue;
    ingress_word_t word;
    for (int attempt = 0; attempt < 8; attempt++) begin
      sender = 4 * link + $urandom_range(3);
      queue = traffic_queues[$urandom_range(traffic_queues.size() - 1)];
      if (balance[sender][queue] > 0) begin
        word.queue = 5'(queue);
        word.message = make_message(sender, $urandom_range(3));
        balance[sender][queue]--;
        link_word[link] = word;
        link_busy[link] = 1'b1;
        return;
      end
    end
  endfunction

  // Drive the inputs after the falling edge

  function automatic void drive();
    if (core_reset_request && rst_n) begin
      core_reset_edge = edge_count;
      core_reset_done = 1'b0;
      side_resets++;
    end
    if (axi_reset_request && axi_rst_n) begin
      axi_reset_edge = edge_count;
      master_reset_delay = $urandom_range(2);
    end
    if (!core_reset_request && !rst_n) begin
      core_exit_watch = 1'b1;
      core_exit_deadline = edge_count + READY_AFTER_RESET;
      ig_ready_seen = '0;
      pop_ready_seen = '0;
    end
    if ((!core_reset_request && !rst_n) || (!axi_reset_request && !axi_rst_n)) begin
      axi_exit_watch = 1'b1;
      axi_exit_seen = 1'b0;
      axi_exit_deadline = edge_count + READY_AFTER_RESET;
    end
    rst_n = !core_reset_request;
    axi_rst_n = !axi_reset_request;

    // Pop the next queue of each lane of the slice beside the design
    for (int j = 0; j < 2; j++) begin
      if (side_handshake[j]) begin
        side_pop_queue[2*j +: 2] = side_pop_queue[2*j +: 2] + 2'd1;
      end
    end
    side_handshake = '0;

    for (int k = 0; k < LINKS; k++) begin
      ig_valid[k] = link_busy[k];
      if (link_busy[k]) begin
        ig_data[128*k +: 128] = {3'b000, link_word[k].queue, link_word[k].message};
      end else begin
        ig_data[128*k +: 128] = {$urandom(), $urandom(), $urandom(), $urandom()};
      end
    end

    for (int l = 0; l < LANES; l++) begin
      pop_valid[l] = lane_busy[l];
      pop_queue[2*l +: 2] = lane_busy[l] ? lane_queue[l] : 2'($urandom_range(3));
    end

    // Drop the AXI requests once the master's own reset has taken effect
    if (master_in_reset) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
    end

    s_axi_awvalid = axi_awvalid;
    s_axi_awaddr = axi_awvalid ? axi_awaddr : 12'($urandom());
    s_axi_wvalid = axi_wvalid;
    s_axi_wdata = axi_wvalid ? axi_wdata : $urandom();
    s_axi_wstrb = axi_wvalid ? axi_wstrb : 4'($urandom());
    s_axi_bready = axi_bready;
    s_axi_arvalid = axi_arvalid;
    s_axi_araddr = axi_arvalid ? axi_araddr : 12'($urandom());
    s_axi_rready = axi_rready;
  endfunction

  // Checks of the outputs

  // Judge the idle lanes and links in every cycle, resets included
  logic [1023:0] dq_data_before;

  function automatic void check_idle_outputs();
    for (int l = 0; l < LANES; l++) begin
      if (dq_valid[l] === 1'b0 && dq_data[128*l +: 128] !== dq_data_before[128*l +: 128]) begin
        fail($sformatf("dq_data of lane %0d changed from %h to %h while dq_valid is low", l,
                       dq_data_before[128*l +: 128], dq_data[128*l +: 128]));
      end
    end
    for (int s = 0; s < SENDERS; s++) begin
      if (cr_valid[s] === 1'b0 && cr_queue[5*s +: 5] !== 5'd0) begin
        fail($sformatf("cr_queue of link %0d is %0d while cr_valid is low", s, cr_queue[5*s +: 5]));
      end
    end
  endfunction

  // Judge the slice beside the design in every cycle, resets included. Pops in flight when rst_n
  // falls may go unanswered, and every other pop is answered empty, in order, with its own queue.
  function automatic void check_side_slice();
    bit [1:0]     queue;
    logic [127:0] word;

    for (int j = 0; j < 2; j++) begin
      word = side_dq_data[128*j +: 128];
      if (side_dq_valid[j] === 1'b0 && word !== side_dq_before[128*j +: 128]) begin
        fail($sformatf("dq_data of lane %0d of the slice beside the design changed from %h to %h while dq_valid is low, %0d edge(s) after rst_n fell",
                       j, side_dq_before[128*j +: 128], word, edge_count - core_reset_edge));
      end else if (side_dq_valid[j] === 1'b1) begin
        side_beats++;
        if (side_waiting[j].size() == 0) begin
          fail($sformatf("dq_valid on lane %0d of the slice beside the design with no pop waiting", j));
          continue;
        end
        queue = side_waiting[j].pop_front();
        if (word !== {3'd0, queue, 3'b001, 120'd0}) begin
          fail($sformatf("lane %0d of the slice beside the design answered %h to a pop of empty queue %0d", j, word, queue));
        end
      end else if (side_dq_valid[j] !== 1'b0) begin
        fail($sformatf("dq_valid[%0d] of the slice beside the design is %b", j, side_dq_valid[j]));
      end
    end
  endfunction

  // Record the pops that the coming edge takes. Forget the waiting pops once the slice's reset has
  // acted, which is on the second edge after rst_n falls, because the slice registers the pin first.
  function automatic void accept_side_pops();
    side_reset_samples = rst_n ? 0 : side_reset_samples + 1;
    for (int j = 0; j < 2; j++) begin
      side_handshake[j] = rst_n && side_pop_valid[j] && side_pop_ready[j] === 1'b1;
      if (side_handshake[j]) begin
        side_waiting[j].push_back(side_pop_queue[2*j +: 2]);
      end
      if (side_reset_samples >= 2) begin
        side_waiting[j].delete();
      end
    end
  endfunction

  function automatic void check_core_in_reset();
    if (ig_ready !== '0) begin
      fail($sformatf("ig_ready %b during core reset", ig_ready));
    end
    if (pop_ready !== '0) begin
      fail($sformatf("pop_ready %b during core reset", pop_ready));
    end
    if (dq_valid !== '0) begin
      fail($sformatf("dq_valid %b during core reset", dq_valid));
    end
    if (cr_valid !== '0) begin
      fail($sformatf("cr_valid %h during core reset", cr_valid));
    end
    if (irq !== '0) begin
      fail($sformatf("irq %h during core reset", irq));
    end
  endfunction

  // Slack of one queue
  function automatic int slack_of(int queue);
    return (queue_slack[queue] >= 0) ? queue_slack[queue] : contention_slack;
  endfunction

  function automatic void check_dequeue();
    pop_record_t record;
    int          queue;
    int          latency;
    logic [127:0] word;
    flush_side_t side;

    for (int l = 0; l < LANES; l++) begin
      if (dq_valid[l] === 1'b1) begin
        lane_beats[l]++;
        if (pending[l].size() == 0) begin
          fail($sformatf("dq_valid on lane %0d with no pop waiting", l));
          continue;
        end
        record = pending[l].pop_front();
        queue = 4 * l + record.queue;
        word = dq_data[128*l +: 128];
        if (trace) begin
          $display("trace %0d: lane %0d queue %0d answers pop of %0d with %h", edge_count, l, queue, record.edge_index, word);
        end
        latency = int'(edge_count - longint'(record.edge_index));
        pop_latency_last = latency;
        if (latency < POP_LATENCY) begin
          fail($sformatf("lane %0d answered after %0d cycles", l, latency));
        end
        if (latency_exact[queue] && latency != POP_LATENCY) begin
          fail($sformatf("lane %0d queue %0d answered after %0d cycles without contention", l, queue, latency));
        end
        side = flush_side(queue, record);
        if (!model.check_pop(queue, word, longint'(record.edge_index), edge_count, slack_of(queue), side)) begin
          fail($sformatf("lane %0d queue %0d, pop at cycle %0d: %s", l, queue, record.edge_index, model.error));
        end
        count_flush_side(side, word);
        if (l == watch_lane) begin
          watch_log.push_back('{handshake: record.edge_index, answer: 64'(edge_count), empty: word[DQ_EMPTY]});
        end
        if (model.popped != null && model.flushing[queue] && longint'(record.edge_index) > flush_from[queue]) begin
          fail($sformatf("queue %0d returned a message to a pop during its flush", queue));
        end
        if (model.credit_added) begin
          expect_credit(model.popped.message.sender, edge_count - POP_LATENCY + CREDIT_LATENCY + slack_of(queue));
        end
        if (model.popped != null) begin
          dequeued++;
          last_remaining[queue] = int'(word[127:125]);
          last_link[queue] = model.popped.link;
          if (latency > pop_latency_worst) begin
            pop_latency_worst = latency;
          end
          if (logging) begin
            popped_log.push_back(model.popped);
          end
        end else if (word[DQ_EMPTY] === 1'b1) begin
          empty_answers++;
        end
        last_dequeue[queue] = edge_count;
        irq_quiet[queue] = later(irq_quiet[queue], edge_count + IRQ_TAIL);
      end else if (dq_valid[l] !== 1'b0) begin
        fail($sformatf("dq_valid[%0d] is %b", l, dq_valid[l]));
      end
      if (pending[l].size() != 0 && edge_count - longint'(pending[l][0].edge_index) > POP_TIMEOUT) begin
        fail($sformatf("pop on lane %0d at cycle %0d never answered", l, pending[l][0].edge_index));
        void'(pending[l].pop_front());
      end
    end
  endfunction

  // Place a pop against a FLUSH of its queue by the pin handshakes. A pop handshaken before the later
  // of the write's address and data handshakes is ordinary wherever it waits in the block, one
  // handshaken after the write response meets FLUSH_BUSY, and one in between may meet either.
  function automatic flush_side_t flush_side(int queue, pop_record_t record);
    if (!model.flushing[queue]) begin
      return POP_PLAIN;
    end
    if (longint'(record.edge_index) < flush_accept[queue]) begin
      return POP_BEFORE_FLUSH;
    end
    if (longint'(record.edge_index) <= flush_from[queue]) begin
      return POP_NEAR_FLUSH;
    end
    return POP_PLAIN;
  endfunction

  // Count the pops that met a FLUSH. A pop near one passes with a flushed message or an empty answer.
  function automatic void count_flush_side(flush_side_t side, logic [127:0] word);
    if (side == POP_BEFORE_FLUSH) begin
      pops_before_flush++;
      before_empty += int'(word[DQ_EMPTY] === 1'b1);
    end
    if (side != POP_NEAR_FLUSH) begin
      return;
    end
    pops_near_flush++;
    if (model.popped != null && model.popped.flushed) begin
      near_flushed++;
    end else if (word[DQ_EMPTY] === 1'b1) begin
      near_empty++;
    end
  endfunction

  // Expect a credit on a link by a deadline, one a cycle on each link
  function automatic void expect_credit(int sender, longint deadline);
    deadline = later(deadline, link_deadline[sender] + 1);
    link_deadline[sender] = deadline;
    credit_deadlines[sender].push_back(deadline);
  endfunction

  function automatic void check_credits();
    int queue;
    for (int s = 0; s < SENDERS; s++) begin
      if (cr_valid[s] === 1'b1) begin
        queue = cr_queue[5*s +: 5];
        credits_seen[s][queue]++;
        if (trace) begin
          $display("trace %0d: credit to sender %0d for queue %0d", edge_count, s, queue);
        end
        if (model.take_credit(s, queue)) begin
          balance[s][queue]++;
          if (credit_deadlines[s].size() != 0) begin
            void'(credit_deadlines[s].pop_front());
          end
        end else begin
          fail($sformatf("credit to sender %0d for queue %0d that is not owed", s, queue));
        end
      end else if (cr_valid[s] !== 1'b0) begin
        fail($sformatf("cr_valid[%0d] is %b", s, cr_valid[s]));
      end
      if (credit_deadlines[s].size() != 0 && credit_deadlines[s][0] < edge_count) begin
        fail($sformatf("credit to sender %0d overdue since cycle %0d", s, credit_deadlines[s][0]));
        void'(credit_deadlines[s].pop_front());
      end
    end
  endfunction

  function automatic bit write_open_to(int queue);
    return write_active && !write_access.address[11] && write_access.address[10:6] == queue;
  endfunction

  function automatic void check_interrupts();
    bit expected;
    for (int q = 0; q < QUEUES; q++) begin
      if (irq_loose[q] || edge_count < irq_quiet[q] || write_open_to(q)) begin
        continue;
      end
      expected = model.irq(q);
      if (irq[q] !== expected) begin
        fail($sformatf("irq[%0d] is %b, expected %b (levels %0d %0d %0d %0d)", q, irq[q], expected,
                       model.level_count(q, 0), model.level_count(q, 1), model.level_count(q, 2), model.level_count(q, 3)));
        irq_quiet[q] = edge_count + 50;
      end
    end
  endfunction

  function automatic bit [31:0] model_irq();
    bit [31:0] value;
    for (int q = 0; q < QUEUES; q++) begin
      value[q] = model.irq(q);
    end
    return value;
  endfunction

  // Handshakes at the coming rising edge

  function automatic void accept_ingress();
    int      queue;
    longint  accepted;
    for (int k = 0; k < LINKS; k++) begin
      if (link_busy[k] && ig_ready[k] !== 1'b1) begin
        link_stalls[k]++;
      end
      if (!(link_busy[k] && ig_ready[k] === 1'b1)) begin
        continue;
      end
      link_busy[k] = 1'b0;
      if (!judging || core_settling()) begin
        continue;
      end
      queue = link_word[k].queue;
      accepted = edge_count + 1;
      if (trace) begin
        $display("trace %0d: link %0d takes %h for queue %0d", accepted, k, link_word[k].message, queue);
      end
      link_accepts[k]++;
      if (model.admit(queue, link_word[k].message, k, accepted)) begin
        enqueued++;
        slots_taken[queue]++;
      end else begin
        discarded++;
      end
      last_accept[queue] = accepted;
      irq_quiet[queue] = later(irq_quiet[queue], accepted + IRQ_LATENCY + 1 + slack_of(queue));
    end
  endfunction

  function automatic void accept_pops();
    pop_record_t record;
    for (int l = 0; l < LANES; l++) begin
      if (lane_busy[l] && pop_ready[l] !== 1'b1) begin
        lane_stalls[l]++;
      end
      if (!(lane_busy[l] && pop_ready[l] === 1'b1)) begin
        continue;
      end
      lane_busy[l] = 1'b0;
      if (!judging || core_settling()) begin
        continue;
      end
      record.queue = lane_queue[l];
      record.edge_index = 64'(edge_count + 1);
      if (trace) begin
        $display("trace %0d: lane %0d pops queue %0d", edge_count + 1, l, 4 * l + lane_queue[l]);
      end
      pending[l].push_back(record);
      lane_handshakes[l]++;
      if (write_starts_flush() && write_applied && write_access.address[10:6] == 5'(4 * l + lane_queue[l])) begin
        write_meets_pops = 1'b1;
      end
    end
  endfunction

  function automatic void plan_ingress();
    for (int k = 0; k < LINKS; k++) begin
      if (link_busy[k]) begin
        continue;
      end
      if (send_list[k].size() != 0) begin
        link_word[k] = send_list[k].pop_front();
        link_busy[k] = 1'b1;
      end else if (traffic_percent != 0 && traffic_links[k] && traffic_queues.size() != 0
                   && $urandom_range(99) < traffic_percent) begin
        offer_message(k);
      end
    end
  endfunction

  function automatic void plan_pops();
    for (int l = 0; l < LANES; l++) begin
      if (lane_busy[l]) begin
        continue;
      end
      if (pop_list[l].size() != 0) begin
        lane_queue[l] = pop_list[l].pop_front();
        lane_busy[l] = 1'b1;
      end else if (poll[l] >= 0) begin
        lane_queue[l] = 2'(poll[l]);
        lane_busy[l] = 1'b1;
      end else if (pop_percent != 0 && pop_lanes[l] && $urandom_range(99) < pop_percent) begin
        lane_queue[l] = choose_pop(l);
        lane_busy[l] = 1'b1;
      end
    end
  endfunction

  // AXI master, stepped before every rising edge of axi_clk

  function automatic int pops_in_flight(int queue);
    int count;
    count = 0;
    foreach (pending[queue / 4][i]) begin
      if (pending[queue / 4][i].queue == 2'(queue % 4)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit write_starts_flush();
    return write_active && !write_access.address[11] && {write_access.address[5:2], 2'b00} == REG_FLUSH
           && write_access.data[0] && write_access.strobe == 4'hF;
  endfunction

  // Edge from which the open write is timed. A FLUSH waits in the top while pops of its queue that
  // were handshaken before it are still in the top's pop stage, and those can wait for drained words
  // for hundreds of cycles. Such a write is therefore not timed while any pop of its queue is in
  // flight, and is timed from the last answer of its queue after that.
  function automatic longint write_timed_from(longint start);
    int queue;
    queue = write_access.address[10:6];
    if (!write_meets_pops) begin
      return start;
    end
    if (pops_in_flight(queue) != 0) begin
      return edge_count;
    end
    return later(start, last_dequeue[queue]);
  endfunction

  function automatic void apply_write(axi_access_t access);
    int queue;
    queue = access.address[10:6];
    release_credited = 1'b0;
    if (access.address[11] || access.strobe != 4'hF) begin
      return;
    end
    case ({access.address[5:2], 2'b00})
      REG_FLUSH: begin
        write_meets_pops = access.data[0] && pops_in_flight(queue) != 0;
        if (access.data[0] && !model.flushing[queue]) begin
          irq_loose[queue] = 1'b1;
          flush_accept[queue] = write_accept_edge;
          flush_waiting[queue] = pops_in_flight(queue);
          flush_found[queue] = int'(model.occupancy(queue));
          flush_pop_ready[queue] = pop_ready[queue / 4];
        end
      end
      REG_RELEASE: begin
        release_credited = model.sender_count[queue][access.data[4:0]] != 0;
        release_seen = credits_seen[access.data[4:0]][queue];
      end
      default: ;
    endcase
    model.write_register(access.address, access.data, access.strobe);
  endfunction

  function automatic void finish_write();
    int queue;
    if (trace) begin
      $display("trace %0d: write %03h = %08h done", edge_count + 1, write_access.address, write_access.data);
    end
    queue = write_access.address[10:6];
    if (!write_access.address[11]) begin
      irq_quiet[queue] = later(irq_quiet[queue], edge_count + 1 + REGISTER_SETTLE);
    end
    if (write_applied && !write_hit_by_reset && !write_access.address[11] && write_access.strobe == 4'hF) begin
      if ({write_access.address[5:2], 2'b00} == REG_FLUSH && write_access.data[0]) begin
        flush_from[queue] = edge_count + 1;
      end
      if ({write_access.address[5:2], 2'b00} == REG_RELEASE && release_credited
          && credits_seen[write_access.data[4:0]][queue] == release_seen) begin
        expect_credit(write_access.data[4:0], edge_count + 1 + CREDIT_LATENCY);
      end
    end
    write_active = 1'b0;
    write_response_edge = edge_count + 1;
    axi_finished++;
  endfunction

  function automatic void finish_read(bit [31:0] data);
    bit [31:0] expected;
    if (trace) begin
      $display("trace %0d: read %03h = %08h", edge_count + 1, read_access.address, data);
    end
    read_result = data;
    if (read_access.check) begin
      expected = model.read_register(read_access.address, model_irq());
      if (((data ^ expected) & read_access.mask) != 0) begin
        if (!(read_hit_by_reset && (data == '0 || ((data ^ read_before) & read_access.mask) == 0))) begin
          fail($sformatf("read of %03h gave %08h, expected %08h (mask %08h)", read_access.address, data, expected, read_access.mask));
        end
      end
    end else if (read_hit_by_reset && data != '0 && data != read_before) begin
      read_result = data;
    end
    read_active = 1'b0;
    axi_finished++;
  endfunction

  // Edge by which an address valid raised now must complete its handshake. It reaches the pins
  // after the coming axi_clk edge, and the slave answers one axi_clk cycle after it sees it.
  function automatic longint address_deadline();
    return edge_count + 1 + 2 * 2;
  endfunction

  function automatic void start_axi();
    axi_access_t access;
    while (axi_list.size() != 0) begin
      access = axi_list[0];
      if (access.write && !write_active && (!read_active || (axi_overlap && read_access.address != access.address))) begin
        void'(axi_list.pop_front());
        write_access = access;
        write_active = 1'b1;
        write_meets_pops = 1'b0;
        aw_done = 1'b0;
        w_done = 1'b0;
        write_applied = 1'b0;
        write_hit_by_reset = 1'b0;
        write_start = edge_count;
        case ($urandom_range(axi_random_ready ? 2 : 0))
          0: begin aw_delay = 0; w_delay = 0; end
          1: begin aw_delay = 0; w_delay = $urandom_range(1, 2); end
          default: begin aw_delay = $urandom_range(1, 2); w_delay = 0; end
        endcase
      end else if (!access.write && !read_active && (!write_active || (axi_overlap && write_access.address != access.address))) begin
        void'(axi_list.pop_front());
        read_access = access;
        read_active = 1'b1;
        ar_done = 1'b0;
        read_hit_by_reset = 1'b0;
        read_start = edge_count;
        axi_arvalid = 1'b1;
        axi_araddr = access.address;
        axi_address_deadline = address_deadline();
      end else begin
        break;
      end
    end
  endfunction

  // Issue a background access that leaves the model unchanged
  function automatic void background_axi();
    axi_access_t access;
    int queue;
    if (axi_background == 0 || axi_list.size() != 0 || write_active || read_active || $urandom_range(99) >= axi_background) begin
      return;
    end
    queue = $urandom_range(QUEUES - 1);
    access.check = 1'b1;
    access.mask = '1;
    access.strobe = 4'hF;
    case ($urandom_range(4))
      0: begin
        access.write = 1'b1;
        access.address = queue_address(queue, REG_THRESH);
        access.data = model.thresh[queue];
      end
      1: begin
        access.write = 1'b0;
        access.address = queue_address(queue, REG_STATUS);
        access.mask = 32'h0000_0003;
      end
      2: begin
        access.write = 1'b0;
        access.address = ADDR_ID;
      end
      default: begin
        access.write = 1'b0;
        access.address = queue_address(queue, ($urandom_range(1)) ? REG_THRESH : REG_CTRL);
      end
    endcase
    if (!access.write && access.address[5:0] == REG_STATUS) begin
      access.mask = 32'h0000_0000;
    end
    axi_list.push_back(access);
    axi_issued++;
  endfunction

  function automatic void drop_axi();
    if (write_active) begin
      lost_write = 1'b1;
      lost_write_applied = write_applied;
      write_active = 1'b0;
      axi_finished++;
    end
    if (read_active) begin
      lost_read = 1'b1;
      read_active = 1'b0;
      axi_finished++;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    bvalid_waiting = 1'b0;
    rvalid_waiting = 1'b0;
  endfunction

  function automatic void step_axi();
    bit judge;

    judge = judging && !axi_settling() && !(axi_reset_request && !axi_held());

    // Judge the outputs
    if (judge) begin
      if (axi_held()) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
          fail("AXI ready asserted during AXI reset");
        end
        if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
          fail("AXI response during AXI reset");
        end
      end else begin
        if (core_held() && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
          fail("AXI ready asserted during core reset");
        end
        if (s_axi_bvalid === 1'b1) begin
          if (!(write_active && aw_done && w_done)) begin
            fail("bvalid with no write open");
          end
          if (s_axi_bresp !== 2'b00) begin
            fail($sformatf("bresp %b", s_axi_bresp));
          end
        end
        if (bvalid_waiting && s_axi_bvalid !== 1'b1) begin
          fail("bvalid fell before bready");
        end
        if (s_axi_rvalid === 1'b1) begin
          if (!(read_active && ar_done)) begin
            fail("rvalid with no read open");
          end
          if (s_axi_rresp !== 2'b00) begin
            fail($sformatf("rresp %b", s_axi_rresp));
          end
          if (rvalid_waiting && s_axi_rdata !== rdata_waiting) begin
            fail("rdata changed before rready");
          end
        end
        if (rvalid_waiting && s_axi_rvalid !== 1'b1) begin
          fail("rvalid fell before rready");
        end
      end
    end


    // Expect a waiting address to be taken soon after the resets end. The slave raises its ready one
    // axi_clk cycle after it sees the valid, so an address raised near the deadline is judged later.
    if ((axi_awvalid && s_axi_awready === 1'b1) || (axi_arvalid && s_axi_arready === 1'b1) || (axi_wvalid && s_axi_wready === 1'b1)) begin
      axi_exit_seen = 1'b1;
    end
    if (axi_exit_watch && edge_count + 1 >= later(axi_exit_deadline, axi_address_deadline)) begin
      axi_exit_watch = 1'b0;
      if (judging && !axi_exit_seen && (axi_awvalid || axi_arvalid) && !(write_active && aw_done) && !(read_active && ar_done)) begin
        fail($sformatf("AXI address not taken within %0d cycles of the resets ending, or one axi_clk cycle after the slave saw it",
                       READY_AFTER_RESET));
      end
    end

    // Bound the response time
    if (judging && rst_n && s_axi_bvalid === 1'b1 && !bvalid_waiting && write_active && write_applied && !write_hit_by_reset
        && edge_count - write_timed_from(write_accept_edge) > AXI_RESPONSE_BOUND) begin
      fail($sformatf("write response %0d cycles after the address%s", edge_count - write_accept_edge,
                     write_meets_pops ? $sformatf(" and %0d after the last answer of its queue", edge_count - write_timed_from(write_accept_edge)) : ""));
    end
    if (judging && rst_n && s_axi_rvalid === 1'b1 && !rvalid_waiting && read_active && ar_done && !read_hit_by_reset
        && edge_count - read_address_edge > AXI_RESPONSE_BOUND) begin
      fail($sformatf("read response %0d cycles after the address", edge_count - read_address_edge));
    end

    // Write address and data
    if (axi_awvalid && s_axi_awready === 1'b1) begin
      aw_done = 1'b1;
      axi_awvalid = 1'b0;
    end
    if (axi_wvalid && s_axi_wready === 1'b1) begin
      w_done = 1'b1;
      axi_wvalid = 1'b0;
    end
    if (write_active && aw_done && w_done && !write_applied) begin
      write_applied = 1'b1;
      write_accept_edge = edge_count + 1;
      if (rst_n && !core_settling()) begin
        apply_write(write_access);
      end
    end

    // Write response
    bvalid_waiting = s_axi_bvalid === 1'b1 && !axi_bready;
    if (s_axi_bvalid === 1'b1 && axi_bready && write_active && aw_done && w_done) begin
      finish_write();
    end

    // Read
    if (axi_arvalid && s_axi_arready === 1'b1) begin
      ar_done = 1'b1;
      axi_arvalid = 1'b0;
      read_address_edge = edge_count + 1;
      read_before = model.read_register(read_access.address, model_irq());
    end
    rvalid_waiting = s_axi_rvalid === 1'b1 && !axi_rready;
    rdata_waiting = s_axi_rdata;
    if (s_axi_rvalid === 1'b1 && axi_rready && read_active && ar_done) begin
      finish_read(s_axi_rdata);
    end

    // Leave the bus idle once the master's own reset synchronizer has seen the pin
    if (axi_reset_request || !axi_rst_n) begin
      if (master_reset_delay == 0) begin
        master_in_reset = 1'b1;
      end else begin
        master_reset_delay--;
      end
    end else begin
      master_in_reset = 1'b0;
    end
    if (master_in_reset) begin
      drop_axi();
      return;
    end

    // Next requests
    background_axi();
    start_axi();
    if (write_active && !aw_done && !axi_awvalid) begin
      if (aw_delay == 0) begin
        axi_awvalid = 1'b1;
        axi_awaddr = write_access.address;
        axi_address_deadline = address_deadline();
      end else begin
        aw_delay--;
      end
    end
    if (write_active && !w_done && !axi_wvalid) begin
      if (w_delay == 0) begin
        axi_wvalid = 1'b1;
        axi_wdata = write_access.data;
        axi_wstrb = write_access.strobe;
      end else begin
        w_delay--;
      end
    end
    axi_bready = write_active && (!axi_random_ready || $urandom_range(2) != 0);
    axi_rready = read_active && (!axi_random_ready || $urandom_range(2) != 0);

    // Time out a silent slave
    if (write_active && edge_count - write_timed_from(write_start) > AXI_TIMEOUT && write_starts_flush() && write_applied) begin
      fail($sformatf("FLUSH write of queue %0d never completed: no response %0d cycles after its handshakes at cycle %0d, %0d after the last answer of its queue, with no pop of the queue in flight",
                     write_access.address[10:6], edge_count - write_accept_edge, write_accept_edge, edge_count - last_dequeue[write_access.address[10:6]]));
      drop_axi();
    end else if (write_active && edge_count - write_timed_from(write_start) > AXI_TIMEOUT) begin
      fail($sformatf("write to %03h never completed", write_access.address));
      drop_axi();
    end
    if (read_active && edge_count - read_start > AXI_TIMEOUT) begin
      fail($sformatf("read of %03h never completed", read_access.address));
      drop_axi();
    end
  endfunction

  // Reset bookkeeping

  function automatic void reset_core_state();
    model.reset();
    for (int l = 0; l < LANES; l++) begin
      pending[l].delete();
    end
    for (int s = 0; s < SENDERS; s++) begin
      credit_deadlines[s].delete();
      link_deadline[s] = 0;
    end
    for (int q = 0; q < QUEUES; q++) begin
      irq_quiet[q] = edge_count;
      irq_loose[q] = 1'b0;
      flush_from[q] = RUN_LIMIT;
      slots_taken[q] = 0;
    end
    reset_senders();
    if (write_active) begin
      write_hit_by_reset = 1'b1;
    end
    if (read_active) begin
      read_hit_by_reset = 1'b1;
    end
  endfunction

  function automatic void track_resets();
    if (!core_reset_done && !core_settling()) begin
      core_reset_done = 1'b1;
      reset_core_state();
    end
    if (rst_n == 1'b0 && (write_active || read_active)) begin
      write_hit_by_reset |= write_active;
      read_hit_by_reset |= read_active;
    end
  endfunction

  // Sample the outputs before the rising edge

  function automatic void check_reset_exit();
    if (!core_exit_watch) begin
      return;
    end
    ig_ready_seen |= ig_ready;
    pop_ready_seen |= pop_ready;
    if (edge_count >= core_exit_deadline) begin
      core_exit_watch = 1'b0;
      if (judging && (ig_ready_seen != '1 || pop_ready_seen != '1)) begin
        fail($sformatf("ig_ready %b and pop_ready %b not all high within %0d cycles of rst_n rising",
                       ig_ready_seen, pop_ready_seen, READY_AFTER_RESET));
      end
    end
  endfunction

  logic [31:0] irq_before = '0;

  function automatic void sample();
    track_resets();
    check_reset_exit();
    if (trace && irq !== irq_before) begin
      $display("trace %0d: irq %h", edge_count, irq);
    end
    irq_before = irq;

    if (judging) begin
      check_idle_outputs();
      check_side_slice();
    end
    dq_data_before = dq_data;
    side_dq_before = side_dq_data;
    accept_side_pops();

    if (judging && !core_settling()) begin
      if (core_held()) begin
        check_core_in_reset();
      end else begin
        check_dequeue();
        check_credits();
        check_interrupts();
      end
    end

    if (axi_clk == 1'b0) begin
      step_axi();
    end

    accept_ingress();
    accept_pops();
    plan_ingress();
    plan_pops();

    if (edge_count > RUN_LIMIT) begin
      fail("watchdog: run limit reached");
      $display("BENCH FAIL watchdog");
      $finish;
    end
  endfunction

  // Drive after the falling edge and sample a quarter period before the rising edge
  event sampled;
  int   traffic_seed = 0;

  initial begin
    forever begin
      @(negedge clk);

      // Reseed here, in the process that draws the traffic. A seed given to $urandom in another
      // process reseeds only that process.
      if (traffic_seed != 0) begin
        void'($urandom(traffic_seed));
        traffic_seed = 0;
      end

      drive();
      #(period_ns / 4.0);
      sample();
      ->sampled;
    end
  end

  task automatic tick();
    @(sampled);
  endtask

  task automatic run_cycles(int count);
    repeat (count) begin
      tick();
    end
  endtask

  // Register access

  task automatic axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    axi_access_t access;
    int      ticket;
    access.write = 1'b1;
    access.address = address;
    access.data = data;
    access.strobe = strobe;
    access.check = 1'b0;
    access.mask = '0;
    axi_list.push_back(access);
    axi_issued++;
    ticket = axi_issued;
    while (axi_finished < ticket) begin
      tick();
    end
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data, input bit check = 1'b1, input bit [31:0] mask = '1);
    axi_access_t access;
    int      ticket;
    access.write = 1'b0;
    access.address = address;
    access.data = '0;
    access.strobe = '0;
    access.check = check;
    access.mask = mask;
    axi_list.push_back(access);
    axi_issued++;
    ticket = axi_issued;
    while (axi_finished < ticket) begin
      tick();
    end
    data = read_result;
  endtask

  // Queue a write without waiting for it
  function automatic void post_write(bit [11:0] address, bit [31:0] data);
    axi_access_t access;
    access.write = 1'b1;
    access.address = address;
    access.data = data;
    access.strobe = 4'hF;
    access.check = 1'b0;
    access.mask = '0;
    axi_list.push_back(access);
    axi_issued++;
  endfunction

  task automatic wait_axi();
    while (axi_finished < axi_issued) begin
      tick();
    end
  endtask

  task automatic check_read(bit [11:0] address, bit [31:0] mask = '1);
    bit [31:0] data;
    axi_read(address, data, 1'b1, mask);
  endtask

  task automatic write_queue(int queue, bit [5:0] offset, bit [31:0] data);
    axi_write(queue_address(queue, offset), data);
  endtask

  task automatic read_queue(int queue, bit [5:0] offset, output bit [31:0] data);
    axi_read(queue_address(queue, offset), data, 1'b0);
  endtask

  task automatic expect_queue(int queue, bit [5:0] offset, bit [31:0] mask = '1);
    check_read(queue_address(queue, offset), mask);
  endtask

  // Waiting

  function automatic bit agents_idle();
    for (int k = 0; k < LINKS; k++) begin
      if (link_busy[k] || send_list[k].size() != 0) begin
        return 1'b0;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (lane_busy[l] || pop_list[l].size() != 0 || pending[l].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Wait until sends and pops are done, then let the pipeline settle
  task automatic settle(int cycles = 12);
    int waited;
    waited = 0;
    while (!agents_idle()) begin
      tick();
      waited++;
      if (waited > 5000) begin
        fail("agents never went idle");
        break;
      end
    end
    run_cycles(cycles);
  endtask

  // Pop one queue until the model holds nothing for it
  task automatic drain(int queue);
    int lane;
    int waited;
    int queued;
    lane = queue / 4;
    waited = 0;
    while (model.occupancy(queue) != 0) begin
      queued = 0;
      foreach (pending[lane][i]) begin
        if (4 * lane + pending[lane][i].queue == queue) begin
          queued++;
        end
      end
      foreach (pop_list[lane][i]) begin
        if (4 * lane + pop_list[lane][i] == queue) begin
          queued++;
        end
      end
      if (lane_busy[lane] && 4 * lane + lane_queue[lane] == queue) begin
        queued++;
      end
      if (queued < model.occupancy(queue)) begin
        pop(queue);
      end
      tick();
      waited++;
      if (waited > 4000) begin
        fail($sformatf("queue %0d never drained, %0d left", queue, model.occupancy(queue)));
        break;
      end
    end
  endtask

  task automatic drain_all();
    int waited;
    int left;
    waited = 0;
    do begin
      left = 0;
      for (int q = 0; q < QUEUES; q++) begin
        left += model.occupancy(q);
      end
      for (int l = 0; l < LANES; l++) begin
        if (pop_list[l].size() == 0 && !lane_busy[l] && pending[l].size() < 4) begin
          for (int i = 0; i < 4; i++) begin
            if (model.occupancy(4 * l + i) > 0) begin
              pop(4 * l + i);
              break;
            end
          end
        end
      end
      tick();
      waited++;
      if (waited > 20000) begin
        fail($sformatf("queues never drained, %0d left", left));
        break;
      end
    end while (left != 0 || !agents_idle());
  endtask

  task automatic wait_credits(int limit = 2000);
    int waited;
    waited = 0;
    while (model.credits_owed() != 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d credit(s) never returned", model.credits_owed()));
        break;
      end
    end
  endtask

  task automatic stop_traffic();
    traffic_percent = 0;
    pop_percent = 0;
    axi_background = 0;
    settle(4);
  endtask

  // Wait for a queue's interrupt, giving up after a bound
  task automatic wait_irq(int queue, bit level, int limit, output int cycles);
    cycles = 0;
    while (irq[queue] !== level && cycles < limit) begin
      tick();
      cycles++;
    end
  endtask

  function automatic void set_traffic(bit [31:0] queues);
    traffic_queues.delete();
    for (int q = 0; q < QUEUES; q++) begin
      if (queues[q]) begin
        traffic_queues.push_back(q);
      end
    end
  endfunction

  function automatic void poll_off();
    for (int l = 0; l < LANES; l++) begin
      poll[l] = -1;
    end
  endfunction

  function automatic void note(string text);
    $display("[%s] cycle %0d: %s", test_name, edge_count, text);
  endfunction

  // Reset sequences

  task automatic core_reset(int cycles = CORE_RESET_CYCLES);
    core_reset_request = 1'b1;
    run_cycles(cycles);
    core_reset_request = 1'b0;
  endtask

  task automatic axi_reset(int axi_cycles = AXI_RESET_CYCLES);
    axi_reset_request = 1'b1;
    run_cycles(2 * axi_cycles);
    axi_reset_request = 1'b0;
  endtask

  task automatic both_resets();
    core_reset_request = 1'b1;
    axi_reset_request = 1'b1;
    run_cycles(2 * AXI_RESET_CYCLES);
    axi_reset_request = 1'b0;
    run_cycles(CORE_RESET_CYCLES - 2 * AXI_RESET_CYCLES);
    core_reset_request = 1'b0;
  endtask

  // Tests

  // Saturation workload

  task automatic test_workload();
    longint start_edge;
    longint start_in;
    longint start_out;
    longint cycles;
    int     enqueue_rate;
    int     dequeue_rate;
    int     enqueue_worst;
    int     dequeue_worst;

    note("enable every doorbell level");
    for (int q = 0; q < QUEUES; q++) begin
      write_queue(q, REG_CTRL, 32'h0000_000F);
    end

    note("saturate all eight links and pop all eight lanes");
    contention_slack = 64;
    set_traffic('1);
    traffic_percent = 100;
    pop_percent = 100;
    pop_smart = 1'b1;
    run_cycles(400);

    // Measure a window for each traffic seed, and report the worst
    enqueue_worst = 0;
    dequeue_worst = 0;
    for (int seed = 1; seed <= WORKLOAD_SEEDS; seed++) begin
      traffic_seed = seed;
      start_edge = edge_count;
      start_in = enqueued;
      start_out = dequeued;
      for (int i = 0; i < 3; i++) begin
        run_cycles(1000);
      end
      cycles = edge_count - start_edge;
      enqueue_rate = int'((enqueued - start_in) * 1000 / (cycles * 4));
      dequeue_rate = int'((dequeued - start_out) * 1000 / (cycles * 4));
      note($sformatf("seed %0d: %0d enqueued, %0d dequeued in %0d cycles, enqueue rate %0d, dequeue rate %0d",
                     seed, enqueued - start_in, dequeued - start_out, cycles, enqueue_rate, dequeue_rate));
      if (enqueue_rate < 1500) begin
        fail($sformatf("seed %0d: enqueue rate %0d a slice a cycle x1000, below 1500", seed, enqueue_rate));
      end
      if (dequeue_rate < 1500) begin
        fail($sformatf("seed %0d: dequeue rate %0d a slice a cycle x1000, below 1500", seed, dequeue_rate));
      end
      if (seed == 1 || enqueue_rate < enqueue_worst) begin
        enqueue_worst = enqueue_rate;
      end
      if (seed == 1 || dequeue_rate < dequeue_worst) begin
        dequeue_worst = dequeue_rate;
      end
    end
    for (int k = 0; k < LINKS; k++) begin
      note($sformatf("link %0d: %0d accepted, %0d cycles waiting for ig_ready; lane %0d: %0d cycles waiting for pop_ready",
                     k, link_accepts[k], link_stalls[k], k, lane_stalls[k]));
    end
    $display("FIGURE enqueue_rate_milli %0d", enqueue_worst);
    $display("FIGURE dequeue_rate_milli %0d", dequeue_worst);

    port_fairness();
  endtask

  // Saturate one slice port from its four links at a time. The port takes at most one message a
  // cycle and the slice's two lanes pop two, so the links always wait and round-robin must share
  // the port evenly. A link below three quarters of the mean share fails.
  task automatic port_fairness();
    int start [LINKS];
    int share [4];
    int total;

    pop_percent = 100;
    pop_smart = 1'b1;
    traffic_percent = 100;
    for (int slice = 0; slice < 4; slice++) begin
      set_traffic(32'hFF << (8 * slice));
      for (int half = 0; half < 2; half++) begin
        traffic_links = 8'h0F << (4 * half);
        run_cycles(100);

        // Count the accepted messages of each link over the window
        for (int k = 0; k < LINKS; k++) begin
          start[k] = link_accepts[k];
        end
        run_cycles(500);
        total = 0;
        for (int i = 0; i < 4; i++) begin
          share[i] = link_accepts[4 * half + i] - start[4 * half + i];
          total += share[i];
        end
        note($sformatf("slice %0d port %0d: links %0d to %0d accepted %0d, %0d, %0d, %0d",
                       slice, half, 4 * half, 4 * half + 3, share[0], share[1], share[2], share[3]));
        for (int i = 0; i < 4; i++) begin
          if (16 * share[i] < 3 * total) begin
            fail($sformatf("link %0d got %0d of %0d messages into slice %0d port %0d", 4 * half + i, share[i], total, slice, half));
          end
        end
      end
    end
    traffic_links = '1;
    set_traffic('1);
  endtask

  // Contention-free latency

  task automatic test_latency();
    int queue;
    int sender;
    int cycles;
    int irq_worst;
    int pop_worst;
    int irq_misses;
    int pop_misses;
    int visibility_misses;
    int pair_misses;

    note("enable every doorbell level");
    contention_slack = 0;
    for (int q = 0; q < QUEUES; q++) begin
      write_queue(q, REG_CTRL, 32'h0000_000F);
    end

    note("one message at a time into every queue");
    irq_worst = 0;
    pop_worst = 0;
    irq_misses = 0;
    pop_misses = 0;
    visibility_misses = 0;
    for (int i = 0; i < 2 * QUEUES; i++) begin
      queue = (7 * i) % QUEUES;
      sender = (5 * i + 3) % SENDERS;
      irq_loose[queue] = 1'b1;
      void'(send(sender, queue));

      // Wait for the ingress handshake, then for the interrupt
      while (!agents_idle()) begin
        tick();
      end
      wait_irq(queue, 1'b1, IRQ_BOUND + 4, cycles);
      cycles = int'(edge_count - last_accept[queue]);
      if (irq[queue] !== 1'b1) begin
        fail($sformatf("irq[%0d] did not rise within %0d cycles", queue, IRQ_BOUND + 4));
      end else if (cycles != IRQ_LATENCY) begin
        irq_misses++;
      end
      if (cycles > irq_worst) begin
        irq_worst = cycles;
      end

      // Pop it
      pop(queue);
      settle(2);
      if (pop_latency_last != POP_LATENCY) begin
        pop_misses++;
      end
      if (pop_latency_last > pop_worst) begin
        pop_worst = pop_latency_last;
      end
      settle(IRQ_TAIL + 1);
      irq_loose[queue] = 1'b0;
    end

    note($sformatf("a pop %0d cycles after the ingress handshake finds the queue empty, %0d cycles after finds the message",
                   VISIBLE_AFTER - 1, VISIBLE_AFTER));
    contention_slack = 1000;
    for (int i = 0; i < 8; i++) begin
      queue = (9 * i + 2) % QUEUES;
      sender = (11 * i + 1) % SENDERS;
      for (int offset = VISIBLE_AFTER - 1; offset <= VISIBLE_AFTER; offset++) begin
        void'(send(sender, queue));
        run_cycles(offset);
        pop(queue);
        settle();
        if (model.occupancy(queue) != ((offset < VISIBLE_AFTER) ? 1 : 0)) begin
          visibility_misses++;
        end
        drain(queue);
        settle();
      end
    end

    // Port 1 follows port 0 into the queue in the same cycle, since the senders and levels differ
    note($sformatf("both ports of each slice reach one queue in one cycle, and a pop %0d cycles later finds both",
                   VISIBLE_AFTER));
    pair_misses = 0;
    for (int k = 0; k < 4; k++) begin
      queue = 8 * k + 5;
      void'(send(4 * k + 1, queue, 0));
      void'(send(4 * (k + 4) + 2, queue, 1));
      run_cycles(VISIBLE_AFTER);
      pop(queue);
      settle();
      if (last_link[queue] != k || last_remaining[queue] != 1) begin
        pair_misses++;
      end
      drain(queue);
      settle();
    end

    contention_slack = 0;

    note("a pop of an empty queue on every lane");
    for (int l = 0; l < LANES; l++) begin
      pop(4 * l + (l % 4));
    end
    settle(2);
    if (pop_latency_last != POP_LATENCY) begin
      fail($sformatf("empty answer after %0d cycles, specified %0d", pop_latency_last, POP_LATENCY));
    end

    $display("FIGURE irq_latency_cycles %0d", irq_worst);
    $display("FIGURE pop_latency_cycles %0d", pop_worst);
    if (irq_misses != 0) begin
      fail($sformatf("irq latency differs from the specified %0d cycles on %0d of %0d messages, worst %0d",
                     IRQ_LATENCY, irq_misses, 2 * QUEUES, irq_worst));
    end
    if (pop_misses != 0) begin
      fail($sformatf("pop latency differs from the specified %0d cycles on %0d of %0d messages, worst %0d",
                     POP_LATENCY, pop_misses, 2 * QUEUES, pop_worst));
    end
    if (visibility_misses != 0) begin
      fail($sformatf("%0d of 16 pops %0d or %0d cycles after the ingress handshake did not see the message as specified",
                     visibility_misses, VISIBLE_AFTER - 1, VISIBLE_AFTER));
    end
    if (pair_misses != 0) begin
      fail($sformatf("%0d of 4 pops %0d cycles after both ports reached one queue did not return port 0's message with one behind it",
                     pair_misses, VISIBLE_AFTER));
    end
    if (irq_worst > IRQ_BOUND || pop_worst > POP_BOUND) begin
      fail("latency bound exceeded");
    end
  endtask

  // Pop order, stale words and pop throughput

  task automatic test_ordering();
    int        lane;
    int        start_handshakes;
    int        start_beats;
    int        beats;
    int        gaps;
    int        sender;

    note("cycle 160 messages through queue 3 so that every slot holds an old word");
    for (int round = 0; round < 5; round++) begin
      for (int s = 0; s < SENDERS; s++) begin
        void'(send(s, 3));
      end
      settle();
      drain(3);
    end
    wait_credits();

    note("poll queue 3 every cycle while messages arrive and lane 1 keeps the banks busy");
    contention_slack = 64;
    queue_slack[3] = 1;
    set_traffic(32'h0000_00F0);
    traffic_links = 8'hF0;
    traffic_percent = 100;
    pop_lanes = 8'h02;
    pop_percent = 100;
    pop_smart = 1'b1;
    poll[0] = 3;
    run_cycles(100);
    for (int round = 0; round < 24; round++) begin
      sender = (round * 5) % 16;
      void'(send(sender, 3));
      if (round % 3 == 0) begin
        void'(send((sender + 4) % 16, 3));
      end
      run_cycles(4 + round % 7);
      if (round % 8 == 7) begin
        note($sformatf("%0d polls answered on lane 0", lane_beats[0]));
      end
    end
    run_cycles(30);
    poll_off();
    traffic_percent = 0;
    traffic_links = '1;
    pop_percent = 0;
    pop_lanes = '1;
    settle();
    drain_all();
    wait_credits();
    contention_slack = 8;
    queue_slack[3] = -1;

    note("back-to-back pops on lane 2 at one a cycle");
    for (int i = 0; i < 40; i++) begin
      void'(send((3 * i) % SENDERS, 8 + i % 4));
    end
    settle();
    lane = 2;
    for (int i = 0; i < 40; i++) begin
      pop(8 + i % 4);
    end
    tick();
    start_handshakes = lane_handshakes[lane];
    start_beats = lane_beats[lane];
    gaps = 0;
    for (int i = 0; i < 40 + POP_BOUND + 4; i++) begin
      beats = lane_beats[lane];
      tick();
      if (i == 39 && lane_handshakes[lane] - start_handshakes != 40) begin
        fail($sformatf("lane %0d took %0d pops in 40 cycles", lane, lane_handshakes[lane] - start_handshakes));
      end
      if (lane_beats[lane] == beats && beats != start_beats && beats - start_beats < 40) begin
        gaps++;
      end
    end
    if (lane_beats[lane] - start_beats != 40 || gaps != 0) begin
      fail($sformatf("lane %0d gave %0d answers with %0d idle cycles between them", lane, lane_beats[lane] - start_beats, gaps));
    end
    settle();

    note("both slice ports on one queue in one cycle, port 0 first");
    logging = 1'b1;
    for (int trial = 0; trial < 8; trial++) begin
      int queue;
      int low;
      int high;
      queue = 8 * (trial % 4) + trial;
      low = 4 * (trial % 4) + trial % 3;
      high = 16 + 4 * ((trial + 1) % 4) + trial % 2;
      popped_log.delete();
      void'(send(high, queue));
      void'(send(low, queue));
      settle();
      pop(queue, 2);
      settle();
      if (popped_log.size() != 2) begin
        fail($sformatf("queue %0d returned %0d of 2 messages", queue, popped_log.size()));
      end else if (popped_log[0].link != link_of(low)) begin
        fail($sformatf("queue %0d stored link %0d ahead of link %0d", queue, popped_log[0].link, link_of(low)));
      end
    end
    logging = 1'b0;

    note("one sender on both ports with one credit left: port 1 sees port 0's count");
    for (int trial = 0; trial < 4; trial++) begin
      int queue;
      queue = 8 * trial + 2;
      sender = 4 * trial + 1;
      for (int i = 0; i < LIMIT_RESET - 1; i++) begin
        void'(send(sender, queue));
      end
      settle();
      void'(send_on(link_of(sender), sender, queue, 0));
      void'(send_on(4 + trial, sender, queue, 1));
      settle();
      expect_queue(queue, REG_STATUS);
      expect_queue(queue, REG_SENDER_COUNT + 6'(4 * (sender / 8)));
      write_queue(queue, REG_STATUS, 32'h0000_0001);
      drain(queue);
      wait_credits();
      balance[sender][queue] = LIMIT_RESET;
    end

    // Senders 4n and 4n+2 differ in one counter index bit, so a count forwarded to the wrong head shows
    note("senders 4n and 4n+2 on both port halves into every local queue of slice 0");
    for (int queue = 0; queue < 8; queue++) begin
      int high;
      int low;
      int other;
      high = 4 * (queue % 4) + 2 + 16 * (queue / 4);
      low = high ^ 2;
      other = (queue + 1) % 8;
      for (int trial = 0; trial < 6; trial++) begin
        int front;
        int back;
        int delay;
        front = trial % 4;
        back = 4 + (trial + queue) % 4;
        delay = trial % 3;

        // Lead with either half
        if (trial % 2 == 0) begin
          void'(send_on(front, low, queue, trial % 4));
          void'(send_on(front, high, queue, (trial + 1) % 4));
          void'(send_on(front, high, queue, (trial + 2) % 4));
          run_cycles(delay);
          void'(send_on(back, low, (trial % 4 == 0) ? queue : other, trial % 4));
          void'(send_on(back, high, queue, (trial + 3) % 4));
          void'(send_on(back, low, queue, trial % 4));
        end else begin
          void'(send_on(back, high, queue, trial % 4));
          void'(send_on(back, low, queue, (trial + 1) % 4));
          void'(send_on(back, low, queue, (trial + 2) % 4));
          run_cycles(delay);
          void'(send_on(front, high, (trial % 4 == 1) ? queue : other, trial % 4));
          void'(send_on(front, low, queue, (trial + 3) % 4));
          void'(send_on(front, high, queue, trial % 4));
        end
        settle(6);
        drain(queue);
        drain(other);
      end

      // Keep both ports busy on the queue. In the first two passes every message has one level, so that the heads
      // take turns and every head waits a cycle for the other port. In the last two the heads' levels differ, and
      // port 1 follows port 0.
      for (int pass = 0; pass < 4; pass++) begin
        int side;
        side = pass % 2;
        for (int k = 0; k < 4; k++) begin
          for (int i = 0; i < LIMIT_RESET; i++) begin
            void'(send_on(k, 4 * k + 2 * (1 - side), queue, (pass < 2) ? side : (i + k) % 4));
            void'(send_on(4 + k, 4 * k + 2 * side, queue, (pass < 2) ? side : (i + k + 1) % 4));
          end
        end
        settle(6);
        drain(queue);
        wait_credits();
        for (int k = 0; k < 4; k++) begin
          balance[4 * k][queue] = LIMIT_RESET;
          balance[4 * k + 2][queue] = LIMIT_RESET;
        end
      end
      expect_queue(queue, REG_SENDER_COUNT);
      expect_queue(queue, REG_SENDER_COUNT + 6'h04);
      expect_queue(queue, count_offset(high));
      expect_queue(queue, REG_STATUS);
      expect_queue(other, count_offset(high));
      balance[high][queue] = LIMIT_RESET;
      balance[low][queue] = LIMIT_RESET;
      balance[high][other] = LIMIT_RESET;
      balance[low][other] = LIMIT_RESET;
    end

    note("eight links into two queues at full rate");
    contention_slack = 40;
    set_traffic(32'h0000_3000);
    traffic_percent = 100;
    poll[3] = -1;
    pop_lanes = 8'h08;
    pop_percent = 100;
    pop_smart = 1'b1;
    run_cycles(800);
    note($sformatf("%0d messages through queues 12 and 13", lane_beats[3]));
  endtask

  // Error injection

  task automatic inject(int queue, int bit_a, int bit_b = -1);
    bit [31:0] value;
    value = '0;
    if (bit_a >= 0) begin
      value[7:0] = {1'b1, 7'(bit_a)};
    end
    if (bit_b >= 0) begin
      value[15:8] = {1'b1, 7'(bit_b)};
    end
    write_queue(queue, REG_INJECT, value);
  endtask

  function automatic bit [31:0] ctrl_value(bit error_enable, bit [1:0] mask, bit [3:0] enable);
    return {23'b0, error_enable, 2'b00, mask, enable};
  endfunction

  function automatic bit [5:0] count_offset(int sender);
    return REG_SENDER_COUNT + 6'(4 * (sender / 8));
  endfunction

  // Flip bits in one word of each queue at a time, pop every word and return the withheld credits
  task automatic inject_sweep(int first [$], int second [$], bit return_credits = 1'b1);
    int count;
    int sender [QUEUES];

    for (int start = 0; start < first.size(); start += QUEUES) begin
      count = (first.size() - start < QUEUES) ? first.size() - start : QUEUES;

      // Write one word with the chosen flips into each queue
      for (int q = 0; q < count; q++) begin
        sender[q] = (start / QUEUES + 7 * q) % SENDERS;
        inject(q, first[start + q], second[start + q]);
        void'(send(sender[q], q));
      end
      settle();

      // Pop them back
      for (int q = 0; q < count; q++) begin
        pop(q);
      end
      settle();

      // Release the credits of uncorrectable words
      for (int q = 0; q < count; q++) begin
        if (return_credits && second[start + q] >= 0) begin
          write_queue(q, REG_RELEASE, 32'(sender[q]));
          write_queue(q, REG_STATUS, 32'h0000_0002);
        end
      end
      wait_credits();
      note($sformatf("%0d of %0d injected words checked", start + count, first.size()));
    end
  endtask

  task automatic test_ecc();
    int queue;
    int sender;
    int single_bits [] = '{0, 1, 37, 95, 96, 111, 112, 116, 117, 118, 119, 120, 123, 126, 127};
    int pair_first [] = '{3, 117, 120, 0, 60, 112, 96, 119};
    int pair_second [] = '{77, 118, 127, 127, 124, 116, 121, 125};
    int first [$];
    int second [$];

    queue = 9;
    sender = 5;

    note("one flipped bit is corrected");
    foreach (single_bits[i]) begin
      if (i % 2 == 0) begin
        inject(queue, single_bits[i]);
      end else begin
        inject(queue, -1, single_bits[i]);
      end
      expect_queue(queue, REG_INJECT);
      void'(send(sender, queue));
      settle();
      expect_queue(queue, REG_INJECT);
      pop(queue);
      settle();
    end
    wait_credits();
    expect_queue(queue, REG_STATUS);

    note("two flipped bits are detected and the word keeps its credit");
    foreach (pair_first[i]) begin
      inject(queue, pair_first[i], pair_second[i]);
      expect_queue(queue, REG_INJECT);
      void'(send(sender, queue));
      settle();
      pop(queue);
      settle();
      expect_queue(queue, REG_STATUS);
      expect_queue(queue, count_offset(sender));
      write_queue(queue, REG_RELEASE, 32'(sender));
      settle();
      expect_queue(queue, count_offset(sender));
      write_queue(queue, REG_STATUS, 32'h0000_0002);
      expect_queue(queue, REG_STATUS);
    end
    wait_credits();

    note("four uncorrectable words leave sender 5 without credit");
    write_queue(queue, REG_CTRL, 32'h0000_000F);
    for (int i = 0; i < LIMIT_RESET; i++) begin
      inject(queue, 117, 118);
      void'(send(sender, queue, 3));
      settle();
    end
    expect_queue(queue, REG_LEVEL_COUNT);
    expect_queue(queue, count_offset(sender));
    pop(queue, LIMIT_RESET);
    settle();
    expect_queue(queue, REG_LEVEL_COUNT);
    expect_queue(queue, REG_STATUS);

    note("sender 5 is discarded until its credits are released");
    void'(send(sender, queue, 0));
    settle();
    expect_queue(queue, REG_STATUS);
    for (int i = 0; i < LIMIT_RESET; i++) begin
      write_queue(queue, REG_RELEASE, 32'(sender));
    end
    wait_credits();
    expect_queue(queue, count_offset(sender));
    balance[sender][queue] = LIMIT_RESET;
    for (int i = 0; i < LIMIT_RESET; i++) begin
      void'(send(sender, queue));
    end
    settle();
    drain(queue);
    wait_credits();

    note("the error interrupt follows ERR_IE and the sticky bits");
    write_queue(queue, REG_CTRL, 32'h0000_0100);
    settle(REGISTER_SETTLE);
    write_queue(queue, REG_STATUS, 32'h0000_0002);
    settle(REGISTER_SETTLE);
    expect_queue(queue, REG_STATUS);
    write_queue(queue, REG_STATUS, 32'h0000_0001);
    settle(REGISTER_SETTLE);
    expect_queue(queue, REG_STATUS);

    note("an uncorrectable word keeps its level count until the queue empties");
    write_queue(queue, REG_CTRL, 32'h0000_0008);
    inject(queue, 117, 118);
    void'(send(sender, queue, 3));
    void'(send(20, queue, 0));
    settle();
    pop(queue);
    settle();
    expect_queue(queue, REG_LEVEL_COUNT);
    pop(queue);
    settle();
    expect_queue(queue, REG_LEVEL_COUNT);
    write_queue(queue, REG_RELEASE, 32'(sender));
    write_queue(queue, REG_STATUS, 32'h0000_0003);
    write_queue(queue, REG_CTRL, 32'h0000_0000);
    wait_credits();
    balance[sender][queue] = LIMIT_RESET;

    note("injection on a queue of every slice, both lanes");
    for (int q = 1; q < QUEUES; q += 5) begin
      inject(q, q);
      void'(send((q * 3) % SENDERS, q));
      inject(q, q + 2, q + 90);
      void'(send((q * 3 + 1) % SENDERS, q));
      settle();
      pop(q, 2);
      settle();
      expect_queue(q, REG_STATUS);
      write_queue(q, REG_RELEASE, 32'((q * 3 + 1) % SENDERS));
      write_queue(q, REG_STATUS, 32'h0000_0002);
    end
    wait_credits();

    note("every code-word bit flipped alone is corrected, on every lane");
    first.delete();
    second.delete();
    for (int b = 0; b < 128; b++) begin
      first.push_back(b);
      second.push_back(-1);
    end
    inject_sweep(first, second);

    // Pair each data bit with the overall parity bit, so that the syndrome names that bit and the
    // decoder must leave it raw. Every lane sees all 120 bits. Each word of a queue comes from its own
    // sender, so the credits that these words keep need no release.
    note("a data bit paired with the parity bit stays raw, on every lane");
    first.delete();
    second.delete();
    for (int n = 0; n < 30; n++) begin
      for (int q = 0; q < QUEUES; q++) begin
        first.push_back(4 * n + q % 4);
        second.push_back(127);
      end
    end
    inject_sweep(first, second, 1'b0);

    note("double flips over the other syndromes return the raw bits");
    first.delete();
    second.delete();
    for (int k = 0; k < 7; k++) begin
      for (int m = k + 1; m < 8; m++) begin
        first.push_back(120 + k);
        second.push_back(120 + m);
      end
    end
    for (int b = 0; b < 40; b++) begin
      first.push_back(3 * b);
      second.push_back((3 * b + 41 + b) % 120);
    end
    inject_sweep(first, second);
  endtask

  // Overflow store

  task automatic fill(int queue, int count, int first_sender);
    int sender;
    sender = first_sender;
    for (int i = 0; i < count; i++) begin
      while (balance[sender][queue] <= 0) begin
        sender = (sender + 3) % SENDERS;
      end
      void'(send(sender, queue));
      sender = (sender + 3) % SENDERS;
    end
  endtask

  // Fill several queues side by side, one message to each in turn
  task automatic fill_together(int queues [$], int count, int first_sender);
    int sender [$];
    foreach (queues[i]) begin
      sender.push_back((first_sender + 7 * i) % SENDERS);
    end
    for (int n = 0; n < count; n++) begin
      foreach (queues[i]) begin
        while (balance[sender[i]][queues[i]] <= 0) begin
          sender[i] = (sender[i] + 3) % SENDERS;
        end
        void'(send(sender[i], queues[i]));
        sender[i] = (sender[i] + 3) % SENDERS;
      end
    end
  endtask

  // Fill several queues side by side, each from its own range of senders
  task automatic fill_from(int queues [$], int first [$], int size [$], int count);
    int step [$];
    int sender;
    foreach (queues[i]) begin
      step.push_back(0);
    end
    for (int n = 0; n < count; n++) begin
      foreach (queues[i]) begin
        sender = first[i] + step[i];
        while (balance[sender][queues[i]] <= 0) begin
          step[i] = (step[i] + 1) % size[i];
          sender = first[i] + step[i];
        end
        void'(send(sender, queues[i]));
        step[i] = (step[i] + 1) % size[i];
      end
    end
  endtask

  function automatic int occupancy_of(int queues [$]);
    int total;
    total = 0;
    foreach (queues[i]) begin
      total += model.occupancy(queues[i]);
    end
    return total;
  endfunction

  task automatic set_limit(int queue, int limit);
    int raise;
    raise = limit - int'(model.limit_active[queue]);
    write_queue(queue, REG_CREDIT, 32'(limit));
    for (int s = 0; s < SENDERS; s++) begin
      if (raise > 0) begin
        balance[s][queue] += raise;
      end else begin
        balance[s][queue] = int'(model.limit_active[queue]) - int'(model.sender_count[queue][s]);
      end
    end
  endtask

  task automatic wait_flush(int queue, output bit seen_busy);
    bit [31:0] status;
    seen_busy = 1'b0;
    for (int i = 0; i < 200; i++) begin
      read_queue(queue, REG_STATUS, status);
      if (!status[2]) begin
        break;
      end
      seen_busy = 1'b1;
    end
    if (status[2]) begin
      fail($sformatf("FLUSH_BUSY of queue %0d never cleared", queue));
    end
    model.flush_done(queue);
    flush_from[queue] = RUN_LIMIT;
    irq_loose[queue] = 1'b0;
    irq_quiet[queue] = later(irq_quiet[queue], edge_count + IRQ_LATENCY + 2);
  endtask

  task automatic expect_occupancy(int queue, int count);
    bit [31:0] status;
    read_queue(queue, REG_STATUS, status);
    if (status[23:16] != 8'(count)) begin
      fail($sformatf("queue %0d occupancy %0d, expected %0d", queue, status[23:16], count));
    end
  endtask

  task automatic test_overflow();
    int  queue;
    int  other;
    int  cycles;
    bit  busy;

    queue = 2;
    other = 10;

    note("raise the limit of queues 2 and 10 to 15");
    set_limit(queue, 15);
    set_limit(other, 15);
    expect_queue(queue, REG_CREDIT);
    contention_slack = 400;

    note("fill queue 2 past its main store and its 16 overflow entries");
    fill(queue, MAIN_SLOTS + OVERFLOW_ENTRIES + 6, 1);
    run_cycles(700);
    expect_occupancy(queue, MAIN_SLOTS + OVERFLOW_ENTRIES);

    note("pop queue 2 every cycle while every link keeps sending to it");
    set_traffic(32'(1) << queue);
    traffic_percent = 100;
    poll[queue / 4] = queue % 4;
    for (int i = 0; i < 3; i++) begin
      run_cycles(500);
      note($sformatf("%0d messages dequeued", dequeued));
    end
    traffic_percent = 0;
    run_cycles(40);
    poll_off();
    settle();
    drain(queue);
    wait_credits();
    expect_queue(queue, REG_STATUS);

    note("queue 2 is back to direct admission");
    contention_slack = 0;
    write_queue(queue, REG_CTRL, 32'h0000_000F);
    void'(send(4, queue));
    while (!agents_idle()) begin
      tick();
    end
    wait_irq(queue, 1'b1, IRQ_BOUND + 4, cycles);
    if (int'(edge_count - last_accept[queue]) != IRQ_LATENCY) begin
      fail($sformatf("irq latency %0d after the overflow drained", int'(edge_count - last_accept[queue])));
    end
    pop(queue);
    settle();
    if (pop_latency_last != POP_LATENCY) begin
      fail($sformatf("pop latency %0d after the overflow drained", pop_latency_last));
    end
    write_queue(queue, REG_CTRL, 32'h0000_0000);
    wait_credits();
    contention_slack = 8;

    note("queues 2 and 10 share one overflow macro and spill at once");
    contention_slack = 400;
    fill(queue, 140, 0);
    fill(other, 140, 2);
    settle(200);
    expect_queue(queue, REG_STATUS);
    expect_queue(other, REG_STATUS);
    expect_queue(queue, REG_LEVEL_COUNT);
    poll[queue / 4] = queue % 4;
    poll[other / 4] = other % 4;
    while (model.occupancy(queue) != 0 || model.occupancy(other) != 0) begin
      tick();
    end
    poll_off();
    settle();
    wait_credits();

    note("a flush reaches the overflow entries");
    fill(queue, 140, 5);
    settle(200);
    write_queue(queue, REG_FLUSH, 32'h0000_0001);
    wait_flush(queue, busy);
    if (!busy) begin
      fail("FLUSH_BUSY never seen during a flush of 140 messages");
    end
    wait_credits();
    settle();
    expect_queue(queue, REG_STATUS);
    expect_queue(queue, REG_LEVEL_COUNT);

    own_drain_latency();

    note("restore the limits");
    set_limit(queue, LIMIT_RESET);
    set_limit(other, LIMIT_RESET);
    expect_queue(queue, REG_CREDIT);
    expect_queue(other, REG_CREDIT);

    overflow_spread();
    pair_beside_drain();
    admit_beside_drain();
  endtask

  // Back-to-back pops of main slots must not wait for drains that reserved later slots. Every local queue
  // takes a turn, in all four slices at once, which also makes every queue spill after the reset.
  task automatic own_drain_latency();
    for (int position = 0; position < 8; position++) begin
      int group [$];

      note($sformatf("pops of local queue %0d beside its own drains in every slice", position));
      for (int k = 0; k < 4; k++) begin
        group.push_back(8 * k + position);
      end
      foreach (group[i]) begin
        set_limit(group[i], 15);
      end

      // Fill main store and overflow. Slices 0 and 2 take senders of their own, so that no other credit
      // competes for their credit-return links while they are held to 5 cycles below.
      fill_from(group, '{0, 20, 10, 20}, '{10, 12, 10, 12}, MAIN_SLOTS + OVERFLOW_ENTRIES);
      settle(60);
      foreach (group[i]) begin
        expect_occupancy(group[i], MAIN_SLOTS + OVERFLOW_ENTRIES);
      end

      // Pop main slots while the drains start. Hold only slices 0 and 2 to 5 cycles. Slice 1 can answer in
      // 6 here while slice 0 drains on the same macro, which the latency rules allow for a spilling queue.
      foreach (group[i]) begin
        latency_exact[group[i]] = (i % 2 == 0);
        pop(group[i], 2 * OVERFLOW_ENTRIES);
      end
      settle();
      foreach (group[i]) begin
        latency_exact[group[i]] = 1'b0;
      end

      // Empty the queues on all four slices
      foreach (group[i]) begin
        poll[group[i] / 4] = position % 4;
      end
      while (occupancy_of(group) != 0) begin
        tick();
      end
      poll_off();
      settle();
      wait_credits();
      foreach (group[i]) begin
        set_limit(group[i], LIMIT_RESET);
      end
    end
  endtask

  // Overflow in queues of every slice and both store macros
  task automatic overflow_spread();
    int        spread [] = '{5, 9, 17, 24, 30};
    bit [31:0] mask;

    note("queues 5, 9, 17, 24 and 30 fill both stores");
    contention_slack = 400;
    mask = '0;
    foreach (spread[i]) begin
      set_limit(spread[i], 15);
      mask[spread[i]] = 1'b1;
    end
    foreach (spread[i]) begin
      fill(spread[i], MAIN_SLOTS + OVERFLOW_ENTRIES, 3 * i);
    end
    settle(300);
    foreach (spread[i]) begin
      expect_occupancy(spread[i], MAIN_SLOTS + OVERFLOW_ENTRIES);
    end

    // Keep every link sending so that drains race new spills and the entries wrap
    note("pop them every cycle while every link keeps sending");
    set_traffic(mask);
    traffic_percent = 100;
    foreach (spread[i]) begin
      poll[spread[i] / 4] = spread[i] % 4;
    end
    for (int i = 0; i < 3; i++) begin
      run_cycles(500);
      note($sformatf("%0d messages dequeued", dequeued));
    end
    traffic_percent = 0;
    run_cycles(40);
    poll_off();
    settle();
    foreach (spread[i]) begin
      drain(spread[i]);
    end
    wait_credits();
    foreach (spread[i]) begin
      expect_queue(spread[i], REG_STATUS);
    end

    // Drains of local queue 1 must leave an empty local queue 3 of the same slice alone
    note("queue 11 polled empty while queue 9 drains answers in 5 cycles");
    fill(9, MAIN_SLOTS + OVERFLOW_ENTRIES, 11);
    settle(300);
    pop(9, OVERFLOW_ENTRIES);
    latency_exact[11] = 1'b1;
    poll[2] = 3;
    run_cycles(200);
    poll_off();
    settle();
    latency_exact[11] = 1'b0;
    drain(9);
    wait_credits();

    note("restore the limits of the spread queues");
    foreach (spread[i]) begin
      set_limit(spread[i], LIMIT_RESET);
      expect_queue(spread[i], REG_CREDIT);
    end

    // Three queues share the drains, so the fast one runs into its reserved slots and meets every tracker
    // entry. The slow two differ from it in local queue bit 2 and alternate on the other lane. All four
    // slices run the same pattern at once.
    for (int pass = 0; pass < 16; pass++) begin
      int fast;
      int slow [2];
      int group [$];

      // Pair each queue with both halves of the other lane, which orders the drains differently
      fast = pass % 8;
      slow[0] = fast ^ ((pass < 8) ? 6 : 4);
      slow[1] = fast ^ ((pass < 8) ? 5 : 7);
      note($sformatf("local queue %0d of every slice popped every cycle beside spilled queues %0d and %0d of the other lane",
                     fast, slow[0], slow[1]));
      for (int k = 0; k < 4; k++) begin
        group.push_back(8 * k + fast);
        group.push_back(8 * k + slow[0]);
        group.push_back(8 * k + slow[1]);
      end
      foreach (group[i]) begin
        set_limit(group[i], 15);
      end
      fill_together(group, MAIN_SLOTS + OVERFLOW_ENTRIES, fast);
      settle(200);
      foreach (group[i]) begin
        expect_occupancy(group[i], MAIN_SLOTS + OVERFLOW_ENTRIES);
      end

      // Poll the fast queue and alternate the slow ones
      for (int k = 0; k < 4; k++) begin
        poll[(8 * k + fast) / 4] = fast % 4;
      end
      while (occupancy_of(group) != 0) begin
        for (int k = 0; k < 4; k++) begin
          poll[(8 * k + slow[0]) / 4] = slow[edge_count % 2] % 4;
        end
        tick();
      end
      poll_off();
      settle();
      wait_credits();
      foreach (group[i]) begin
        set_limit(group[i], LIMIT_RESET);
      end
    end
    contention_slack = 8;
  endtask

  // Bank of a queue's next slot. Slot i of local queue q is in bank (i + q) mod 4, and slots are taken in
  // admission order from slot 0 after the core reset.
  function automatic int tail_bank(int queue);
    return (slots_taken[queue] + queue) % 4;
  endfunction

  // Move a queue's next slot into a bank with messages that are popped again at once
  task automatic turn_tail(int queue, int bank, int sender);
    while (tail_bank(queue) != bank) begin
      void'(send(sender, queue));
      settle();
      drain(queue);
    end
  endtask

  // Both ports of slice 0 offer a pair to queue 1 in the cycle in which a drained word of queue 7 and the
  // staged words of queues 0 and 4 fill the write buffer of port 1's bank. Lanes 0 and 1 poll queues 0 and 4,
  // so both read that bank, one of them a cycle later, and the bank writes nothing for two cycles. Port 1 must
  // then wait, because its word would overrun the buffer. The pop that starts the drain leads the messages by
  // a swept offset, from an even and then from an odd edge, since the drained word returns on the overflow
  // store's turns.
  task automatic pair_beside_drain();
    int spilled;
    int first;
    int second;
    int paired;
    int bank;

    spilled = 7;
    first = 0;
    second = 4;
    paired = 1;
    contention_slack = 400;

    note("fill queue 7 past its main store");
    set_limit(spilled, 15);
    fill(spilled, MAIN_SLOTS + OVERFLOW_ENTRIES, 0);
    settle(200);
    expect_occupancy(spilled, MAIN_SLOTS + OVERFLOW_ENTRIES);

    note("pairs into queue 1 beside a drain of queue 7 into port 1's bank");
    for (int trial = 0; trial < 24; trial++) begin
      int offset;
      offset = trial % 12;

      // Place the three tails around the bank of the slot that the next pop of queue 7 frees
      bank = (slots_taken[spilled] - int'(model.occupancy(spilled)) + spilled) % 4;
      turn_tail(first, bank, 2);
      turn_tail(second, bank, 18);
      turn_tail(paired, (bank + 3) % 4, 3);
      wait_credits();
      settle();

      // Poll both lanes
      poll[first / 4] = first % 4;
      poll[second / 4] = second % 4;

      // Pop on an even edge in the first sweep and on an odd one in the second
      if (edge_count % 2 != trial / 12) begin
        tick();
      end
      pop(spilled);

      // Send to queues 0 and 4 one cycle ahead of the pair, whose messages differ in sender and level
      run_cycles(offset);
      void'(send_on(0, 0, first, 0));
      void'(send_on(4, 16, second, 0));
      tick();
      void'(send_on(1, 4, paired, 0));
      void'(send_on(5, 20, paired, 1));
      run_cycles(40);
      poll_off();
      settle();
      drain(paired);

      // Spill one more message to keep queue 7's overflow entries full
      fill(spilled, 1, trial);
      settle(60);
      wait_credits();
    end

    note("empty queue 7");
    drain(spilled);
    wait_credits();
    set_limit(spilled, LIMIT_RESET);
    contention_slack = 8;
  endtask

  // A drain of local queue 1 must not hold back local queue 3 of the same slice. Queue 3 is polled and empty
  // when one pop of queue 1 starts a drain, and a message for queue 3 is sent at a swept offset from the pop,
  // so that in some trial it is admitted on the edge at which the drain starts. Its pop must still answer in 5
  // cycles. The offset is swept from an even and then from an odd edge, since the drain starts on the
  // overflow store's turns. All four slices run at once, each sending to queue 3 from the senders of its own
  // two links, so that no credit competes for the return links of another slice.
  task automatic admit_beside_drain();
    int drained [$];
    int polled [$];

    for (int k = 0; k < 4; k++) begin
      drained.push_back(8 * k + 1);
      polled.push_back(8 * k + 3);
    end

    note("fill local queue 1 of every slice past its main store");
    contention_slack = 400;
    foreach (drained[i]) begin
      set_limit(drained[i], 15);
    end
    fill_together(drained, MAIN_SLOTS + OVERFLOW_ENTRIES, 0);
    settle(300);
    foreach (drained[i]) begin
      expect_occupancy(drained[i], MAIN_SLOTS + OVERFLOW_ENTRIES);
    end

    note("messages for local queue 3 beside a drain of local queue 1 in every slice");
    foreach (polled[i]) begin
      latency_exact[polled[i]] = 1'b1;
    end
    for (int trial = 0; trial < 24; trial++) begin
      int offset;
      offset = trial % 12 - 4;
      if (edge_count % 2 != trial / 12) begin
        tick();
      end

      // Pop queue 1 once and poll queue 3 on the same lane. The message for queue 3 is sent up to 4 cycles
      // ahead of the pop and up to 7 after it.
      if (offset < 0) begin
        foreach (polled[i]) begin
          void'(send(8 * i + trial % 8, polled[i]));
        end
        run_cycles(-offset);
      end
      foreach (drained[i]) begin
        pop(drained[i]);
        poll[polled[i] / 4] = polled[i] % 4;
      end
      if (offset >= 0) begin
        run_cycles(offset);
        foreach (polled[i]) begin
          void'(send(8 * i + trial % 8, polled[i]));
        end
      end
      run_cycles(30);
      poll_off();
      settle();

      // Spill one more message to keep the overflow entries of queue 1 full
      fill_together(drained, 1, trial);
      settle(60);
      wait_credits();
    end
    foreach (polled[i]) begin
      latency_exact[polled[i]] = 1'b0;
    end

    note("empty local queue 1 of every slice");
    foreach (drained[i]) begin
      drain(drained[i]);
    end
    wait_credits();
    foreach (drained[i]) begin
      set_limit(drained[i], LIMIT_RESET);
    end
    contention_slack = 8;
  endtask

  // Credits and flush

  task automatic test_credit();
    int        queue;
    int        target;
    bit        busy;
    int        senders [] = '{8, 20, 30};

    queue = 17;

    note("a fifth message without credit is discarded");
    for (int i = 0; i < LIMIT_RESET + 1; i++) begin
      void'(send(8, queue));
    end
    settle();
    expect_queue(queue, REG_STATUS);
    write_queue(queue, REG_CTRL, 32'h0000_0100);
    settle(REGISTER_SETTLE);
    write_queue(queue, REG_STATUS, 32'h0000_0001);
    expect_queue(queue, REG_STATUS);
    write_queue(queue, REG_CTRL, 32'h0000_0000);
    drain(queue);
    wait_credits();
    balance[8][queue] = LIMIT_RESET;

    note("limit 0 admits nothing");
    set_limit(queue, 0);
    expect_queue(queue, REG_CREDIT);
    void'(send_on(link_of(20), 20, queue, 1));
    settle();
    expect_queue(queue, REG_STATUS);
    write_queue(queue, REG_STATUS, 32'h0000_0001);
    set_limit(queue, LIMIT_RESET);
    expect_queue(queue, REG_CREDIT);
    balance[20][queue] = LIMIT_RESET;

    note("a raised limit applies at once");
    set_limit(queue, 7);
    expect_queue(queue, REG_CREDIT);
    for (int i = 0; i < 7; i++) begin
      void'(send(30, queue));
    end
    settle();
    expect_queue(queue, REG_STATUS);
    expect_queue(queue, count_offset(30));
    void'(send(30, queue));
    settle();
    expect_queue(queue, REG_STATUS);
    write_queue(queue, REG_STATUS, 32'h0000_0001);
    drain(queue);
    wait_credits();
    balance[30][queue] = 7;

    note("a lowered limit waits while any counter of the queue is nonzero");
    foreach (senders[i]) begin
      for (int j = 0; j < 7; j++) begin
        void'(send(senders[i], queue));
      end
    end
    settle();
    write_queue(queue, REG_CREDIT, 32'h0000_0002);
    expect_queue(queue, REG_CREDIT);
    for (int round = 0; round < 3; round++) begin
      pop(queue, 7);
      settle();
      wait_credits();
      foreach (senders[i]) begin
        while (balance[senders[i]][queue] > 0) begin
          void'(send(senders[i], queue));
        end
      end
      settle();
      expect_queue(queue, REG_STATUS);
      expect_queue(queue, REG_CREDIT);
    end

    note("lowering procedure: stop, drain, let the limit apply, set the balances, restart");
    drain(queue);
    wait_credits();
    settle();
    expect_queue(queue, REG_CREDIT);
    for (int s = 0; s < SENDERS; s++) begin
      balance[s][queue] = 2;
    end
    foreach (senders[i]) begin
      void'(send(senders[i], queue));
      void'(send(senders[i], queue));
    end
    settle();
    expect_queue(queue, REG_STATUS);
    void'(send(20, queue));
    settle();
    expect_queue(queue, REG_STATUS);
    write_queue(queue, REG_STATUS, 32'h0000_0001);
    balance[20][queue] = 0;

    note("raise the limit under traffic");
    contention_slack = 20;
    set_traffic(32'(1) << queue);
    traffic_percent = 40;
    pop_lanes = 8'(1 << (queue / 4));
    pop_percent = 40;
    pop_smart = 1'b1;
    run_cycles(200);
    set_limit(queue, LIMIT_RESET);
    expect_queue(queue, REG_CREDIT, 32'h0000_00FF);
    run_cycles(300);
    traffic_percent = 0;
    pop_percent = 0;
    pop_lanes = '1;
    settle();
    drain(queue);
    wait_credits();
    expect_queue(queue, REG_STATUS);
    contention_slack = 8;

    note("a release at a zero count is ignored");
    write_queue(queue, REG_RELEASE, 32'd11);
    settle(40);
    expect_queue(queue, count_offset(11));

    note("a release and a pop on one counter at every offset");
    for (int offset = -8; offset <= 8; offset++) begin
      void'(send(12, queue));
      settle();
      if (offset < 0) begin
        post_write(queue_address(queue, REG_RELEASE), 32'd12);
        run_cycles(-offset);
        pop(queue);
      end else begin
        pop(queue);
        run_cycles(offset);
        post_write(queue_address(queue, REG_RELEASE), 32'd12);
      end
      wait_axi();
      settle();
      wait_credits();
      expect_queue(queue, count_offset(12));
    end

    note("a CREDIT_ERR clear against a discard at every offset");
    for (int i = 0; i < LIMIT_RESET; i++) begin
      void'(send(13, queue));
    end
    settle();
    for (int offset = -4; offset <= 16; offset++) begin
      bit [31:0] status;
      if (offset < 0) begin
        void'(send(13, queue));
        run_cycles(-offset);
        post_write(queue_address(queue, REG_STATUS), 32'h0000_0001);
      end else begin
        post_write(queue_address(queue, REG_STATUS), 32'h0000_0001);
        run_cycles(offset);
        void'(send(13, queue));
      end
      wait_axi();
      settle();

      // Either order is allowed, and a tie keeps the error
      read_queue(queue, REG_STATUS, status);
      if (status[0] != model.credit_error[queue] || status[15:8] != 8'(model.discards[queue])) begin
        if ((status[0] == 1'b1 && status[15:8] == 8'd1) || (status[0] == 1'b0 && status[15:8] == 8'd0)) begin
          model.credit_error[queue] = status[0];
          model.discards[queue] = status[15:8];
        end else begin
          fail($sformatf("CREDIT_ERR %b with DISCARDS %0d after a clear and a discard %0d cycles apart", status[0], status[15:8], offset));
        end
      end
      write_queue(queue, REG_STATUS, 32'h0000_0001);
    end
    drain(queue);
    wait_credits();
    balance[13][queue] = LIMIT_RESET;

    note("every per-sender count is readable");
    for (int s = 0; s < SENDERS; s++) begin
      for (int i = 0; i <= s % 4; i++) begin
        void'(send(s, queue));
      end
    end
    settle(100);
    for (int n = 0; n < 4; n++) begin
      expect_queue(queue, REG_SENDER_COUNT + 6'(4 * n));
    end
    expect_queue(queue, REG_STATUS);
    drain(queue);
    wait_credits();

    note("a flush returns every credit and holds new messages at the port");
    target = 26;
    write_queue(target, REG_CTRL, 32'h0000_000F);
    for (int s = 0; s < 15; s++) begin
      for (int i = 0; i < LIMIT_RESET; i++) begin
        void'(send(2 * s, target));
      end
    end
    for (int i = 0; i < 6; i++) begin
      void'(send(4 * i + 3, target - 1));
    end
    settle(80);
    expect_queue(target, REG_LEVEL_COUNT);
    write_queue(target, REG_FLUSH, 32'h0000_0001);
    void'(send(1, target, 2));
    void'(send(22, target, 3));
    pop(target, 3);
    pop(target - 1, 6);
    wait_flush(target, busy);
    if (!busy) begin
      note("the flush ended before the first status read");
    end
    settle(30);
    wait_credits();
    expect_queue(target, REG_STATUS);
    expect_queue(target, REG_LEVEL_COUNT);
    for (int n = 0; n < 4; n++) begin
      expect_queue(target, REG_SENDER_COUNT + 6'(4 * n));
    end
    drain(target);
    wait_credits();
    write_queue(target, REG_CTRL, 32'h0000_0000);

    note("a flush of an empty queue ends at once");
    write_queue(27, REG_FLUSH, 32'h0000_0001);
    wait_flush(27, busy);
    expect_queue(27, REG_STATUS);

    // A THRESH write with bit 0 set must leave CREDIT_ERR alone, and the STATUS write then clears it
    note("a discard from each port half into every queue, then STATUS cleared");
    for (int q = 0; q < QUEUES; q++) begin
      int front;
      int back;
      front = q % 16;
      back = 16 + (q + 5) % 16;
      set_limit(q, 0);
      void'(send_on(q % 4, front, q, q % 4));
      void'(send_on(4 + (q + 1) % 4, back, q, (q + 1) % 4));
      settle(4);
      expect_queue(q, REG_STATUS);
      write_queue(q, REG_THRESH, THRESH_RESET);
      expect_queue(q, REG_STATUS);
      write_queue(q, REG_STATUS, 32'h0000_0001);
      expect_queue(q, REG_STATUS);
      set_limit(q, LIMIT_RESET);
      balance[front][q] = LIMIT_RESET;
      balance[back][q] = LIMIT_RESET;
    end
  endtask

  // Pops handshaken before a flush

  task automatic wait_handshakes(int lane);
    while (pop_list[lane].size() != 0 || lane_busy[lane]) begin
      tick();
    end
  endtask

  // Flush what is left of a slice's queues and restore their limits
  task automatic flush_rest(int group [$]);
    bit busy;

    foreach (group[i]) begin
      if (model.occupancy(group[i]) != 0 && !model.flushing[group[i]]) begin
        write_queue(group[i], REG_FLUSH, 32'h0000_0001);
      end
    end
    foreach (group[i]) begin
      if (model.flushing[group[i]]) begin
        wait_flush(group[i], busy);
      end
    end
    wait_credits();
    foreach (group[i]) begin
      expect_queue(group[i], REG_STATUS);
      set_limit(group[i], LIMIT_RESET);
    end
  endtask

  // Local queue 7 of a slice is popped singly behind about a hundred due drains of the slice's other
  // queues. Once one pop has waited for a drained word, the next pop waits for a whole turn of the
  // drains. In an even trial FLUSH of queue 7 lands when that pop has no answer 9 cycles after its
  // handshake, while it is the only pop of its lane. In an odd trial local queue 5, which holds 12
  // messages of one sender, is popped right behind it, and FLUSH of queue 5 lands. The pop must
  // return its queue's head message, and the flush takes only what is left.
  task automatic flush_trial(int trial);
    int     single;
    int     target;
    int     lane;
    int     waits;
    int     group [$];
    longint handshake;
    longint answer;

    single = 8 * ((trial / 2) % 4) + 7;
    target = (trial % 2 == 0) ? single : single - 2;
    lane = single / 4;
    for (int i = 0; i < 8; i++) begin
      group.push_back(single - 7 + i);
    end

    // Fill the slice. One sender fills the queue behind, so that its order is fixed.
    foreach (group[i]) begin
      set_limit(group[i], 15);
    end
    if (target != single) begin
      group.delete(5);
      for (int i = 0; i < 12; i++) begin
        void'(send(trial, target));
      end
    end
    fill_together(group, MAIN_SLOTS + OVERFLOW_ENTRIES, 3 * trial);
    settle(300);
    if (target != single) begin
      group.push_back(target);
    end
    foreach (group[i]) begin
      expect_occupancy(group[i], int'(model.occupancy(group[i])));
      model.mark_stored(group[i], edge_count);
    end

    // Pop 16 of every other full queue, then 120 of local queue 7 back to back
    foreach (group[i]) begin
      if (group[i] != single && group[i] != target) begin
        pop(group[i], OVERFLOW_ENTRIES);
      end
    end
    pop(single, 120);
    settle();

    // Pop singly until a pop has waited 9 cycles, and let it be answered. Drained words of the queue
    // came back while it was popped back to back, so this first wait can end at once.
    waits = 0;
    for (int i = 0; i < 24 && waits == 0; i++) begin
      pop(single);
      wait_handshakes(lane);
      handshake = longint'(pending[lane][0].edge_index);
      while (pending[lane].size() != 0 && edge_count < handshake + 9) begin
        tick();
      end
      if (pending[lane].size() != 0) begin
        waits++;
      end
      settle(0);
    end

    // Pop again, in an even trial until a pop waits 9 cycles, and in an odd trial with the other
    // queue's pop right behind
    for (int i = 0; i < 8 && waits == 1; i++) begin
      pop(single);
      if (target != single) begin
        pop(target);
      end
      wait_handshakes(lane);
      handshake = longint'(pending[lane][pending[lane].size() - 1].edge_index);
      if (target == single) begin
        while (pending[lane].size() != 0 && edge_count < handshake + 9) begin
          tick();
        end
      end else begin
        run_cycles(2);
      end
      if (pending[lane].size() != 0) begin
        waits++;
      end
    end

    if (waits < 2) begin
      fail($sformatf("trial %0d: no pop of queue %0d waited", trial, target));
    end else begin
      note($sformatf("trial %0d: FLUSH of queue %0d while its pop of cycle %0d waits%s", trial, target, handshake,
                     (target == single) ? "" : $sformatf(" behind queue %0d", single)));
      write_queue(target, REG_FLUSH, 32'h0000_0001);
      settle();
      answer = last_dequeue[target];
      note($sformatf("trial %0d: %0d pop(s) of queue %0d waited when the FLUSH write was taken, answered %0d cycles after it and %0d after its response",
                     trial, flush_waiting[target], target, answer - flush_accept[target], answer - write_response_edge));
      if (flush_waiting[target] != 0) begin
        flush_met++;
      end
      if (answer > write_response_edge) begin
        flush_late++;
      end
    end

    flush_rest(group);
  endtask

  task automatic test_flush_pending();
    int trials;
    trials = 8;
    void'($value$plusargs("flush_trials=%d", trials));
    contention_slack = 400;
    note($sformatf("%0d trials of a FLUSH against a waiting pop", trials));
    for (int trial = 0; trial < trials; trial++) begin
      flush_trial(trial);
    end
    note($sformatf("%0d of %0d trials had the pop waiting when the FLUSH write was taken, %0d answered after the response",
                   flush_met, trials, flush_late));
    if (2 * flush_met < trials) begin
      fail($sformatf("only %0d of %0d trials flushed a queue while its pop waited", flush_met, trials));
    end
    contention_slack = 8;
  endtask

  // Pops held in the top's pop stage at a flush

  // Every queue of a slice is filled into its overflow entries, and the other seven are popped so that
  // drains are due for all eight. The slice drains them in turn, so the target queue gets a drained
  // word about every 32 cycles. The target is popped singly until one pop waits for its drained word.
  task automatic back_up_lane(int target, int first_sender, output bit waiting);
    int     lane;
    int     group [$];
    longint first;

    lane = target / 4;
    for (int i = 0; i < 8; i++) begin
      group.push_back(8 * (target / 8) + i);
    end

    // Fill the slice into its overflow entries
    foreach (group[i]) begin
      set_limit(group[i], 15);
    end
    fill_together(group, MAIN_SLOTS + OVERFLOW_ENTRIES, first_sender);
    settle(300);
    foreach (group[i]) begin
      expect_occupancy(group[i], int'(model.occupancy(group[i])));
      model.mark_stored(group[i], edge_count);
    end

    // Pop 16 of every other queue so that their drains are due, then 120 of the target back to back
    foreach (group[i]) begin
      if (group[i] != target) begin
        pop(group[i], OVERFLOW_ENTRIES);
      end
    end
    pop(target, 120);
    settle();

    // Pop singly, each after the answer of the one before, until a pop has no answer 9 cycles after
    // its handshake
    waiting = 1'b0;
    for (int i = 0; i < 24 && !waiting; i++) begin
      pop(target);
      wait_handshakes(lane);
      first = longint'(pending[lane][0].edge_index);
      while (pending[lane].size() != 0 && edge_count < first + 9) begin
        tick();
      end
      waiting = pending[lane].size() != 0;
    end
  endtask

  // Count the pops of the watched lane handshaken before an edge that are still in the top's pop stage
  // at another. A pop starts its bank read 3 edges before its answer at the pins and leaves the slice's
  // two-entry pop input then, so the pops that had not started fill that input first and the rest of
  // them are in the top's pop stage.
  function automatic int held_at(longint handshaken_by, longint moment);
    int unstarted;
    unstarted = 0;
    foreach (watch_log[i]) begin
      if (longint'(watch_log[i].handshake) < handshaken_by && longint'(watch_log[i].answer) - 3 > moment) begin
        unstarted++;
      end
    end
    return (unstarted > 2) ? unstarted - 2 : 0;
  endfunction

  // The target is popped back to back behind its waiting pop: the first joins the waiting pop in the
  // slice's two-entry pop input, and the top keeps the later ones in its head register and spare entry.
  // FLUSH of the target is offered 8 to 47 cycles after the third of these handshakes. Even trials pop
  // three times, and odd trials four, which keeps a pop in the top's stage for another turn of the
  // drains. Every pop handshaken before the write's address and data handshakes must get its message.
  task automatic held_trial(int trial, inout int reached);
    int     slice;
    int     target;
    int     lane;
    int     group [$];
    int     in_flight;
    int     held;
    int     owed;
    int     messages;
    int     empties;
    int     empty_start;
    int     delay;
    int     burst;
    bit     waiting;
    longint last;
    longint offered;
    longint accept;
    longint response;
    string  edges;

    slice = trial % 4;
    target = 8 * slice + (5 * trial + 4) % 8;
    lane = target / 4;
    burst = 3 + trial % 2;
    for (int i = 0; i < 8; i++) begin
      group.push_back(8 * slice + i);
    end

    // Back the lane up behind a pop that waits for a drained word
    note($sformatf("held trial %0d: fill slice %0d, target queue %0d on lane %0d, %0d pops back to back", trial, slice, target, lane, burst));
    back_up_lane(target, 5 * trial + 1, waiting);

    // Pop again back to back, log every answer of the lane, and offer FLUSH with its address and data
    // together
    watch_log.delete();
    watch_lane = lane;
    empty_start = before_empty;
    offered = 0;
    if (waiting) begin
      pop(target, burst);
      while (pop_list[lane].size() + int'(lane_busy[lane]) > burst - 3) begin
        tick();
      end
      last = edge_count + 1;
      delay = $urandom_range(8, 47);
      while (edge_count < last + delay) begin
        tick();
      end
      edges = "";
      foreach (pending[lane][i]) begin
        edges = {edges, $sformatf(" %0d", pending[lane][i].edge_index)};
      end
      offered = edge_count + 1;
      post_write(queue_address(target, REG_FLUSH), 32'h0000_0001);
      wait_axi();
      accept = flush_accept[target];
      response = write_response_edge;
      settle();
    end else begin
      note($sformatf("held trial %0d: no pop of queue %0d waited for a drained word", trial, target));
    end
    watch_lane = -1;

    // Place the pops in flight at the write
    if (offered != 0) begin
      in_flight = 0;
      messages = 0;
      empties = 0;
      foreach (watch_log[i]) begin
        if (longint'(watch_log[i].handshake) < accept && longint'(watch_log[i].answer) >= accept) begin
          in_flight++;
          if (watch_log[i].empty) begin
            empties++;
          end else begin
            messages++;
          end
        end
      end
      held = held_at(accept, accept);
      owed = (in_flight < flush_found[target]) ? in_flight : flush_found[target];
      note($sformatf("held trial %0d: pops of queue %0d unanswered when FLUSH was offered at %0d were handshaken at%s; the write was taken at %0d, response at %0d",
                     trial, target, offered, edges, accept, response));
      note($sformatf("held trial %0d: %0d pop(s) in flight at the write, %0d held in the top's pop stage, pop_ready %b; %0d answered with a message, %0d empty, %0d message(s) found by the flush",
                     trial, in_flight, held, flush_pop_ready[target], messages, empties, flush_found[target]));
      if (held != 0) begin
        reached++;
      end
      if (messages < owed) begin
        fail($sformatf("held trial %0d: %0d of %0d pop(s) of queue %0d handshaken before its FLUSH write got no message (%0d empty answers)",
                       trial, owed - messages, owed, target, before_empty - empty_start));
      end
    end

    flush_rest(group);
  endtask

  // A pop on an idle lane spends one cycle in the top's head register and passes into the slice at the
  // next edge. Handshaken one edge after the FLUSH write's address and data, it is still in the head
  // register in the first cycle of the hold and passes in that cycle, so the hold must not count it as
  // owed. The pop's handshake is swept across the write's on one idle lane of each half, and the steps
  // start on one axi_clk phase so that each offset lands on the same edge in every run.
  task automatic first_cycle_sweep(inout int hits);
    int     targets [2] = '{13, 22};
    int     lane;
    int     relative;
    bit     busy;
    string  offsets;

    foreach (targets[t]) begin
      lane = targets[t] / 4;
      offsets = "";
      for (int offset = 0; offset < 8; offset++) begin
        // Store two messages, then offer FLUSH and the pop
        fill(targets[t], 2, 4 * offset + t);
        settle();
        if (axi_clk == 1'b1) begin
          tick();
        end
        watch_log.delete();
        watch_lane = lane;
        post_write(queue_address(targets[t], REG_FLUSH), 32'h0000_0001);
        run_cycles(offset);
        pop(targets[t]);
        wait_axi();
        settle();
        watch_lane = -1;

        // Note where the pop fell against the write
        if (watch_log.size() != 1) begin
          fail($sformatf("sweep: %0d answers on lane %0d for one pop of queue %0d", watch_log.size(), lane, targets[t]));
          relative = 0;
        end else begin
          relative = int'(longint'(watch_log[0].handshake) - flush_accept[targets[t]]);
        end
        offsets = {offsets, $sformatf(" %0d", relative)};
        if (relative == 1) begin
          hits++;
        end
        wait_flush(targets[t], busy);
        wait_credits();
        expect_queue(targets[t], REG_STATUS);
      end
      note($sformatf("sweep of queue %0d on lane %0d: pops handshaken at the FLUSH write's handshakes%s", targets[t], lane, offsets));
    end
  endtask

  task automatic test_flush_held(int trials);
    int reached;
    int hits;
    reached = 0;
    hits = 0;
    void'($value$plusargs("held_trials=%d", trials));
    contention_slack = 400;

    // Sweep a pop on an idle lane across the write
    note("a pop that passes into the slice in the first cycle of a FLUSH hold");
    first_cycle_sweep(hits);
    note($sformatf("%0d pop(s) passed into the slice in the first cycle of a FLUSH hold", hits));
    if (hits == 0) begin
      fail("no pop passed into the slice in the first cycle of a FLUSH hold");
    end

    note($sformatf("%0d trials of a FLUSH against pops held in the top's pop stage", trials));
    for (int trial = 0; trial < trials; trial++) begin
      held_trial(trial, reached);
    end
    note($sformatf("%0d of %0d held trials had pops in the top's pop stage when the FLUSH write was taken", reached, trials));
    // Require half of the trials to reach the case. The drain timing leaves about one even trial in
    // four without a held pop, while the odd trials keep one for a whole turn of the drains.
    if (reached == 0 || 2 * reached < trials) begin
      fail($sformatf("only %0d of %0d held trials had pops in the top's pop stage at the FLUSH write", reached, trials));
    end
    contention_slack = 8;
  endtask

  // Doorbell

  task automatic test_doorbell();
    int        queue;
    int        sender;
    int        count;
    bit [31:0] thresh;
    longint    last;

    note("levels, thresholds and the priority mask");
    for (int trial = 0; trial < 12; trial++) begin
      queue = (trial * 11 + 5) % QUEUES;
      thresh = '0;
      for (int l = 0; l < LEVELS; l++) begin
        thresh[8*l +: 8] = 8'($urandom_range(3));
      end
      write_queue(queue, REG_THRESH, thresh);
      write_queue(queue, REG_CTRL, ctrl_value(1'b0, 2'($urandom_range(3)), 4'($urandom_range(15))));
      count = $urandom_range(1, 8);
      for (int i = 0; i < count; i++) begin
        void'(send((trial + 7 * i) % SENDERS, queue));
      end
      settle();
      expect_queue(queue, REG_LEVEL_COUNT);
      check_read(ADDR_IRQ_STATUS);
      for (int i = 0; i < count; i++) begin
        pop(queue);
        settle(IRQ_TAIL + 2);
      end
      write_queue(queue, REG_CTRL, 32'h0000_0000);
    end
    wait_credits();

    note("a zero threshold acts as one");
    queue = 12;
    write_queue(queue, REG_THRESH, 32'h0000_0000);
    write_queue(queue, REG_CTRL, 32'h0000_0004);
    void'(send(3, queue, 2));
    settle();
    check_read(ADDR_IRQ_STATUS);
    drain(queue);
    write_queue(queue, REG_THRESH, THRESH_RESET);

    note("irq falls within two cycles of the last message's data");
    queue = 14;
    write_queue(queue, REG_CTRL, 32'h0000_000F);
    for (int count_now = 1; count_now <= 4; count_now++) begin
      for (int i = 0; i < count_now; i++) begin
        void'(send(4 * i + 2, queue));
      end
      settle();
      if (irq[queue] !== 1'b1) begin
        fail($sformatf("irq[%0d] low with %0d message(s) waiting", queue, count_now));
      end
      pop(queue, count_now);
      while (!agents_idle()) begin
        tick();
      end
      last = last_dequeue[queue];
      while (edge_count < last + IRQ_TAIL) begin
        tick();
      end
      if (irq[queue] !== 1'b0) begin
        fail($sformatf("irq[%0d] still high %0d cycles after the last message's data", queue, IRQ_TAIL));
      end
      settle();
    end
    write_queue(queue, REG_CTRL, 32'h0000_0000);

    note("a pop and a new message on one queue at every offset, no count lost");
    queue = 21;
    write_queue(queue, REG_CTRL, 32'h0000_0002);
    for (int offset = -6; offset <= 8; offset++) begin
      void'(send(9, queue, 1));
      settle();
      if (offset >= 0) begin
        pop(queue);
        run_cycles(offset);
        void'(send(26, queue, 1));
      end else begin
        void'(send(26, queue, 1));
        run_cycles(-offset);
        pop(queue);
      end
      settle(IRQ_LATENCY + 4);
      expect_queue(queue, REG_LEVEL_COUNT);
      drain(queue);
      settle();
    end
    write_queue(queue, REG_CTRL, 32'h0000_0000);
    wait_credits();

    // Pops of the first four messages overlap the admissions of the next four on one level
    note("pops and admissions meet on every level of every slice 0 queue");
    for (int q = 0; q < 8; q++) begin
      for (int l = 0; l < LEVELS; l++) begin
        for (int i = 0; i < 4; i++) begin
          void'(send(4 * i + l, q, l));
        end
        settle(4);
        pop(q, 4);
        for (int i = 0; i < 4; i++) begin
          void'(send(16 + 4 * i + l, q, l));
        end
        settle(IRQ_LATENCY + 4);
        expect_queue(q, REG_LEVEL_COUNT);
        drain(q);
      end
    end
    wait_credits();

    note("the error interrupt on its own");
    queue = 30;
    sender = 17;
    write_queue(queue, REG_CTRL, 32'h0000_0100);
    for (int i = 0; i < LIMIT_RESET + 1; i++) begin
      void'(send(sender, queue));
    end
    settle();
    check_read(ADDR_IRQ_STATUS);
    write_queue(queue, REG_STATUS, 32'h0000_0001);
    settle(REGISTER_SETTLE);
    check_read(ADDR_IRQ_STATUS);
    drain(queue);
    wait_credits();
    balance[sender][queue] = LIMIT_RESET;
    write_queue(queue, REG_CTRL, 32'h0000_0000);

    note("every level of every queue raises its interrupt");
    for (int q = 0; q < QUEUES; q++) begin
      write_queue(q, REG_CTRL, 32'h0000_000F);
    end
    for (int l = 0; l < LEVELS; l++) begin
      for (int q = 0; q < QUEUES; q++) begin
        void'(send((q + 8 * l) % SENDERS, q, l));
      end
      settle();
      check_read(ADDR_IRQ_STATUS);
      drain_all();
      settle();
    end
    wait_credits();

    note("a level count of queue 11 climbs through every bit to 128");
    set_limit(11, 15);
    write_queue(11, REG_THRESH, 32'h0101_0180);
    write_queue(11, REG_CTRL, 32'h0000_0001);
    for (int i = 0; i < MAIN_SLOTS; i += 8) begin
      for (int n = 0; n < 8; n++) begin
        void'(send((i + n) % SENDERS, 11, 0));
      end
      settle(4);
      expect_queue(11, REG_LEVEL_COUNT);
    end
    drain(11);
    wait_credits();
    write_queue(11, REG_CTRL, 32'h0000_0000);
    write_queue(11, REG_THRESH, 32'h0101_0101);
    set_limit(11, LIMIT_RESET);
  endtask

  // Registers

  task automatic test_registers();
    bit [31:0] value;
    bit [11:0] unmapped [] = '{12'h808, 12'h80C, 12'h810, 12'h900, 12'hA04, 12'hFFC};

    note("reset value of every queue register");
    for (int q = 0; q < QUEUES; q++) begin
      for (int offset = 0; offset < 64; offset += 4) begin
        check_read(queue_address(q, 6'(offset)));
      end
    end

    note("global registers and unmapped addresses");
    check_read(ADDR_IRQ_STATUS);
    check_read(ADDR_ID);
    foreach (unmapped[i]) begin
      check_read(unmapped[i]);
    end

    note("write and read back every field of every queue");
    axi_random_ready = 1'b1;
    for (int q = 0; q < QUEUES; q++) begin
      write_queue(q, REG_THRESH, $urandom());
      expect_queue(q, REG_THRESH);
      write_queue(q, REG_CTRL, $urandom());
      expect_queue(q, REG_CTRL);
      write_queue(q, REG_INJECT, $urandom());
      expect_queue(q, REG_INJECT);
      write_queue(q, REG_INJECT, 32'h0000_0000);
      write_queue(q, REG_CREDIT, {28'($urandom()), 4'($urandom_range(5, 15))});
      expect_queue(q, REG_CREDIT);
      write_queue(q, REG_CREDIT, 32'(LIMIT_RESET));
      expect_queue(q, REG_CREDIT);
      write_queue(q, REG_STATUS, 32'hFFFF_FFFF);
      write_queue(q, REG_LEVEL_COUNT, $urandom());
      for (int n = 0; n < 4; n++) begin
        write_queue(q, REG_SENDER_COUNT + 6'(4 * n), $urandom());
      end
      write_queue(q, REG_RELEASE, 32'($urandom_range(31)));
      write_queue(q, REG_FLUSH, 32'h0000_0000);
      for (int offset = 6'h30; offset < 64; offset += 4) begin
        write_queue(q, 6'(offset), $urandom());
      end
      for (int offset = 0; offset < 64; offset += 4) begin
        check_read(queue_address(q, 6'(offset)));
      end
      write_queue(q, REG_CTRL, 32'h0000_0000);
    end
    write_queue(0, REG_THRESH, THRESH_RESET);
    axi_write(ADDR_ID, $urandom());
    axi_write(ADDR_IRQ_STATUS, $urandom());
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], $urandom());
    end
    check_read(ADDR_ID);
    check_read(ADDR_IRQ_STATUS);
    foreach (unmapped[i]) begin
      check_read(unmapped[i]);
    end

    note("partial writes are ignored and address bits 1:0 are not decoded");
    for (int q = 0; q < QUEUES; q += 13) begin
      axi_write(queue_address(q, REG_THRESH), 32'h0403_0201, 4'b0111);
      axi_write(queue_address(q, REG_CTRL), 32'h0000_010F, 4'b1110);
      check_read(queue_address(q, REG_THRESH) | 12'h001);
      check_read(queue_address(q, REG_CTRL) | 12'h002);
      axi_write(queue_address(q, REG_THRESH) | 12'h003, 32'h0104_0302);
      check_read(queue_address(q, REG_THRESH));
      write_queue(q, REG_THRESH, THRESH_RESET);
    end
    check_read(ADDR_ID | 12'h003);

    note("status, counts and IRQ_STATUS with messages waiting");
    for (int q = 0; q < QUEUES; q += 3) begin
      write_queue(q, REG_THRESH, 32'h0201_0101);
      write_queue(q, REG_CTRL, ctrl_value(1'b1, 2'($urandom_range(3)), 4'($urandom_range(15))));
      for (int i = 0; i < 1 + q % 5; i++) begin
        void'(send((q + 5 * i) % SENDERS, q));
      end
    end
    settle();
    for (int q = 0; q < QUEUES; q += 3) begin
      for (int offset = 0; offset < 48; offset += 4) begin
        check_read(queue_address(q, 6'(offset)));
      end
    end
    check_read(ADDR_IRQ_STATUS);
    drain_all();
    wait_credits();
    settle();
    check_read(ADDR_IRQ_STATUS);

    note("a flush of an empty queue");
    write_queue(6, REG_FLUSH, 32'h0000_0001);
    run_cycles(4);
    begin
      bit busy;
      wait_flush(6, busy);
    end
    expect_queue(6, REG_STATUS);
    axi_random_ready = 1'b0;
  endtask

  // Resets

  task automatic scramble_registers(int count);
    int queue;
    for (int i = 0; i < count; i++) begin
      queue = $urandom_range(QUEUES - 1);
      write_queue(queue, REG_THRESH, {8'($urandom_range(1, 3)), 8'($urandom_range(1, 3)), 8'($urandom_range(1, 3)), 8'($urandom_range(1, 3))});
      write_queue(queue, REG_CTRL, ctrl_value(1'b0, 2'($urandom_range(3)), 4'($urandom_range(15))));
    end
  endtask

  task automatic expect_registers(int first, int count);
    for (int q = first; q < first + count; q++) begin
      expect_queue(q, REG_CREDIT);
      expect_queue(q, REG_THRESH);
      expect_queue(q, REG_CTRL);
    end
  endtask

  task automatic start_traffic();
    contention_slack = 40;
    set_traffic('1);
    traffic_percent = 60;
    pop_percent = 70;
    pop_smart = 1'b1;
  endtask

  task automatic test_reset_core();
    bit [31:0] value;

    note("core reset in the middle of traffic and register accesses");
    scramble_registers(8);
    start_traffic();
    axi_background = 60;
    for (int round = 0; round < 3; round++) begin
      run_cycles(300 + $urandom_range(100));
      note($sformatf("core reset %0d with %0d messages stored", round, model_messages()));
      core_reset();
      axi_read(queue_address(round, REG_THRESH), value);
      run_cycles(200);
      scramble_registers(4);
    end
    axi_background = 0;
    expect_registers(0, 4);

    note("admissions to slice 1 right up to the reset edge leave no count behind");
    for (int round = 0; round < 4; round++) begin
      set_traffic(32'h0000_FF00);
      traffic_percent = 100;
      run_cycles(60 + round);
      core_reset();
      traffic_percent = 0;
      pop_percent = 0;
      settle();
      for (int q = 8; q < 16; q++) begin
        for (int n = 0; n < 4; n++) begin
          expect_queue(q, REG_SENDER_COUNT + 6'(4 * n));
        end
      end
      start_traffic();
    end
  endtask

  // An AXI reset while the top holds a FLUSH write drops the write. Lane 5 is backed up behind a pop of
  // queue 21 that waits for a drained word, and four more pops of the queue follow back to back, so
  // that the top's pop stage holds two of them for about two turns of the drains. FLUSH is offered
  // at once, and axi_rst_n falls for its minimum length right after the write's handshakes. The
  // flush must never take place: the pops get their messages, the queue keeps the rest with its
  // counts, and a FLUSH written after the reset works.
  task automatic held_flush_reset();
    int        target;
    int        lane;
    int        group [$];
    int        returned;
    int        in_flight;
    int        messages;
    int        held;
    int        polls;
    int        stored;
    bit        waiting;
    bit        busy;
    longint    accept;
    longint    acted;
    longint    released;

    target = 21;
    lane = target / 4;
    for (int i = 0; i < 8; i++) begin
      group.push_back(8 * (target / 8) + i);
    end
    contention_slack = 400;

    // Back the lane up behind a pop that waits for a drained word
    note($sformatf("AXI reset against a held FLUSH: back up lane %0d behind a pop of queue %0d", lane, target));
    back_up_lane(target, 9, waiting);
    if (!waiting) begin
      fail($sformatf("no pop of queue %0d waited for a drained word, so no FLUSH could be held", target));
      flush_rest(group);
      contention_slack = 8;
      return;
    end

    // Pop four more back to back and offer FLUSH once three are handshaken
    watch_log.delete();
    watch_lane = lane;
    pop(target, 4);
    while (pop_list[lane].size() + int'(lane_busy[lane]) > 1) begin
      tick();
    end
    post_write(queue_address(target, REG_FLUSH), 32'h0000_0001);
    while (axi_finished < axi_issued && !(write_active && write_applied)) begin
      tick();
    end
    accept = write_accept_edge;

    // Check at the pins that the write is still open, then reset the AXI domain
    if (!write_active || s_axi_bvalid === 1'b1) begin
      fail($sformatf("FLUSH write of queue %0d answered at cycle %0d, before the AXI reset; the top did not hold it", target, edge_count));
    end
    note($sformatf("FLUSH of queue %0d taken at %0d with no response, AXI reset for %0d axi_clk cycles", target, accept, AXI_RESET_CYCLES));
    returned = model.cancel_flush(target);
    irq_loose[target] = 1'b0;
    flush_from[target] = RUN_LIMIT;
    lost_write = 1'b0;
    axi_reset();
    if (!lost_write) begin
      fail($sformatf("FLUSH write of queue %0d got a response while axi_rst_n fell", target));
    end

    // Read FLUSH_BUSY until the pops are answered
    polls = 0;
    while (pops_in_flight(target) != 0 && polls < 60) begin
      check_read(queue_address(target, REG_STATUS), 32'h0000_0004);
      polls++;
    end
    settle();
    watch_lane = -1;

    // Check that the write was still held when the reset reached the register bus
    acted = axi_reset_edge + AXI_RESET_ACT + 2;
    held = held_at(accept, acted);
    released = accept;
    while (held_at(accept, released) != 0) begin
      released++;
    end
    in_flight = 0;
    messages = 0;
    foreach (watch_log[i]) begin
      if (longint'(watch_log[i].handshake) < accept && longint'(watch_log[i].answer) >= accept) begin
        in_flight++;
        messages += int'(!watch_log[i].empty);
      end
    end
    note($sformatf("AXI reset at %0d acted by %0d with %0d pop(s) in the top's pop stage, the last of them passed on near %0d; %0d STATUS reads; %0d of %0d pops answered with a message",
                   axi_reset_edge, acted, held, released, polls, messages, in_flight));
    if (held == 0) begin
      fail($sformatf("the top no longer held the FLUSH write of queue %0d when the AXI reset acted", target));
    end
    if (messages < in_flight) begin
      fail($sformatf("%0d of %0d pop(s) of queue %0d handshaken before its dropped FLUSH write got no message", in_flight - messages, in_flight, target));
    end
    if (returned != 0) begin
      fail($sformatf("%0d credit(s) of queue %0d returned for a FLUSH that an AXI reset dropped", returned, target));
    end

    // Check the queue as if no flush had been written
    wait_credits();
    expect_queue(target, REG_STATUS);
    expect_queue(target, REG_LEVEL_COUNT);
    for (int n = 0; n < 4; n++) begin
      expect_queue(target, REG_SENDER_COUNT + 6'(4 * n));
    end
    stored = int'(model.occupancy(target));
    if (stored < 2) begin
      fail($sformatf("queue %0d holds %0d message(s) after its dropped FLUSH, too few to show that they were kept", target, stored));
    end

    // Pop one kept message, then flush the rest
    pop(target);
    settle();
    wait_credits();
    write_queue(target, REG_FLUSH, 32'h0000_0001);
    wait_flush(target, busy);
    wait_credits();
    expect_queue(target, REG_STATUS);
    note($sformatf("queue %0d kept %0d message(s) through the reset; one was popped and a later FLUSH took the rest, FLUSH_BUSY %0s",
                   target, stored, busy ? "seen" : "too short to read"));
    flush_rest(group);
    contention_slack = 8;
  endtask

  task automatic test_reset_axi();
    bit [31:0] value;

    for (int q = 0; q < QUEUES; q++) begin
      write_queue(q, REG_CTRL, 32'h0000_000F);
    end
    held_flush_reset();

    note("AXI reset in the middle of traffic and register accesses");
    start_traffic();
    axi_background = 80;
    axi_random_ready = 1'b1;
    for (int round = 0; round < 4; round++) begin
      run_cycles(200 + $urandom_range(100));
      note($sformatf("AXI reset %0d, write open %0b, read open %0b", round, write_active, read_active));
      axi_reset();
      axi_read(queue_address(round, REG_CTRL), value);
      run_cycles(150);
    end
    axi_background = 0;
    axi_random_ready = 1'b0;
    expect_registers(0, 4);
  endtask

  function automatic int model_messages();
    int total;
    total = 0;
    for (int q = 0; q < QUEUES; q++) begin
      total += model.occupancy(q);
    end
    return total;
  endfunction

  // Apply one kind of reset a chosen number of cycles into a register access
  task automatic reset_during_access(int kind, int offset, bit write);
    axi_access_t   access;
    int        queue;
    int        sender;
    int        waited;
    bit [31:0] value;
    int        seen;
    int        owed;

    queue = 3;
    sender = 6;
    lost_write = 1'b0;
    lost_read = 1'b0;

    // Prepare a credit release that a lost or repeated access would show
    if (kind == 1 && write) begin
      void'(send(sender, queue));
      void'(send(sender, queue));
      settle();
    end
    if (kind == 1 && !write) begin
      write_queue(queue, REG_THRESH, 32'h0203_0102);
    end

    access.write = write;
    access.strobe = 4'hF;
    access.address = queue_address(queue, (kind == 1 && write) ? REG_RELEASE : REG_THRESH);
    access.data = (kind == 1 && write) ? 32'(sender) : 32'h0302_0103;
    access.check = 1'b1;
    access.mask = '1;
    axi_list.push_back(access);
    axi_issued++;
    waited = 0;
    while (!(write ? write_active : read_active) && waited < 20) begin
      tick();
      waited++;
    end
    run_cycles(offset);

    case (kind)
      0: core_reset();
      1: axi_reset();
      default: both_resets();
    endcase

    // Access in the first cycle after the reset
    axi_read(queue_address(queue, (kind == 1) ? count_offset(sender) : REG_THRESH), value, kind != 1);
    while (axi_finished < axi_issued) begin
      tick();
    end
    if (kind == 0 && (lost_write || lost_read)) begin
      fail("an access was dropped by a core reset");
    end
    settle(20);

    // Settle the fate of a lost credit release
    if (kind == 1 && write) begin
      seen = value[4 * (sender % 8) +: 4];
      if (seen != int'(model.sender_count[queue][sender])) begin
        if (lost_write && lost_write_applied && seen == int'(model.sender_count[queue][sender]) + 1
            && model.credits_due[sender][queue] != 0) begin
          model.sender_count[queue][sender]++;
          model.credits_due[sender][queue]--;
        end else begin
          fail($sformatf("sender %0d count %0d after an AXI reset %0d cycles into a release, expected %0d",
                         sender, seen, offset, model.sender_count[queue][sender]));
        end
      end
      drain(queue);
      wait_credits();
      balance[sender][queue] = LIMIT_RESET;
    end
    expect_queue(queue, REG_THRESH);
  endtask

  task automatic test_reset_min();
    int span;
    string names [3] = '{"core", "AXI", "both"};

    note("both resets together at their minimum length after random traffic");
    scramble_registers(8);
    start_traffic();
    run_cycles(300);
    both_resets();
    expect_registers(0, 8);
    run_cycles(200);

    note("core reset alone at its minimum length after random traffic");
    scramble_registers(8);
    run_cycles(300);
    core_reset();
    expect_registers(0, 8);
    run_cycles(200);

    note("AXI reset alone at its minimum length after random traffic");
    scramble_registers(8);
    run_cycles(300);
    axi_reset();
    expect_registers(0, 8);
    run_cycles(200);
    stop_traffic();
    drain_all();
    wait_credits();
    contention_slack = 8;

    note("measure one register write");
    write_queue(3, REG_THRESH, 32'h0102_0304);
    span = int'(write_response_edge - write_start);
    note($sformatf("a write takes %0d cycles from its start to its response", span));

    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("%s reset in every cycle of a register write", names[kind]));
      for (int offset = 0; offset <= span + 2; offset++) begin
        reset_during_access(kind, offset, 1'b1);
      end
      note($sformatf("%s reset in every cycle of a register read", names[kind]));
      for (int offset = 0; offset <= span + 2; offset++) begin
        reset_during_access(kind, offset, 1'b0);
      end
    end
  endtask

  // Random traffic and register accesses

  function automatic bit address_busy(bit [11:0] address);
    if (write_active && write_access.address == address) begin
      return 1'b1;
    end
    foreach (axi_list[i]) begin
      if (axi_list[i].write && axi_list[i].address == address) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void random_access();
    axi_access_t access;
    int      queue;
    queue = $urandom_range(QUEUES - 1);
    access.check = 1'b1;
    access.mask = '1;
    access.data = '0;
    access.strobe = 4'hF;
    access.write = 1'b0;
    case ($urandom_range(7))
      0: begin
        access.write = 1'b1;
        access.address = queue_address(queue, REG_THRESH);
        access.data = {8'($urandom_range(4)), 8'($urandom_range(4)), 8'($urandom_range(4)), 8'($urandom_range(4))};
      end
      1: begin
        access.write = 1'b1;
        access.address = queue_address(queue, REG_CTRL);
        access.data = ctrl_value(1'($urandom_range(1)), 2'($urandom_range(3)), 4'($urandom_range(15)));
      end
      2: access.address = queue_address(queue, REG_CREDIT);
      3: access.address = queue_address(queue, REG_THRESH);
      4: access.address = queue_address(queue, REG_CTRL);
      5: begin
        access.address = queue_address(queue, REG_STATUS);
        access.mask = 32'h0000_0003;
      end
      6: begin
        access.address = queue_address(queue, 6'($urandom_range(15) * 4));
        access.mask = '0;
      end
      default: begin
        access.address = ($urandom_range(1)) ? ADDR_ID : ADDR_IRQ_STATUS;
        access.mask = (access.address == ADDR_ID) ? '1 : '0;
      end
    endcase
    if (!access.write && address_busy(access.address)) begin
      access.mask = '0;
    end
    axi_list.push_back(access);
    axi_issued++;
  endfunction

  function automatic bit queue_on_links(int queue);
    for (int k = 0; k < LINKS; k++) begin
      if (link_busy[k] && link_word[k].queue == 5'(queue)) begin
        return 1'b1;
      end
      foreach (send_list[k][i]) begin
        if (send_list[k][i].queue == 5'(queue)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Flush a queue while pops of it are in flight and the other queues keep their traffic. The queue's
  // own traffic stops first, so that none of its messages is still on the way to the slice when the
  // FLUSH lands. The fullest queue at the reset limit is chosen, since such a queue never spills.
  task automatic flush_in_traffic();
    int  queue;
    int  start;
    bit  busy;

    queue = -1;
    start = $urandom_range(QUEUES - 1);
    for (int i = 0; i < QUEUES; i++) begin
      int q;
      q = (start + i) % QUEUES;
      if (model.limit_active[q] > LIMIT_RESET || model.limit_request[q] > LIMIT_RESET) begin
        continue;
      end
      if (queue < 0 || model.occupancy(q) > model.occupancy(queue)) begin
        queue = q;
      end
    end
    if (queue < 0) begin
      return;
    end

    set_traffic(~(32'd1 << queue));
    while (queue_on_links(queue) || edge_count < last_accept[queue] + VISIBLE_AFTER + 2 * contention_slack) begin
      tick();
    end
    pop(queue, $urandom_range(2, 5));
    run_cycles($urandom_range(6));
    note($sformatf("FLUSH of queue %0d with %0d message(s) and pops in flight", queue, model.occupancy(queue)));
    write_queue(queue, REG_FLUSH, 32'h0000_0001);
    wait_flush(queue, busy);
    set_traffic('1);
  endtask

  task automatic test_random();
    int queue;
    int limit;
    int flush_at;

    axi_random_ready = 1'b1;
    axi_overlap = 1'b1;
    contention_slack = 40;
    set_traffic('1);
    for (int phase = 0; phase < 6; phase++) begin
      traffic_percent = $urandom_range(20, 90);
      pop_percent = $urandom_range(40, 100);
      pop_smart = 1'($urandom_range(1));
      note($sformatf("phase %0d: traffic %0d%%, pops %0d%%, smart %0b", phase, traffic_percent, pop_percent, pop_smart));
      flush_at = $urandom_range(100, 500);
      for (int i = 0; i < 600; i++) begin
        if (i == flush_at) begin
          flush_in_traffic();
        end
        if (axi_list.size() == 0 && $urandom_range(99) < 20) begin
          random_access();
        end
        tick();
      end

      // Compare every register of a few queues while nothing moves
      traffic_percent = 0;
      pop_percent = 0;
      while (axi_finished < axi_issued) begin
        tick();
      end
      settle(20);
      for (int i = 0; i < 3; i++) begin
        queue = $urandom_range(QUEUES - 1);
        for (int offset = 0; offset < 48; offset += 4) begin
          check_read(queue_address(queue, 6'(offset)));
        end
      end
      check_read(ADDR_IRQ_STATUS);

      // Raise one limit, and lower another by the procedure
      queue = $urandom_range(QUEUES - 1);
      limit = $urandom_range(5, 8);
      if (limit > int'(model.limit_active[queue])) begin
        set_limit(queue, limit);
      end
      queue = $urandom_range(QUEUES - 1);
      drain(queue);
      wait_credits();
      set_limit(queue, $urandom_range(2, 4));
      expect_queue(queue, REG_CREDIT);
    end
    axi_random_ready = 1'b0;
    axi_overlap = 1'b0;
  endtask

  // Run control

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace = $test$plusargs("trace");
    void'($value$plusargs("failure_limit=%d", failure_limit));
    model = new(VISIBLE_AFTER, POP_LATENCY);
    for (int k = 0; k < LINKS; k++) begin
      link_busy[k] = 1'b0;
      link_accepts[k] = 0;
      link_stalls[k] = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_busy[l] = 1'b0;
      lane_queue[l] = '0;
      lane_stalls[l] = 0;
      lane_handshakes[l] = 0;
      lane_beats[l] = 0;
    end
    for (int s = 0; s < SENDERS; s++) begin
      link_deadline[s] = 0;
      for (int q = 0; q < QUEUES; q++) begin
        credits_seen[s][q] = 0;
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      queue_slack[q] = -1;
      latency_exact[q] = 1'b0;
      irq_quiet[q] = 0;
      irq_loose[q] = 1'b0;
      flush_from[q] = RUN_LIMIT;
      last_accept[q] = 0;
      last_dequeue[q] = 0;
      slots_taken[q] = 0;
    end
    for (int s = 0; s < SENDERS; s++) begin
      next_tag[s] = 16'($urandom());
    end
    for (int l = 0; l < LANES; l++) begin
      poll[l] = -1;
    end
    reset_senders();
    set_traffic('1);

    // Both resets at their minimum length from the power-up state
    core_reset_request = 1'b1;
    axi_reset_request = 1'b1;
    core_reset_edge = 0;
    axi_reset_edge = 0;
    run_cycles(CORE_RESET_ACT);
    note($sformatf("start, clk period %0.4f ns", period_ns));
    judging = 1'b1;
    run_cycles(CORE_RESET_CYCLES - CORE_RESET_ACT);
    core_reset_request = 1'b0;
    axi_reset_request = 1'b0;
    run_cycles(2);

    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "ordering":   test_ordering();
      "ecc":        test_ecc();
      "overflow":   test_overflow();
      "credit": begin
        test_credit();
        test_flush_pending();
        test_flush_held(2);
      end
      "flush_pending": test_flush_pending();
      "flush_held":    test_flush_held(4);
      "doorbell":   test_doorbell();
      "registers":  test_registers();
      "reset_core": test_reset_core();
      "reset_axi":  test_reset_axi();
      "reset_min":  test_reset_min();
      "random":     test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

  // Drain everything and close the books
  task automatic finish_run();
    poll_off();
    stop_traffic();
    drain_all();
    wait_credits();
    settle(IRQ_LATENCY + 4);
    for (int l = 0; l < LANES; l++) begin
      if (pending[l].size() != 0) begin
        fail($sformatf("lane %0d still waits for %0d answer(s)", l, pending[l].size()));
      end
    end
    $display("[%s] %0d enqueued, %0d discarded, %0d dequeued, %0d empty answers, %0d cycles",
             test_name, enqueued, discarded, dequeued, empty_answers, edge_count);
    $display("[%s] slice beside the design: %0d answers, rst_n fell %0d time(s) after the first reset", test_name, side_beats, side_resets);
    $display("[%s] pops that met a FLUSH: %0d before it (%0d empty), %0d near it (%0d with a flushed message, %0d empty)",
             test_name, pops_before_flush, before_empty, pops_near_flush, near_flushed, near_empty);
    if (side_beats == 0) begin
      fail("the slice beside the design answered no pop");
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d error(s)", failures);
    end
    $finish;
  endtask

endmodule
