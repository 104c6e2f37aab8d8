// Slice admission

module mbx_slice_admission #(
  parameter int SKID_DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [1:0]        in_valid,
  output logic [1:0]        in_ready,
  input  logic [255:0]      in_data,

  output logic [1:0][7:0]   lookup_index,
  input  logic [1:0][3:0]   lookup_count,
  output logic [1:0]        raise_valid,
  output logic [1:0][7:0]   raise_index,
  input  logic [1:0]        lower_valid,
  input  logic [1:0][7:0]   lower_index,

  input  logic [7:0][6:0]   tail,
  input  logic [7:0][7:0]   main_count,
  input  logic [7:0][4:0]   overflow_count,
  input  logic [7:0][3:0]   overflow_write,
  input  logic [7:0][3:0]   limit,
  input  logic [7:0]        flush_busy,
  input  logic [7:0][6:0]   inject_bit_a,
  input  logic [7:0]        inject_enable_a,
  input  logic [7:0][6:0]   inject_bit_b,
  input  logic [7:0]        inject_enable_b,
  input  logic [3:0][1:0]   bank_free,
  input  logic              spill_ready,

  output logic [1:0][2:0]   queue,
  output logic [1:0][1:0]   level,
  output logic [1:0]        admit_valid,
  output logic [1:0]        discard_valid,
  output logic [1:0]        inject_used,
  output logic [1:0]        main_valid,
  output logic [1:0][1:0]   main_bank,
  output logic [1:0][7:0]   main_row,
  output logic [1:0][127:0] main_word,
  output logic              spill_valid,
  output logic [2:0]        spill_queue,
  output logic [3:0]        spill_entry,
  output logic [127:0]      spill_word
);

  logic [1:0]         skid_valid;
  logic [1:0][122:0]  skid_data;
  logic [1:0]         advance;
  logic [1:0]         head_valid;
  logic [1:0][122:0]  head_word;
  logic [1:0][3:0]    head_count;
  logic [1:0][127:0]  code;

  logic [1:0]         last_raise_valid;
  logic [1:0][7:0]    last_raise_index;
  logic [1:0]         last_lower_valid;
  logic [1:0][7:0]    last_lower_index;

  logic [1:0][7:0]    index;
  logic [1:0]         raise_hit;
  logic [1:0]         lower_hit;
  logic [1:0][3:0]    count;
  logic [1:0][3:0]    head_limit;
  logic [1:0]         busy;
  logic [1:0][6:0]    tail_slot;
  logic [7:0]         queue_main;
  logic [7:0]         queue_last;
  logic [7:0][1:0]    queue_bank;
  logic [7:0]         queue_room;
  logic [7:0]         queue_room_two;
  logic [7:0]         queue_room_after;
  logic [7:0]         queue_spill;
  logic [1:0]         credit_ok;
  logic [1:0]         below;
  logic [1:0]         below_raised;
  logic [1:0]         below_lowered;
  logic [1:0]         to_main;
  logic [1:0]         room;
  logic [1:0]         spill_room;
  logic [1:0]         placed;
  logic [1:0]         spill;
  logic [1:0][6:0]    slot;
  logic [1:0][127:0]  inject_mask;
  logic [1:0]         inject_allowed;
  logic [1:0]         inject_armed;

  logic               same_queue;
  logic               same_index;
  logic               same_bank;
  logic               follow;
  logic               behind_spill;
  logic               collide;
  logic               room_plain;

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic head_clk;

    // Input skid
    mbx_fifo #(
      .WIDTH (123),
      .DEPTH (SKID_DEPTH)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (in_valid[p]),
      .in_ready  (in_ready[p]),
      .in_data   ({in_data[128*p+122:128*p+120], in_data[128*p+119:128*p]}),
      .out_valid (skid_valid[p]),
      .out_ready (advance[p]),
      .out_data  (skid_data[p])
    );

    // Read the next head's counter one cycle ahead
    assign lookup_index[p] = {skid_data[p][122:120], skid_data[p][116:112]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[p] <= 1'b0;
      end else if (advance[p]) begin
        head_valid[p] <= skid_valid[p];
      end
    end

    // Keep the head's count current while it waits
    always_ff @(posedge clk) begin
      head_count[p] <= advance[p] ? lookup_count[p] : count[p];
    end

    mbx_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (advance[p] && skid_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_word[p] <= skid_data[p];
    end

    // Encode the head
    mbx_ecc_encode u_encode (
      .data (head_word[p][119:0]),
      .code (code[p])
    );

    assign queue[p] = head_word[p][122:120];
    assign level[p] = head_word[p][118:117];
    assign index[p] = {head_word[p][122:120], head_word[p][116:112]};
  end

  // Record the updates that the counters take at this edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_raise_valid <= '0;
      last_lower_valid <= '0;
    end else begin
      last_raise_valid <= raise_valid;
      last_lower_valid <= lower_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_raise_index <= raise_index;
    last_lower_index <= lower_index;
  end

  // Forward last cycle's updates into each head's count
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      raise_hit[p] = (last_raise_valid[0] && (last_raise_index[0] == index[p])) || (last_raise_valid[1] && (last_raise_index[1] == index[p]));
      lower_hit[p] = (last_lower_valid[0] && (last_lower_index[0] == index[p])) || (last_lower_valid[1] && (last_lower_index[1] == index[p]));
      lower_hit[p] = lower_hit[p] && (head_count[p] != '0);
      count[p] = head_count[p] + 4'(raise_hit[p]) - 4'(lower_hit[p]);
    end
  end

  // Judge every queue before the heads select one
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      queue_main[q] = !main_count[q][7] && (overflow_count[q] == '0);
      queue_last[q] = (main_count[q] == 8'd127);
      queue_bank[q] = tail[q][1:0] + 2'(q);
      queue_room[q] = (bank_free[queue_bank[q]] != '0);
      queue_room_two[q] = (bank_free[queue_bank[q]] >= 2'd2);
      queue_room_after[q] = (bank_free[queue_bank[q] + 2'd1] != '0);
      queue_spill[q] = !overflow_count[q][4] && spill_ready;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      head_limit[p] = limit[queue[p]];
      busy[p] = flush_busy[queue[p]];
      tail_slot[p] = tail[queue[p]];
    end
  end

  // Compare each possible forwarded count with the limit while the forwarding resolves
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      below[p] = (head_count[p] < head_limit[p]);
      below_raised[p] = ({1'b0, head_count[p]} + 5'd1 < {1'b0, head_limit[p]});
      below_lowered[p] = (head_count[p] <= head_limit[p]);
      if (raise_hit[p] == lower_hit[p]) begin
        credit_ok[p] = below[p];
      end else if (raise_hit[p]) begin
        credit_ok[p] = below_raised[p];
      end else begin
        credit_ok[p] = below_lowered[p];
      end
    end
  end

  // Decide port 0
  assign to_main[0] = queue_main[queue[0]];
  assign slot[0] = tail_slot[0];
  assign main_bank[0] = queue_bank[queue[0]];
  assign room[0] = queue_room[queue[0]];
  assign spill_room[0] = queue_spill[queue[0]];
  assign placed[0] = to_main[0] ? room[0] : spill_room[0];
  assign admit_valid[0] = head_valid[0] && !busy[0] && credit_ok[0] && placed[0];
  assign discard_valid[0] = head_valid[0] && !busy[0] && !credit_ok[0];
  assign main_valid[0] = admit_valid[0] && to_main[0];
  assign spill[0] = admit_valid[0] && !to_main[0];

  // Let port 1 see port 0 on the same queue
  assign same_queue = (queue[0] == queue[1]);
  assign same_index = (index[0] == index[1]);
  assign same_bank = (queue_bank[queue[0]] == queue_bank[queue[1]]);
  assign follow = same_queue && main_valid[0];
  assign behind_spill = same_queue && spill[0];

  // Hold port 1 for a cycle behind port 0 on the same counter, so that a counter rises by one at most
  assign collide = same_index && admit_valid[0];

  // Decide port 1, whose bank moves on by one behind port 0 in the same queue
  assign to_main[1] = queue_main[queue[1]] && !behind_spill && !(follow && queue_last[queue[1]]);
  assign slot[1] = tail_slot[1] + 7'(follow);
  assign room_plain = (main_valid[0] && same_bank) ? queue_room_two[queue[1]] : queue_room[queue[1]];
  assign room[1] = follow ? queue_room_after[queue[1]] : room_plain;
  assign main_bank[1] = queue_bank[queue[1]] + 2'(follow);
  assign spill_room[1] = queue_spill[queue[1]] && !spill[0];
  assign placed[1] = to_main[1] ? room[1] : spill_room[1];
  assign admit_valid[1] = head_valid[1] && !busy[1] && !collide && credit_ok[1] && placed[1];
  assign discard_valid[1] = head_valid[1] && !busy[1] && !collide && !credit_ok[1];
  assign main_valid[1] = admit_valid[1] && to_main[1];
  assign spill[1] = admit_valid[1] && !to_main[1];

  // Release the heads
  assign advance = ~head_valid | admit_valid | discard_valid;

  assign raise_valid = admit_valid;
  assign raise_index = index;

  // Flip the injected bits of the next word of each queue
  assign inject_allowed[0] = 1'b1;
  assign inject_allowed[1] = !(admit_valid[0] && same_queue);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      inject_mask[p] = '0;
      inject_mask[p][inject_bit_a[queue[p]]] = inject_enable_a[queue[p]];
      inject_mask[p][inject_bit_b[queue[p]]] = inject_mask[p][inject_bit_b[queue[p]]] ^ inject_enable_b[queue[p]];
      inject_armed[p] = inject_enable_a[queue[p]] || inject_enable_b[queue[p]];
      inject_used[p] = admit_valid[p] && inject_allowed[p] && inject_armed[p];
      main_word[p] = code[p] ^ (inject_allowed[p] ? inject_mask[p] : '0);
      main_row[p] = {queue[p], slot[p][6:2]};
    end
  end

  // Send at most one spill a cycle
  assign spill_valid = spill[0] || spill[1];
  assign spill_queue = spill[0] ? queue[0] : queue[1];
  assign spill_entry = overflow_write[spill_queue];
  assign spill_word = spill[0] ? main_word[0] : main_word[1];

endmodule
