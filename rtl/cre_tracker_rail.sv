// Tracker share of one rail

module cre_tracker_rail #(
  parameter int COLLECTIVES = 16,
  parameter int RAIL = 0,
  localparam int ENTRY_BITS = $clog2(COLLECTIVES)
) (
  input  logic                   core_clk,
  input  logic                   rst_n,

  // Reports of the slice, without the chunk field
  input  logic                   rpt_valid,
  input  logic                   rpt_owned,
  input  logic [19:0]            rpt_data,

  // Entry taken by the segmenter
  input  logic                   take_valid,
  input  logic [ENTRY_BITS-1:0]  take_entry,
  input  logic [15:0]            take_collective,
  input  logic [15:0]            take_length,

  // Descriptors entering and leaving the rail queue
  input  logic                   push_valid,
  input  logic [ENTRY_BITS-1:0]  push_entry,
  input  logic                   discard_valid,
  input  logic [ENTRY_BITS-1:0]  discard_entry,

  // Entry states of the centre
  input  logic [COLLECTIVES-1:0] entry_taken,
  input  logic [COLLECTIVES-1:0] entry_active,
  input  logic [23:0]            cfg_rail_timeout,

  // Flags and end pulses to the centre
  output logic [COLLECTIVES-1:0] due,
  output logic [COLLECTIVES-1:0] held_zero,
  output logic [COLLECTIVES-1:0] end_failed,
  output logic [COLLECTIVES-1:0] end_silent,

  // Counter read port
  input  logic                   counter_capture,
  input  logic [1:0]             counter_select,
  output logic [31:0]            counter_data
);

  // Entry tables
  logic [COLLECTIVES-1:0][15:0] collective;
  logic [COLLECTIVES-1:0][13:0] due_count;
  logic [COLLECTIVES-1:0][4:0]  held_count;

  // Register queue traffic arriving from the centre
  logic                  push_seen;
  logic [ENTRY_BITS-1:0] push_seen_entry;
  logic                  discard_seen;
  logic [ENTRY_BITS-1:0] discard_seen_entry;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      push_seen <= 1'b0;
      discard_seen <= 1'b0;
    end else begin
      push_seen <= push_valid;
      discard_seen <= discard_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (push_valid) begin
      push_seen_entry <= push_entry;
    end
    if (discard_valid) begin
      discard_seen_entry <= discard_entry;
    end
  end

  // Copy the entry states next to the rail
  logic [COLLECTIVES-1:0] taken;
  logic [COLLECTIVES-1:0] active;
  logic [COLLECTIVES-1:0] take_select;

  always_comb begin
    for (int e = 0; e < COLLECTIVES; e++) begin
      take_select[e] = take_valid && take_entry == ENTRY_BITS'(e);
    end
  end

  // Set the copies on take, so they agree with the centre from the same edge
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      taken <= '0;
      active <= '0;
    end else begin
      taken <= entry_taken | take_select;
      active <= entry_active | take_select;
    end
  end

  // Decode the report kind
  logic [15:0] rpt_collective;
  logic [3:0]  kind;
  logic        kind_entry;
  logic        kind_done;
  logic        kind_fail;
  logic        kind_release;
  logic        kind_drop;
  logic        kind_open;
  logic        kind_close;

  assign rpt_collective = rpt_data[15:0];
  assign kind = rpt_data[19:16];
  assign kind_entry = kind <= 4'd5;
  assign kind_done = kind == 4'd0;
  assign kind_fail = kind >= 4'd1 && kind <= 4'd3;
  assign kind_release = rpt_owned && kind <= 4'd2;
  assign kind_drop = kind >= 4'd8 && kind <= 4'd12;
  assign kind_open = kind == 4'd4;
  assign kind_close = kind == 4'd5 || (!rpt_owned && kind <= 4'd2);

  // Match the report against taken entries
  logic [COLLECTIVES-1:0] match;
  logic                   matched;
  logic                   unmatched;
  logic [ENTRY_BITS-1:0]  matched_entry;

  always_comb begin
    matched_entry = '0;
    for (int e = 0; e < COLLECTIVES; e++) begin
      match[e] = rpt_valid && kind_entry && taken[e] && collective[e] == rpt_collective;
      matched_entry = matched_entry | (match[e] ? ENTRY_BITS'(e) : '0);
    end
  end

  assign matched = |match;
  assign unmatched = rpt_valid && kind_entry && !matched;

  // Load identifiers on take
  always_ff @(posedge core_clk) begin
    for (int e = 0; e < COLLECTIVES; e++) begin
      if (take_select[e]) begin
        collective[e] <= take_collective;
      end
    end
  end

  // Count the chunks of this rail, one more for rails below length mod 8
  logic [13:0] take_due;

  assign take_due = {1'b0, take_length[15:3]} + 14'({1'b0, take_length[2:0]} > 4'(RAIL));

  // Share one write port between take loads and done decrements
  logic                   load_waiting;
  logic [ENTRY_BITS-1:0]  waiting_entry;
  logic [13:0]            waiting_due;
  logic                   load_valid;
  logic [ENTRY_BITS-1:0]  load_entry;
  logic [13:0]            load_due;
  logic [COLLECTIVES-1:0] counted;
  logic [COLLECTIVES-1:0] done_select;
  logic                   done_write;
  logic                   load_write;
  logic [13:0]            matched_due;
  logic [13:0]            due_write;
  logic [COLLECTIVES-1:0] due_load;

  assign load_valid = take_valid || load_waiting;
  assign load_entry = load_waiting ? waiting_entry : take_entry;
  assign load_due = load_waiting ? waiting_due : take_due;

  always_comb begin
    matched_due = 14'd0;
    for (int e = 0; e < COLLECTIVES; e++) begin
      counted[e] = due_count[e] != 14'd0;
      done_select[e] = match[e] && kind_done && counted[e];
      matched_due = matched_due | (done_select[e] ? due_count[e] : 14'd0);
    end
  end

  assign done_write = done_select != '0;
  assign load_write = load_valid && !done_write;
  assign due_write = load_write ? load_due : matched_due - 14'd1;

  always_comb begin
    for (int e = 0; e < COLLECTIVES; e++) begin
      due_load[e] = done_select[e] || (load_write && load_entry == ENTRY_BITS'(e));
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < COLLECTIVES; e++) begin
      if (due_load[e]) begin
        due_count[e] <= due_write;
      end
    end
  end

  // Hold a take that meets a done for one cycle. Done reports of one rail are at least
  // a chunk drain apart and takes at least three cycles apart, so a held take never waits longer.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      load_waiting <= 1'b0;
    end else begin
      load_waiting <= load_valid && done_write;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_valid) begin
      waiting_entry <= take_entry;
      waiting_due <= take_due;
    end
  end

  // Count descriptors queued or owning a slot
  // A descriptor counts from its push until its queue discards it or its
  // slot reports done, timeout or failed with the owned bit. At most 9 wait
  // in the queue, the stages and the slice, 8 own slots, and 11 owned reports
  // are still on their way, so 5 bits never wrap.
  logic [COLLECTIVES-1:0]      held_up;
  logic [COLLECTIVES-1:0][1:0] held_down;
  logic [5:0]                  held_sum [COLLECTIVES];

  always_comb begin
    for (int e = 0; e < COLLECTIVES; e++) begin
      held_up[e] = push_seen && push_seen_entry == ENTRY_BITS'(e);
      held_down[e] = 2'(discard_seen && discard_seen_entry == ENTRY_BITS'(e)) + 2'(match[e] && kind_release);
      held_sum[e] = {1'b0, held_count[e]} + {5'd0, held_up[e]} - {4'd0, held_down[e]};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < COLLECTIVES; e++) begin
      if (take_select[e]) begin
        held_count[e] <= 5'd0;
      end else if (held_up[e] || held_down[e] != 2'd0) begin
        held_count[e] <= held_sum[e][4:0];
      end
    end
  end

  // Count the slots that contributions opened and no descriptor has joined
  // Peers can open a chunk's slot before its collective takes an entry, so
  // these slots are counted by identifier, in one row for each identifier,
  // and a row is tied to the entry that holds its identifier. Eight rows
  // suffice, because each row counts at least one of the eight slots.
  logic       open_start;
  logic       open_end;
  logic       take_same;
  logic [7:0] row_used;
  logic [7:0] row_hit;
  logic [7:0] row_take;
  logic [7:0] row_new;
  logic       row_found;
  logic [2:0] row_free;

  logic [7:0][15:0]           row_collective;
  logic [7:0][3:0]            row_slots;
  logic [7:0]                 row_tied;
  logic [7:0][ENTRY_BITS-1:0] row_entry;

  assign open_start = rpt_valid && kind_open;
  assign open_end = rpt_valid && kind_close;
  assign take_same = take_valid && take_collective == rpt_collective;

  always_comb begin
    row_free = 3'd0;
    for (int r = 7; r >= 0; r--) begin
      if (!row_used[r]) begin
        row_free = 3'(r);
      end
    end
    for (int r = 0; r < 8; r++) begin
      row_hit[r] = row_used[r] && row_collective[r] == rpt_collective;
      row_take[r] = row_used[r] && take_valid && row_collective[r] == take_collective;
    end
  end

  assign row_found = |row_hit;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      row_new[r] = open_start && !row_found && row_free == 3'(r);
    end
  end

  // Start a row on the first open of an identifier, and end it with its last slot
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      row_used <= '0;
    end else begin
      for (int r = 0; r < 8; r++) begin
        if (row_new[r]) begin
          row_used[r] <= 1'b1;
        end else if (open_end && row_hit[r] && row_slots[r] == 4'd1) begin
          row_used[r] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int r = 0; r < 8; r++) begin
      if (row_new[r]) begin
        row_collective[r] <= rpt_collective;
        row_slots[r] <= 4'd1;
      end else if (open_start && row_hit[r]) begin
        row_slots[r] <= row_slots[r] + 4'd1;
      end else if (open_end && row_hit[r]) begin
        row_slots[r] <= row_slots[r] - 4'd1;
      end
    end
  end

  // Tie a row to the entry that takes its identifier, and untie it when that
  // entry is taken for another identifier. A take in the open's own cycle is
  // not yet in the entry copies, so the take is compared directly.
  always_ff @(posedge core_clk) begin
    for (int r = 0; r < 8; r++) begin
      if (row_new[r]) begin
        row_tied[r] <= matched || take_same;
        row_entry[r] <= matched ? matched_entry : take_entry;
      end else if (row_take[r]) begin
        row_tied[r] <= 1'b1;
        row_entry[r] <= take_entry;
      end else if (take_valid && row_entry[r] == take_entry) begin
        row_tied[r] <= 1'b0;
      end
    end
  end

  // Register each entry's flag, so the path to the centre starts at a flop
  logic [COLLECTIVES-1:0] opened_now;
  logic [COLLECTIVES-1:0] opened_held;

  always_comb begin
    for (int e = 0; e < COLLECTIVES; e++) begin
      opened_now[e] = 1'b0;
      for (int r = 0; r < 8; r++) begin
        opened_now[e] = opened_now[e] || (row_used[r] && row_tied[r] && row_entry[r] == ENTRY_BITS'(e));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      opened_held <= '0;
    end else begin
      opened_held <= opened_now;
    end
  end

  // Flag entries for the centre, keeping a held take due
  always_comb begin
    for (int e = 0; e < COLLECTIVES; e++) begin
      due[e] = counted[e] || (load_waiting && waiting_entry == ENTRY_BITS'(e));
      held_zero[e] = held_count[e] == 5'd0 && !opened_held[e];
    end
  end

  // Run the silence timer down from the rail timeout
  logic [23:0] silence_left;
  logic        silence_counting;
  logic        silence_expired;

  assign silence_counting = |(active & due);
  assign silence_expired = silence_counting && !rpt_valid && silence_left[23:1] == 23'd0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      silence_left <= 24'd0;
    end else if (rpt_valid || !silence_counting || silence_expired) begin
      silence_left <= cfg_rail_timeout;
    end else begin
      silence_left <= silence_left - 24'd1;
    end
  end

  // Register end pulses
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      end_failed <= '0;
      end_silent <= '0;
    end else begin
      for (int e = 0; e < COLLECTIVES; e++) begin
        end_failed[e] <= match[e] && kind_fail;
        end_silent[e] <= silence_expired && active[e] && due[e];
      end
    end
  end

  // Count reports for the registers, one cycle behind so each counter sees a registered enable
  logic        count_chunk;
  logic        count_drop;
  logic        count_fail;
  logic        count_unmatched;
  logic [31:0] chunk_counter;
  logic [31:0] drop_counter;
  logic [31:0] fail_counter;
  logic [31:0] unmatched_counter;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_chunk <= 1'b0;
      count_drop <= 1'b0;
      count_fail <= 1'b0;
      count_unmatched <= 1'b0;
    end else begin
      count_chunk <= rpt_valid && kind_done;
      count_drop <= rpt_valid && kind_drop;
      count_fail <= rpt_valid && kind_fail;
      count_unmatched <= unmatched;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      chunk_counter <= 32'd0;
      drop_counter <= 32'd0;
      fail_counter <= 32'd0;
      unmatched_counter <= 32'd0;
    end else begin
      if (count_chunk) begin
        chunk_counter <= chunk_counter + 32'd1;
      end
      if (count_drop) begin
        drop_counter <= drop_counter + 32'd1;
      end
      if (count_fail) begin
        fail_counter <= fail_counter + 32'd1;
      end
      if (count_unmatched) begin
        unmatched_counter <= unmatched_counter + 32'd1;
      end
    end
  end

  // Register the selected counter, so the read crosses the strip in its own cycle
  always_ff @(posedge core_clk) begin
    if (counter_capture) begin
      case (counter_select)
        2'd0: counter_data <= chunk_counter;
        2'd1: counter_data <= drop_counter;
        2'd2: counter_data <= fail_counter;
        default: counter_data <= unmatched_counter;
      endcase
    end
  end

  // Checks
  // Bit 5 of the sum is set when a count would pass 31 or fall below 0.
  always @(posedge core_clk) begin
    if (rst_n) begin
      for (int e = 0; e < COLLECTIVES; e++) begin
        assert (!(held_up[e] || held_down[e] != 2'd0) || !held_sum[e][5]);
      end
    end
  end

  // Every join and every release without the owned bit follows the open of
  // its slot, so a closing report always finds its row, and an open never
  // finds every row in use. They hold from the first reset on, like the
  // report queue's checks. The flag exists only for the checks, and
  // synthesis drops it.
  bit rows_armed = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      rows_armed <= 1'b1;
    end else if (rows_armed) begin
      assert (!open_start || row_found || row_used != 8'hFF);
      assert (!open_end || row_found);
      for (int r = 0; r < 8; r++) begin
        assert (!(open_start && row_hit[r]) || row_slots[r] < 4'd8);
      end
    end
  end

endmodule
