// Mailbox reference model

package mbx_ref_model_pkg;

  localparam int QUEUES = 32;
  localparam int SENDERS = 32;
  localparam int LINKS = 8;
  localparam int LANES = 8;
  localparam int LEVELS = 4;
  localparam int MAIN_SLOTS = 128;
  localparam int OVERFLOW_ENTRIES = 16;

  // Queue register offsets
  localparam bit [5:0] REG_CREDIT = 6'h00;
  localparam bit [5:0] REG_THRESH = 6'h04;
  localparam bit [5:0] REG_CTRL = 6'h08;
  localparam bit [5:0] REG_STATUS = 6'h0C;
  localparam bit [5:0] REG_RELEASE = 6'h10;
  localparam bit [5:0] REG_FLUSH = 6'h14;
  localparam bit [5:0] REG_INJECT = 6'h18;
  localparam bit [5:0] REG_LEVEL_COUNT = 6'h1C;
  localparam bit [5:0] REG_SENDER_COUNT = 6'h20;

  // Global register addresses
  localparam bit [11:0] ADDR_IRQ_STATUS = 12'h800;
  localparam bit [11:0] ADDR_ID = 12'h804;
  localparam bit [31:0] BLOCK_ID = 32'h4D42_5801;

  // Reset values
  localparam int LIMIT_RESET = 4;
  localparam bit [31:0] THRESH_RESET = 32'h0101_0101;

  // Message word without its destination, as stored and as returned
  typedef struct packed {
    logic        last;
    logic [1:0]  level;
    logic [4:0]  sender;
    logic [15:0] tag;
    logic [95:0] payload;
  } message_t;

  // Dequeue word flags
  localparam int DQ_EMPTY = 120;
  localparam int DQ_CORRECTED = 121;
  localparam int DQ_UNCORRECTABLE = 122;

  // Side of a FLUSH on which a pop was handshaken at the pins of mbx_top. A pop before the later of
  // the write's address and data handshakes still takes the flushed messages at the head of its
  // queue, and one between that edge and the write response may take one or be answered empty.
  typedef enum int {
    POP_PLAIN,
    POP_BEFORE_FLUSH,
    POP_NEAR_FLUSH
  } flush_side_t;

  function automatic bit [11:0] queue_address(int queue, bit [5:0] offset);
    return {1'b0, 5'(queue), offset};
  endfunction

  // One message held by a queue
  class mbx_entry;
    message_t message;
    int       link;
    longint   accepted;
    int       flips;
    bit [6:0] flip_bit [2];
    bit       held;
    bit       flushed;
    bit       credited;
    longint   stored;

    function bit uncorrectable();
      return flips == 2;
    endfunction

    // Map flipped code-word bits onto the message bits
    function logic [119:0] raw_bits();
      logic [119:0] bits;
      bits = message;
      for (int i = 0; i < flips; i++) begin
        if (flip_bit[i] < 120) begin
          bits[flip_bit[i]] = ~bits[flip_bit[i]];
        end
      end
      return bits;
    endfunction
  endclass

  class mbx_ref_model;

    // Per-queue registers
    int unsigned limit_request [QUEUES];
    int unsigned limit_active [QUEUES];
    bit [31:0]   thresh [QUEUES];
    bit [3:0]    level_enable [QUEUES];
    bit [1:0]    priority_mask [QUEUES];
    bit          error_enable [QUEUES];
    bit          credit_error [QUEUES];
    bit          ecc_error [QUEUES];
    int unsigned discards [QUEUES];
    bit [15:0]   inject [QUEUES];
    bit          flushing [QUEUES];
    bit          ecc_error_before_flush [QUEUES];
    int unsigned limit_before_flush [QUEUES];

    // Queue state
    int unsigned sender_count [QUEUES][SENDERS];
    int unsigned level_total [QUEUES][LEVELS];
    mbx_entry    contents [QUEUES][$];

    // Credits that the fabric still owes, by sender and queue
    int unsigned credits_due [SENDERS][QUEUES];

    // Cycles from an ingress handshake to the first pop that may see it
    int          visible_after;

    // Cycles from a pop handshake to its answer without contention
    int          answer_latency;

    // Result of the last check
    string       error;
    mbx_entry    popped;
    bit          credit_added;

    function new(int visible_after, int answer_latency);
      this.visible_after = visible_after;
      this.answer_latency = answer_latency;
      reset();
    endfunction

    function void reset();
      for (int q = 0; q < QUEUES; q++) begin
        limit_request[q] = LIMIT_RESET;
        limit_active[q] = LIMIT_RESET;
        thresh[q] = THRESH_RESET;
        level_enable[q] = '0;
        priority_mask[q] = '0;
        error_enable[q] = 1'b0;
        credit_error[q] = 1'b0;
        ecc_error[q] = 1'b0;
        discards[q] = 0;
        inject[q] = '0;
        flushing[q] = 1'b0;
        contents[q].delete();
        for (int s = 0; s < SENDERS; s++) begin
          sender_count[q][s] = 0;
          credits_due[s][q] = 0;
        end
        for (int l = 0; l < LEVELS; l++) begin
          level_total[q][l] = 0;
        end
      end
    endfunction

    // Admission

    function bit admit(int queue, message_t message, int link, longint accepted);
      mbx_entry entry;

      if (sender_count[queue][message.sender] >= limit_active[queue]) begin
        if (discards[queue] < 255) begin
          discards[queue]++;
        end
        credit_error[queue] = 1'b1;
        return 1'b0;
      end

      entry = new();
      entry.message = message;
      entry.link = link;
      entry.accepted = accepted;
      entry.held = flushing[queue];
      entry.flushed = 1'b0;
      entry.credited = 1'b0;
      entry.stored = -1;
      entry.flips = 0;

      // Take the pending error injection
      if (inject[queue][7]) begin
        entry.flip_bit[entry.flips] = inject[queue][6:0];
        entry.flips++;
      end
      if (inject[queue][15]) begin
        entry.flip_bit[entry.flips] = inject[queue][14:8];
        entry.flips++;
      end
      if (entry.flips == 2 && entry.flip_bit[0] == entry.flip_bit[1]) begin
        entry.flips = 0;
      end
      inject[queue][7] = 1'b0;
      inject[queue][15] = 1'b0;

      sender_count[queue][message.sender]++;
      level_total[queue][message.level]++;
      contents[queue].push_back(entry);
      return 1'b1;
    endfunction

    // Doorbell

    function int unsigned level_count(int queue, int level);
      int unsigned count;
      count = level_total[queue][level];
      return (count > 255) ? 255 : count;
    endfunction

    function bit irq(int queue);
      int unsigned count;
      for (int l = 0; l < LEVELS; l++) begin
        count = level_count(queue, l);
        if (level_enable[queue][l] && l >= priority_mask[queue] && count != 0 && count >= thresh[queue][8*l +: 8]) begin
          return 1'b1;
        end
      end
      return error_enable[queue] && (credit_error[queue] || ecc_error[queue]);
    endfunction

    // Pop

    function int unsigned occupancy(int queue);
      return contents[queue].size();
    endfunction

    // Count entries that every pop handshaken at this edge must see. Flushed entries count only for a
    // pop handshaken before the flush began.
    function int unsigned surely_visible(int queue, longint pop_edge, int slack, bit with_flushed = 1'b0);
      mbx_entry entry;
      int unsigned count;
      count = 0;
      foreach (contents[queue][i]) begin
        entry = contents[queue][i];
        if (entry.held || (entry.flushed && !with_flushed)) begin
          continue;
        end
        if (entry.accepted + visible_after + slack <= pop_edge || (entry.stored >= 0 && entry.stored < pop_edge)) begin
          count++;
        end
      end
      return count;
    endfunction

    // Mark every entry as stored by this edge, once a register read has counted it
    function void mark_stored(int queue, longint edge_index);
      foreach (contents[queue][i]) begin
        if (contents[queue][i].stored < 0) begin
          contents[queue][i].stored = edge_index;
        end
      end
    endfunction

    // Count entries that a pop handshaken at this edge can have seen
    function int unsigned possibly_visible(int queue, longint pop_edge);
      int unsigned count;
      count = 0;
      foreach (contents[queue][i]) begin
        if (contents[queue][i].accepted + visible_after <= pop_edge) begin
          count++;
        end
      end
      return count;
    endfunction

    // Check one dequeue beat and retire the message it carries. A pop that waited behind a
    // reserved slot can see messages admitted after its handshake, so what it may have seen
    // is bounded by the edge of its answer, and what it must have seen by its handshake.
    function bit check_pop(int queue, logic [127:0] word, longint pop_edge, longint answer_edge, int slack,
                           flush_side_t side = POP_PLAIN);
      int          found;
      bit          seen_link [LINKS];
      bit          take_flushed;
      mbx_entry    entry;
      logic [119:0] expected;
      int unsigned lower;
      int unsigned upper;

      error = "";
      popped = null;
      credit_added = 1'b0;
      take_flushed = side != POP_PLAIN;

      // Compare the fixed fields
      if (word[124:123] !== 2'(queue)) begin
        error = $sformatf("queue field %0d, expected %0d", word[124:123], queue % 4);
        return 1'b0;
      end

      // Check an empty answer
      if (word[DQ_EMPTY] === 1'b1) begin
        if (word[119:0] !== '0 || word[DQ_CORRECTED] !== 1'b0 || word[DQ_UNCORRECTABLE] !== 1'b0) begin
          error = $sformatf("empty answer with data %h flags %b", word[119:0], word[122:121]);
          return 1'b0;
        end
        if (surely_visible(queue, pop_edge, slack, side == POP_BEFORE_FLUSH) != 0) begin
          error = $sformatf("empty answer while queue %0d holds %0d message(s)%s", queue,
                            surely_visible(queue, pop_edge, slack, side == POP_BEFORE_FLUSH),
                            (side == POP_BEFORE_FLUSH) ? " for a pop handshaken before its flush" : "");
          return 1'b0;
        end
        if (word[127:125] !== 3'd0) begin
          error = $sformatf("empty answer with remaining count %0d", word[127:125]);
          return 1'b0;
        end
        return 1'b1;
      end

      // Find the message among the oldest of each link. A pop that meets a flush takes only what the
      // flush found, since the messages held at the port are kept for the pops after the flush.
      found = -1;
      foreach (contents[queue][i]) begin
        entry = contents[queue][i];
        if (entry.flushed != take_flushed || seen_link[entry.link]) begin
          continue;
        end
        seen_link[entry.link] = 1'b1;
        if (entry.accepted + visible_after > answer_edge - answer_latency) begin
          continue;
        end
        expected = entry.uncorrectable() ? entry.raw_bits() : entry.message;
        if (word[119:0] === expected && word[DQ_UNCORRECTABLE] === entry.uncorrectable()) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        error = $sformatf("message %h (flags %b) is not the next of any link in queue %0d (%0d stored)",
                          word[119:0], word[122:121], queue, contents[queue].size());
        return 1'b0;
      end
      entry = contents[queue][found];
      contents[queue].delete(found);
      popped = entry;

      // Compare the flags
      if (word[DQ_CORRECTED] !== (entry.flips == 1)) begin
        error = $sformatf("corrected flag %b after %0d flipped bit(s)", word[DQ_CORRECTED], entry.flips);
        return 1'b0;
      end

      // Retire the message unless a flush has done so
      if (!entry.flushed) begin
        retire(queue, entry);
      end
      if (contents[queue].size() == 0) begin
        clear_levels(queue);
      end
      apply_limit(queue);

      // Check the remaining count
      lower = surely_visible(queue, pop_edge, slack, side == POP_BEFORE_FLUSH);
      upper = possibly_visible(queue, answer_edge - answer_latency + 3);
      lower = (lower > 7) ? 7 : lower;
      upper = (upper > 7) ? 7 : upper;
      if (word[127:125] < lower || word[127:125] > upper) begin
        error = $sformatf("remaining count %0d, expected %0d to %0d", word[127:125], lower, upper);
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // Lower the counts of a message, or keep its level count when its fields cannot be trusted
    function void retire(int queue, mbx_entry entry);
      if (entry.uncorrectable()) begin
        ecc_error[queue] = 1'b1;
        return;
      end
      level_total[queue][entry.message.level]--;
      if (sender_count[queue][entry.message.sender] != 0) begin
        sender_count[queue][entry.message.sender]--;
        credits_due[entry.message.sender][queue]++;
        credit_added = 1'b1;
        entry.credited = 1'b1;
      end
    endfunction

    function void clear_levels(int queue);
      for (int l = 0; l < LEVELS; l++) begin
        level_total[queue][l] = 0;
      end
    endfunction

    // Credits

    function bit take_credit(int sender, int queue);
      if (credits_due[sender][queue] == 0) begin
        return 1'b0;
      end
      credits_due[sender][queue]--;
      return 1'b1;
    endfunction

    function int unsigned credits_owed();
      int unsigned total;
      total = 0;
      for (int s = 0; s < SENDERS; s++) begin
        for (int q = 0; q < QUEUES; q++) begin
          total += credits_due[s][q];
        end
      end
      return total;
    endfunction

    function bit counters_zero(int queue);
      for (int s = 0; s < SENDERS; s++) begin
        if (sender_count[queue][s] != 0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Apply a lowered limit once every counter of the queue is zero
    function void apply_limit(int queue);
      if (limit_request[queue] < limit_active[queue] && counters_zero(queue)) begin
        limit_active[queue] = limit_request[queue];
      end
    endfunction

    function bit release_credit(int queue, int sender);
      if (sender_count[queue][sender] == 0) begin
        return 1'b0;
      end
      sender_count[queue][sender]--;
      credits_due[sender][queue]++;
      apply_limit(queue);
      return 1'b1;
    endfunction

    // Start a flush of every message the queue holds now, at the later of the write's address and data
    // handshakes. Pops handshaken at the pins before that edge, or up to the write response, can still
    // take these entries. Each entry's credit is owed once, whether a pop or the flush takes it.
    function void flush(int queue);
      ecc_error_before_flush[queue] = ecc_error[queue];
      limit_before_flush[queue] = limit_active[queue];
      flushing[queue] = 1'b1;
      foreach (contents[queue][i]) begin
        if (!contents[queue][i].held && !contents[queue][i].flushed) begin
          contents[queue][i].flushed = 1'b1;
          retire(queue, contents[queue][i]);
        end
      end
      apply_limit(queue);
    endfunction

    // Take back a flush whose write never reached the slice. The entries that pops have not taken
    // yet get their counts and credits back, and messages held at the port count as admitted.
    // Returns how many of those credits had already been returned, which the flush never owed.
    function int cancel_flush(int queue);
      mbx_entry entry;
      int       returned;
      returned = 0;
      foreach (contents[queue][i]) begin
        entry = contents[queue][i];
        entry.held = 1'b0;
        if (!entry.flushed) begin
          continue;
        end
        entry.flushed = 1'b0;
        if (entry.uncorrectable()) begin
          continue;
        end
        level_total[queue][entry.message.level]++;
        if (!entry.credited) begin
          continue;
        end
        sender_count[queue][entry.message.sender]++;
        entry.credited = 1'b0;
        if (credits_due[entry.message.sender][queue] != 0) begin
          credits_due[entry.message.sender][queue]--;
        end else begin
          returned++;
        end
      end
      ecc_error[queue] = ecc_error_before_flush[queue];
      limit_active[queue] = limit_before_flush[queue];
      flushing[queue] = 1'b0;
      return returned;
    endfunction

    // End a flush and let the held messages in
    function void flush_done(int queue);
      mbx_entry kept [$];
      foreach (contents[queue][i]) begin
        if (!contents[queue][i].flushed) begin
          contents[queue][i].held = 1'b0;
          kept.push_back(contents[queue][i]);
        end
      end
      contents[queue] = kept;
      flushing[queue] = 1'b0;
      if (contents[queue].size() == 0) begin
        clear_levels(queue);
      end
    endfunction

    // Registers

    function bit [31:0] read_register(bit [11:0] address, bit [31:0] irq_pins);
      int          queue;
      bit [31:0]   value;

      if (address[11]) begin
        case ({address[11:2], 2'b00})
          ADDR_IRQ_STATUS: return irq_pins;
          ADDR_ID:         return BLOCK_ID;
          default:         return '0;
        endcase
      end

      queue = address[10:6];
      value = '0;
      case ({address[5:2], 2'b00})
        REG_CREDIT: begin
          value[3:0] = 4'(limit_request[queue]);
          value[7:4] = 4'(limit_active[queue]);
          value[8] = limit_request[queue] < limit_active[queue];
        end
        REG_THRESH: value = thresh[queue];
        REG_CTRL: begin
          value[3:0] = level_enable[queue];
          value[5:4] = priority_mask[queue];
          value[8] = error_enable[queue];
        end
        REG_STATUS: begin
          value[0] = credit_error[queue];
          value[1] = ecc_error[queue];
          value[2] = flushing[queue];
          value[15:8] = 8'(discards[queue]);
          value[23:16] = 8'(occupancy(queue));
        end
        REG_INJECT: value[15:0] = inject[queue];
        REG_LEVEL_COUNT: begin
          for (int l = 0; l < LEVELS; l++) begin
            value[8*l +: 8] = 8'(level_count(queue, l));
          end
        end
        REG_SENDER_COUNT, REG_SENDER_COUNT + 6'h04, REG_SENDER_COUNT + 6'h08, REG_SENDER_COUNT + 6'h0C: begin
          for (int i = 0; i < 8; i++) begin
            value[4*i +: 4] = 4'(sender_count[queue][8 * address[3:2] + i]);
          end
        end
        default: value = '0;
      endcase
      return value;
    endfunction

    function void write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      int queue;

      // Ignore partial writes and the global registers
      if (address[11] || strobe != 4'hF) begin
        return;
      end

      queue = address[10:6];
      case ({address[5:2], 2'b00})
        REG_CREDIT: begin
          limit_request[queue] = data[3:0];
          if (limit_request[queue] > limit_active[queue]) begin
            limit_active[queue] = limit_request[queue];
          end
          apply_limit(queue);
        end
        REG_THRESH: thresh[queue] = data;
        REG_CTRL: begin
          level_enable[queue] = data[3:0];
          priority_mask[queue] = data[5:4];
          error_enable[queue] = data[8];
        end
        REG_STATUS: begin
          if (data[0]) begin
            credit_error[queue] = 1'b0;
            discards[queue] = 0;
          end
          if (data[1]) begin
            ecc_error[queue] = 1'b0;
          end
        end
        REG_RELEASE: void'(release_credit(queue, data[4:0]));
        REG_FLUSH: begin
          if (data[0]) begin
            flush(queue);
          end
        end
        REG_INJECT: inject[queue] = data[15:0];
        default: ;
      endcase
    endfunction

  endclass

endpackage
