// Engine top bench models

package cre_top_bench_pkg;

  import cre_tb_pkg::*;

  typedef enum int {
    OutcomeClean,
    OutcomeSilent,
    OutcomeFailed,
    OutcomeEnded,
    OutcomeBusy,
    OutcomeInvalid
  } outcome_e;

  typedef enum int {
    FaultNone,
    FaultWithhold,
    FaultBreak,
    FaultStall,
    FaultMute,
    FaultPause,
    FaultMismatch,
    FaultCut
  } fault_e;

  // Element value styles of a chunk
  typedef enum int {
    StyleModerate,
    StyleTiny,
    StyleWide,
    StyleCancel,
    StyleHard
  } style_e;

  // Bench-wide state
  longint cycle;
  int errors;
  int slot_timeout = 'h1000;
  int rail_timeout = 'h01_0000;

  // Drains that become complete this close together may leave in either order,
  // because the completion point inside the slice trails the last accepted beat.
  localparam int CompletionSlack = 16;

  // Longest time from a slot event to its record with cpl_ready held high
  localparam int RecordSlack = 90;

  function automatic void check_failed(string text);
    errors++;
    if (errors <= 40)
      $display("%0d: CHECK FAILED %s", cycle, text);
    if (errors == 40) begin
      $display("BENCH FAIL: stopped after %0d checks failed", errors);
      $finish;
    end
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // One element: a few specials, then values of the chunk's style
  function automatic logic [15:0] random_element(bit bf16, style_e style);
    int pick;
    logic sign;
    int exponent;
    pick = $urandom_range(style == StyleWide ? 31 : 511);
    sign = 1'($urandom_range(1));
    case (pick)
      0: return {sign, 15'd0};
      1: return infinity(sign, bf16);
      2: return bf16 ? {sign, 8'hFF, 7'($urandom_range(127, 1))} : {sign, 5'h1F, 10'($urandom_range(1023, 1))};
      3: return bf16 ? {sign, 15'h7F7F} : {sign, 15'h7BFF};
      4: return bf16 ? {sign, 8'h00, 7'($urandom_range(127, 1))} : {sign, 5'h00, 10'($urandom_range(1023, 1))};
      default: ;
    endcase
    case (style)
      StyleTiny:   exponent = $urandom_range(3);
      StyleWide:   exponent = $urandom_range(bf16 ? 254 : 30);
      StyleCancel: exponent = bf16 ? $urandom_range(127, 126) : $urandom_range(15, 14);
      default:     exponent = bf16 ? $urandom_range(133, 121) : $urandom_range(21, 9);
    endcase
    if (bf16)
      return {sign, 8'(exponent), 7'($urandom_range(127))};
    return {sign, 5'(exponent), 10'($urandom_range(1023))};
  endfunction

  // An addend that stresses the adder against the partial sum of its line:
  // near cancellation, ties, distant exponents, subnormals or the top of the range
  function automatic logic [15:0] hard_addend(logic [15:0] partial, bit bf16);
    int fbits;
    int top;
    int exponent;
    int distance;
    real unit;
    logic sign;
    fbits = fraction_bits(bf16);
    top = exponent_max(bf16);
    sign = 1'($urandom_range(1));
    exponent = exponent_of(partial, bf16);

    // Start afresh on an unwritten line, a zero, an infinity or a NaN
    if (partial[14:0] == 0 || exponent == top)
      return {sign, 15'((longint'($urandom_range(top - 1)) << fbits) | longint'($urandom_range((1 << fbits) - 1)))};
    case ($urandom_range(4))
      0: return {!partial[15], 15'(int'(partial[14:0]) + int'($urandom_range(6)) - 3)};
      1: begin
        unit = 2.0 ** ((exponent == 0 ? 1 : exponent) - exponent_bias(bf16) - fbits - 1);
        return from_real((sign ? -1.0 : 1.0) * real'(2 * $urandom_range(40) + 1) * unit, bf16);
      end
      2: begin
        distance = $urandom_range(fbits + 6);
        exponent = (exponent > distance) ? exponent - distance : 0;
        return {sign, 15'((longint'(exponent) << fbits) | longint'($urandom_range((1 << fbits) - 1)))};
      end
      3: return {sign, 15'($urandom_range((2 << fbits) - 1))};
      default: return {sign, 15'((longint'(top - 1 - $urandom_range(2)) << fbits)
                                 | longint'($urandom_range((1 << fbits) - 1)))};
    endcase
  endfunction

  function automatic logic [127:0] hard_beat(logic [127:0] partial, bit bf16);
    logic [127:0] beat;
    for (int lane = 0; lane < 8; lane++)
      beat[16*lane +: 16] = hard_addend(partial[16*lane +: 16], bf16);
    return beat;
  endfunction

  function automatic logic [127:0] random_beat(bit bf16, style_e style);
    logic [127:0] beat;
    for (int lane = 0; lane < 8; lane++)
      beat[16*lane +: 16] = random_element(bf16, style);
    return beat;
  endfunction

  function automatic logic [127:0] random_bits128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic style_e random_style();
    int pick;
    pick = $urandom_range(11);
    return pick < 4 ? StyleModerate : pick < 6 ? StyleTiny : pick == 6 ? StyleWide : pick < 10 ? StyleCancel : StyleHard;
  endfunction

  typedef class chunk_model;
  typedef class collective;

  // Descriptors taken that should have got a busy record, until it comes
  collective awaiting_busy[$];

  // -----------------------------------------------------------------------
  // Collective
  // -----------------------------------------------------------------------

  class collective;
    static int count;
    int serial;
    logic [15:0] id;
    int length;
    int contributions;
    bit bf16;
    logic [32:0] address;

    // Expected record
    outcome_e expected;
    logic [7:0] silent_mask;
    logic [7:0] failed_mask;
    longint earliest;
    longint latest;

    // Faults and delays played by the rails
    fault_e fault;
    int fault_index;
    logic [7:0] mute_rails;
    int delay_rail;
    int delay_cycles;
    longint start_after;
    int hold_from;

    // Directed runs send the contributions themselves and may post an
    // identifier that can still be busy
    bit scripted;
    bit may_be_busy;

    // Time of the event that a fault's record follows
    chunk_model fault_chunk;
    longint fault_seen;

    // Progress
    bit posted;
    bit accepted;
    bit recorded;
    bit lost;
    longint accept_cycle;
    longint record_cycle;
    logic [63:0] record;
    int due[8];
    int emitted[8];
    int done[8];
    bit skipped[8];
    longint first_done[8];

    function new(logic [15:0] id, int length, int contributions, bit bf16, logic [32:0] address);
      serial = count++;
      this.id = id;
      this.length = length;
      this.contributions = contributions;
      this.bf16 = bf16;
      this.address = address;
      expected = (length == 0 || contributions == 0) ? OutcomeInvalid : OutcomeClean;
      silent_mask = 8'h00;
      failed_mask = 8'h00;
      mute_rails = 8'h00;
      record = 64'h0;
      fault = FaultNone;
      fault_index = -1;
      delay_rail = -1;
      hold_from = -1;
      fault_seen = -1;
      accept_cycle = -1;
      record_cycle = -1;
      foreach (due[r]) begin
        due[r] = 0;
        emitted[r] = 0;
        done[r] = 0;
        skipped[r] = 0;
        first_done[r] = -1;
      end
    endfunction

    // Plan one fault, and the record that it leads to
    function void plan_fault(fault_e kind, int index);
      fault = kind;
      fault_index = index;
      expected = OutcomeFailed;
      failed_mask = 8'(1 << (index % 8));
      if (kind == FaultMute)
        mute_rails = 8'(1 << (index % 8));
    endfunction

    function logic [127:0] descriptor();
      return make_reduce_descriptor(id, 16'(length), 8'(contributions), bf16, address);
    endfunction

    function bit issues_chunks();
      return expected != OutcomeBusy && expected != OutcomeInvalid;
    endfunction

    function bit ended_unclean();
      return recorded && record[17:16] != 2'b00;
    endfunction

    function bit plain();
      return expected == OutcomeClean && fault == FaultNone && mute_rails == 0 && delay_rail < 0 && hold_from < 0;
    endfunction

    function string name();
      return $sformatf("collective %04h (#%0d)", id, serial);
    endfunction
  endclass

  // -----------------------------------------------------------------------
  // Chunk and contribution on one rail
  // -----------------------------------------------------------------------

  class chunk_model;
    collective owner;
    int index;
    logic [31:0] key;
    int contributions;
    bit bf16;
    style_e style;
    chunk_sum sum;
    int whole_expected;
    int whole_done;
    bit will_drain;
    bit early;
    int local_left;
    bit descriptor_seen;
    bit hold;
    longint created;
    longint line_time[BeatsPerChunk];
    longint complete_cycle;
    longint last_beat;
    longint break_cycle;
    longint pause_beat;
    longint stall_start;
    int stall_cycles;

    function new(collective owner, int index, logic [31:0] key, int contributions, bit bf16);
      this.owner = owner;
      this.index = index;
      this.key = key;
      this.contributions = contributions;
      this.bf16 = bf16;
      style = random_style();
      sum = new(bf16);
      created = cycle;
      complete_cycle = -1;
      last_beat = -1;
      break_cycle = -1;
      pause_beat = -1;
      stall_start = -1;
      foreach (line_time[line])
        line_time[line] = -1000;
    endfunction
  endclass

  class contribution;
    chunk_model chunk;
    logic [63:0] header;
    bit bf16;
    style_e style;
    int beats;
    bit sop;
    bit summed;
    bit wait_for_rest;
    int sent;
    longint not_before;
    int pause_at;
    longint resume_at;

    // Cut without rx_eop, by the next contribution on its flow
    bit cut;

    // Started only once that many beats of another contribution have gone
    contribution after;
    int after_beats;

    // A short stop that keeps the contribution whole
    int gap_at;
    int gap_cycles;
    longint gap_until;

    // One value in every element, and a fixed flow, for directed runs
    bit filled;
    logic [15:0] fill;
    int flow;

    function new(chunk_model chunk, logic [63:0] header, bit bf16, int beats, bit sop, bit summed);
      this.chunk = chunk;
      this.header = header;
      this.bf16 = bf16;
      this.beats = beats;
      this.sop = sop;
      this.summed = summed;
      style = StyleModerate;
      pause_at = -1;
      gap_at = -1;
      flow = -1;
    endfunction
  endclass

  class cd_entry;
    collective owner;
    int index;
    bit early_decided;

    function new(collective owner, int index);
      this.owner = owner;
      this.index = index;
    endfunction
  endclass

  // -----------------------------------------------------------------------
  // Rail: transmitter and peers
  // -----------------------------------------------------------------------

  class rail_model;
    int index;

    // Next values of the bench-driven rail inputs
    logic rx_valid;
    logic rx_sop;
    logic rx_eop;
    logic [1:0] rx_flow;
    logic [127:0] rx_data;
    logic [63:0] rx_header;
    logic tx_ready;
    logic cd_ready;

    // Policy
    int spacing;
    int idle_pct;
    int flows_max;
    int tx_ready_pct;
    int cd_ready_pct;
    int early_pct;
    bit tx_hold;
    bit cd_hold;
    bit mute;

    // Receive state
    contribution flows[4];
    contribution pending[$];
    int rr;
    int presented_flow;

    // Open chunks and expected chunk descriptors
    chunk_model chunks[logic [31:0]];
    chunk_model complete_order[$];
    cd_entry expected[$];
    int live_chunks;
    longint dead_until;

    // Drain state
    chunk_model frame;
    int frame_beat;
    int stall_left;
    bit holding;
    longint offered_since;

    // A drained frame that a directed run checks itself
    bit capture_armed;
    bit capturing;
    logic [31:0] capture_key;
    collective capture_owner;
    logic [127:0] captured[$];

    // Port history for the valid/ready rules
    logic last_tx_valid;
    logic last_tx_ready;
    logic last_tx_sop;
    logic last_tx_eop;
    logic [127:0] last_tx_data;
    logic [63:0] last_tx_header;
    logic last_cd_valid;
    logic last_cd_ready;
    logic [63:0] last_cd_data;

    // Expected register counters
    longint expect_chunks;
    longint expect_drops;
    longint expect_fails;
    longint expect_unmatched;

    // Throughput window
    bit measuring;
    longint window_cycles;
    longint window_valid;
    longint window_beats;
    longint beats_total;
    int early_chunks;

    function new(int index);
      this.index = index;
      spacing = 4;
      idle_pct = 0;
      flows_max = 4;
      tx_ready_pct = 100;
      cd_ready_pct = 100;
      flush();
    endfunction

    // Forget everything, as a core reset does
    function void flush();
      foreach (flows[f])
        flows[f] = null;
      pending.delete();
      chunks.delete();
      complete_order.delete();
      expected.delete();
      live_chunks = 0;
      dead_until = 0;
      frame = null;
      frame_beat = 0;
      stall_left = 0;
      holding = 0;
      offered_since = -1;
      capture_armed = 0;
      capturing = 0;
      captured.delete();
      presented_flow = -1;
      rx_valid = 0;
      rx_sop = 0;
      rx_eop = 0;
      last_tx_valid = 0;
      last_cd_valid = 0;
      expect_chunks = 0;
      expect_drops = 0;
      expect_fails = 0;
      expect_unmatched = 0;
    endfunction

    function bit idle();
      foreach (flows[f])
        if (flows[f] != null)
          return 0;
      return pending.size() == 0 && !rx_valid && frame == null && complete_order.size() == 0;
    endfunction

    // Keep peers from running ahead while a slot may be held by a chunk that never drains
    function void note_dead_slot(int cycles);
      if (cycle + cycles > dead_until)
        dead_until = cycle + cycles;
    endfunction

    // Stray traffic that the slice must drop
    function void inject_bad_header(logic [15:0] collective_id);
      contribution stray;
      logic [63:0] header;
      header = make_header(collective_id, 16'($urandom_range(7)), 8'd2, 1'b0);
      header[63:56] = ~header[63:56];
      stray = new(null, header, 1'b0, BeatsPerChunk, 1'b1, 1'b0);
      pending.push_front(stray);
      expect_drops++;
    endfunction

    function void inject_idle_beat();
      contribution stray;
      logic [63:0] header;
      header = {$urandom, $urandom};
      stray = new(null, header, 1'b0, 1, 1'b0, 1'b0);
      pending.push_front(stray);
      expect_drops++;
    endfunction

    function void inject_single_beat(logic [15:0] collective_id);
      contribution stray;
      logic [63:0] header;
      header = make_header(collective_id, 16'h0, 8'd1, 1'b0);
      stray = new(null, header, 1'b0, 1, 1'b1, 1'b0);
      pending.push_front(stray);
      expect_drops++;
    endfunction

    // Single-beat contributions back to back, which fill the slice's report queue
    function void inject_burst(int beats);
      for (int i = 0; i < beats; i++)
        inject_single_beat(16'($urandom));
    endfunction

    // One of two contributions for an identifier that no entry holds: it opens
    // a slot (open, unmatched) that later times out (timeout, unmatched).
    function void inject_stray_contribution(logic [15:0] collective_id, logic [15:0] chunk_index);
      chunk_model chunk;
      contribution stray;
      logic [31:0] key;
      logic [63:0] header;
      key = {chunk_index, collective_id};
      header = make_header(collective_id, chunk_index, 8'd2, 1'b0);
      chunk = new(null, int'(chunk_index), key, 2, 1'b0);
      chunk.whole_expected = 1;
      chunk.will_drain = 0;
      chunks[key] = chunk;
      stray = new(chunk, header, 1'b0, BeatsPerChunk, 1'b1, 1'b1);
      pending.push_front(stray);
      expect_unmatched += 2;
      expect_fails++;
      note_dead_slot(2 * slot_timeout);
    endfunction

    // Peers' contribution whose header count differs from the descriptor that follows it.
    // It opens the slot before the entry exists (open, unmatched), and the descriptor then fails the slot.
    function void inject_mismatched_peer(logic [15:0] collective_id, logic [15:0] chunk_index, int contributions);
      chunk_model chunk;
      contribution peer;
      logic [31:0] key;
      logic [63:0] header;
      key = {chunk_index, collective_id};
      header = make_header(collective_id, chunk_index, 8'(contributions), 1'b0);
      chunk = new(null, int'(chunk_index), key, contributions, 1'b0);
      chunk.whole_expected = 1;
      chunk.will_drain = 0;
      chunks[key] = chunk;
      peer = new(chunk, header, 1'b0, BeatsPerChunk, 1'b1, 1'b1);
      pending.push_front(peer);
      expect_unmatched++;
      note_dead_slot(2 * slot_timeout);
    endfunction

    // Peers send ahead of the local node within the window of eight chunks
    function void open_early_chunks();
      cd_entry entry;
      chunk_model chunk;
      logic [31:0] key;
      if (early_pct == 0 || mute || cycle < dead_until)
        return;
      for (int j = 0; j < expected.size() && j < 4 && live_chunks + j + 1 <= 8; j++) begin
        entry = expected[j];
        if (entry.early_decided)
          continue;
        entry.early_decided = 1;
        if (!entry.owner.plain() || entry.owner.contributions < 2 || !chance(early_pct))
          continue;
        key = {16'(entry.index), entry.owner.id};
        if (chunks.exists(key))
          continue;
        chunk = new(entry.owner, entry.index, key, entry.owner.contributions, entry.owner.bf16);
        chunk.whole_expected = entry.owner.contributions;
        chunk.will_drain = 1;
        chunk.early = 1;
        chunk.local_left = 1;
        chunks[key] = chunk;
        live_chunks++;
        early_chunks++;
        queue_contributions(chunk, entry.owner.contributions - 1);
      end
    endfunction

    // Peers send every contribution of this rail's chunks of a collective that is
    // not posted yet, each one stopping for gap_cycles before beat gap_at
    function void open_ahead(collective item, int gap_at, int gap_cycles);
      chunk_model chunk;
      logic [31:0] key;
      for (int i = index; i < item.length; i += 8) begin
        key = {16'(i), item.id};
        chunk = new(item, i, key, item.contributions, item.bf16);
        chunk.whole_expected = item.contributions;
        chunk.will_drain = 1;
        chunk.early = 1;
        chunk.local_left = 0;
        chunks[key] = chunk;
        live_chunks++;
        early_chunks++;
        queue_contributions(chunk, item.contributions);
        foreach (pending[p])
          if (pending[p].chunk == chunk) begin
            pending[p].gap_at = gap_at;
            pending[p].gap_cycles = gap_cycles;
          end
      end
    endfunction

    // A one-beat contribution with the header of each of this rail's chunks of a
    // collective, dropped without harm to their slots
    function void inject_single_beats_of(collective item);
      contribution stray;
      logic [63:0] header;
      for (int i = index; i < item.length; i += 8) begin
        header = make_header(item.id, 16'(i), 8'(item.contributions), item.bf16);
        stray = new(null, header, 1'b0, 1, 1'b1, 1'b0);
        pending.push_front(stray);
        expect_drops++;
      end
    endfunction

    // Single beats that open slots on consecutive cycles, each cutting the one before,
    // then the one contribution of this rail's chunk of a collective not yet posted.
    // With a slot timeout of a few cycles that chunk times out before its last write.
    function void cut_ahead(logic [15:0] stray_id, int cuts, collective item);
      contribution single;
      contribution whole;
      chunk_model chunk;
      logic [31:0] key;
      logic [63:0] header;

      // Build each header apart: Verilator drops the CRC byte of a header built
      // inside the constructor call
      for (int j = 0; j < cuts; j++) begin
        header = make_header(stray_id, 16'(100 + j), 8'd2, 1'b0);
        single = new(null, header, 1'b0, 1, 1'b1, 1'b0);
        single.cut = 1;
        pending.push_back(single);
      end
      key = {16'(index), item.id};
      chunk = new(item, index, key, 1, item.bf16);
      chunk.whole_expected = 1;
      chunk.early = 1;
      chunk.local_left = 0;
      chunks[key] = chunk;
      header = make_header(item.id, 16'(index), 8'd1, item.bf16);
      whole = new(chunk, header, item.bf16, BeatsPerChunk, 1'b1, 1'b1);
      pending.push_back(whole);

      // Opens and cuts of the single beats have no entry, nor has the chunk's open
      expect_fails += cuts + 1;
      expect_unmatched += 2 * cuts + 1;
    endfunction

    // A contribution for a chunk with no slot, sent while every slot is taken
    function void inject_outside_window(logic [15:0] collective_id);
      contribution stray;
      logic [63:0] header;
      header = make_header(collective_id, 16'(index), 8'd2, 1'b0);
      stray = new(null, header, 1'b0, BeatsPerChunk, 1'b1, 1'b0);
      pending.push_back(stray);
      expect_drops++;
    endfunction

    // A stray contribution opens a slot, and a copy of its header with another
    // count starts on a second flow once eight beats have gone
    function void inject_disagreeing_copy(logic [15:0] collective_id);
      contribution first;
      contribution copy;
      logic [63:0] header;
      header = make_header(collective_id, 16'(index), 8'd2, 1'b0);
      first = new(null, header, 1'b0, BeatsPerChunk, 1'b1, 1'b0);
      header = make_header(collective_id, 16'(index), 8'd3, 1'b0);
      copy = new(null, header, 1'b0, BeatsPerChunk, 1'b1, 1'b0);
      copy.after = first;
      copy.after_beats = 8;
      pending.push_back(first);
      pending.push_back(copy);

      // Open and timeout of the slot have no entry, and the copy is a bad header
      expect_unmatched += 2;
      expect_fails++;
      expect_drops++;
      note_dead_slot(2 * slot_timeout);
    endfunction

    // A stray contribution stops without rx_eop after ten beats, and the next one on
    // its flow waits past the slot timeout. The first slot times out under the open
    // flow, so the next rx_sop is reported closed and then opens a slot of its own.
    // Both slots time out. Only flow 0 may be in use.
    function void inject_closed_then_new(logic [15:0] collective_id, int wait_cycles);
      contribution first;
      contribution next;
      logic [63:0] header;
      header = make_header(collective_id, 16'(index), 8'd2, 1'b0);
      first = new(null, header, 1'b0, 10, 1'b1, 1'b0);
      first.cut = 1;
      header = make_header(collective_id, 16'(index + 8), 8'd2, 1'b0);
      next = new(null, header, 1'b0, BeatsPerChunk, 1'b1, 1'b0);
      next.gap_at = 0;
      next.gap_cycles = wait_cycles;
      pending.push_back(first);
      pending.push_back(next);
      expect_unmatched += 4;
      expect_fails += 2;
      expect_drops++;
      note_dead_slot(wait_cycles + 2 * slot_timeout);
    endfunction

    // Let the local contributions of a collective that waited go now
    function void release_contributions(collective item);
      foreach (pending[p])
        if (pending[p].chunk != null && pending[p].chunk.owner == item)
          pending[p].not_before = cycle;
    endfunction

    // Chunk descriptor taken from the slice
    function void take_descriptor(logic [63:0] data);
      cd_entry entry;
      collective owner;
      chunk_model chunk;
      logic [31:0] key;
      bit found;
      int position;

      found = 0;
      foreach (expected[i]) begin
        if (chunk_of_reduce(expected[i].owner.descriptor(), expected[i].index) == data) begin
          found = 1;
          position = i;
          break;
        end
      end
      if (!found) begin
        foreach (awaiting_busy[i])
          if (awaiting_busy[i].id == data[15:0]) begin
            check_failed($sformatf("rail %0d: %s issued chunk %0d, but its identifier was live", index,
                                   awaiting_busy[i].name(), data[31:16]));
            return;
          end
        check_failed($sformatf("rail %0d: unexpected chunk descriptor %016h", index, data));
        return;
      end

      // Entries passed over were discarded at the head of the rail queue
      for (int i = 0; i < position; i++) begin
        owner = expected[0].owner;
        if (!owner.skipped[index] && owner.recorded && !owner.ended_unclean())
          check_failed($sformatf("rail %0d: %s lost chunk %0d although it completed clean",
                                 index, owner.name(), expected[0].index));
        owner.skipped[index] = 1;
        void'(expected.pop_front());
      end
      entry = expected.pop_front();
      owner = entry.owner;
      if (owner.skipped[index])
        check_failed($sformatf("rail %0d: %s chunk %0d issued after a later chunk was discarded",
                               index, owner.name(), entry.index));
      owner.emitted[index]++;
      key = data[31:0];

      // A directed run sends this collective's contributions itself
      if (owner.scripted)
        return;

      // Every chunk of a collective planned with cuts: its contribution is cut after a
      // few beats by a resend of the same chunk on its flow. The resend, and another
      // copy on a second flow a cycle later, find the slot failing.
      if (owner.fault == FaultCut) begin
        contribution cut;
        contribution resend;
        contribution copy;
        logic [63:0] header;
        header = make_header(owner.id, 16'(entry.index), 8'(owner.contributions), owner.bf16);
        chunk = new(owner, entry.index, key, owner.contributions, owner.bf16);
        chunk.whole_expected = 0;
        chunk.will_drain = 0;
        chunks[key] = chunk;
        cut = new(chunk, header, owner.bf16, 10, 1'b1, 1'b1);
        cut.cut = 1;
        resend = new(null, header, owner.bf16, BeatsPerChunk, 1'b1, 1'b0);
        resend.after = cut;
        resend.after_beats = cut.beats;
        copy = new(null, header, owner.bf16, BeatsPerChunk, 1'b1, 1'b0);
        copy.after = resend;
        copy.after_beats = 1;
        pending.push_back(cut);
        pending.push_back(resend);
        pending.push_back(copy);
        expect_fails++;
        expect_drops += 2;
        note_dead_slot(2 * slot_timeout);
        return;
      end

      // A descriptor that disagrees with the slot that peers opened fails it
      if (owner.fault == FaultMismatch && owner.fault_index == entry.index) begin
        expect_fails++;
        owner.fault_seen = cycle;
        return;
      end

      // The local contribution of a chunk that peers opened
      if (chunks.exists(key)) begin
        chunk = chunks[key];
        if (chunk.early && !chunk.descriptor_seen) begin
          chunk.descriptor_seen = 1;
          if (chunk.local_left > 0)
            queue_contributions(chunk, chunk.local_left);
          return;
        end
        if (chunk.will_drain) begin
          check_failed($sformatf("rail %0d: chunk descriptor %08h while its chunk is still open", index, key));
          return;
        end
      end

      // Abandon chunks of dead collectives and muted rails, whose slots time out
      if (mute || owner.mute_rails[index] || owner.ended_unclean()) begin
        expect_fails++;
        note_dead_slot(2 * slot_timeout);
        if (owner.mute_rails[index] && owner.fault_seen < 0)
          owner.fault_seen = cycle;
        return;
      end

      chunk = new(owner, entry.index, key, owner.contributions, owner.bf16);
      chunk.whole_expected = owner.contributions;
      chunk.will_drain = 1;
      chunk.descriptor_seen = 1;
      chunk.hold = owner.hold_from >= 0 && entry.index >= owner.hold_from;
      if (owner.fault_index == entry.index) begin
        owner.fault_chunk = chunk;
        expect_fails++;
        case (owner.fault)
          FaultWithhold: begin
            chunk.whole_expected--;
            chunk.will_drain = 0;
            note_dead_slot(2 * slot_timeout);
          end
          FaultBreak, FaultPause: begin
            chunk.whole_expected--;
            chunk.will_drain = 0;
            note_dead_slot(3 * slot_timeout);
          end
          FaultStall: begin
            chunk.stall_cycles = slot_timeout + 100;
            note_dead_slot(3 * slot_timeout);
          end
          default: ;
        endcase
      end
      chunks[key] = chunk;
      if (chunk.will_drain)
        live_chunks++;
      queue_contributions(chunk, chunk.whole_expected);
    endfunction

    function void queue_contributions(chunk_model chunk, int whole);
      contribution item;
      logic [63:0] header;
      longint start;
      int beats;
      header = make_header(chunk.key[15:0], chunk.key[31:16], 8'(chunk.contributions), chunk.bf16);
      start = cycle;
      if (chunk.owner.delay_rail == index)
        start = cycle + chunk.owner.delay_cycles;
      if (chunk.owner.start_after > start)
        start = chunk.owner.start_after;
      for (int i = 0; i < whole; i++) begin
        item = new(chunk, header, chunk.bf16, BeatsPerChunk, 1'b1, 1'b1);
        item.style = chunk.style;
        item.not_before = start;
        pending.push_back(item);
      end

      // A contribution that breaks its framing comes last, alone on the slot
      if (chunk.owner.fault == FaultBreak && chunk.owner.fault_index == chunk.index) begin
        beats = $urandom_range(62, 2);
        item = new(chunk, header, chunk.bf16, beats, 1'b1, 1'b1);
        item.wait_for_rest = 1;
        item.not_before = start;
        pending.push_back(item);
      end

      // A contribution that pauses past the slot timeout: its slot times out under the open
      // flow, and the next beat is dropped as closed
      if (chunk.owner.fault == FaultPause && chunk.owner.fault_index == chunk.index) begin
        item = new(chunk, header, chunk.bf16, BeatsPerChunk, 1'b1, 1'b1);
        item.wait_for_rest = 1;
        item.not_before = start;
        item.pause_at = $urandom_range(60, 2);
        pending.push_back(item);
        expect_drops++;
      end
    endfunction

    // Whether a contribution may start on a free flow now
    function bit may_start(contribution item);
      if (item.not_before > cycle)
        return 0;
      if (item.after != null && item.after.sent < item.after_beats)
        return 0;
      if (item.wait_for_rest)
        if (item.chunk.whole_done < item.chunk.whole_expected)
          return 0;
      return 1;
    endfunction

    // Beat accepted at rx on this edge
    function void accept_beat();
      contribution item;
      int line;
      item = flows[presented_flow];
      line = item.sent;
      beats_total++;
      if (measuring)
        window_beats++;
      if (item.chunk != null)
        item.chunk.last_beat = cycle;
      if (item.summed && line < item.beats - (item.beats < BeatsPerChunk ? 1 : 0)) begin
        item.chunk.sum.add_beat(line, rx_data);
        item.chunk.line_time[line] = cycle;
      end
      item.sent++;
      if (item.sent == item.beats) begin
        flows[presented_flow] = null;
        if (item.summed && item.beats < BeatsPerChunk)
          item.chunk.break_cycle = cycle;
        if (item.cut && item.chunk != null)
          if (item.chunk.owner.fault_seen < 0 || cycle < item.chunk.owner.fault_seen)
            item.chunk.owner.fault_seen = cycle;
        if (item.summed && item.beats == BeatsPerChunk && item.pause_at < 0) begin
          item.chunk.whole_done++;
          if (item.chunk.will_drain && item.chunk.whole_done == item.chunk.whole_expected) begin
            item.chunk.complete_cycle = cycle;
            complete_order.push_back(item.chunk);
          end
        end
      end
    endfunction

    // Choose the beat offered on the next edge
    function void next_beat();
      contribution item;
      logic [127:0] partial;
      int line;
      int flow;
      int usable;

      // Fill free flows in queue order. A paused contribution does not count against the limit.
      usable = flows_max;
      foreach (flows[f])
        if (flows[f] != null)
          if (flows[f].resume_at > cycle && usable < 4)
            usable++;
      for (int f = 0; f < usable; f++) begin
        if (flows[f] != null)
          continue;
        foreach (pending[i]) begin
          if (may_start(pending[i]) && (pending[i].flow < 0 || pending[i].flow == f)) begin
            flows[f] = pending[i];
            pending.delete(i);
            break;
          end
        end
      end

      rx_valid = 0;
      presented_flow = -1;
      rx_data = random_bits128();
      rx_header = {$urandom, $urandom};
      if (idle_pct > 0 && chance(idle_pct))
        return;

      // Round robin over flows whose next line is far enough from its last beat
      for (int k = 0; k < 4; k++) begin
        flow = (rr + k) % 4;
        item = flows[flow];
        if (item == null)
          continue;
        line = item.sent;
        if (item.summed)
          if (cycle + 1 - item.chunk.line_time[line] < spacing)
            continue;
        if (item.sent == item.gap_at) begin
          if (item.gap_until == 0)
            item.gap_until = cycle + item.gap_cycles;
          if (cycle < item.gap_until)
            continue;
        end
        if (item.sent == item.pause_at) begin
          if (item.resume_at == 0) begin
            item.resume_at = cycle + slot_timeout + 300;
            item.chunk.pause_beat = item.chunk.last_beat;
          end
          if (cycle < item.resume_at)
            continue;
        end
        presented_flow = flow;
        break;
      end
      if (presented_flow < 0)
        return;

      rr = (presented_flow + 1) % 4;
      item = flows[presented_flow];
      rx_valid = 1;
      rx_flow = 2'(presented_flow);
      rx_sop = item.sop && item.sent == 0;
      rx_eop = item.sent == item.beats - 1 && !item.cut;
      if (rx_sop)
        rx_header = item.header;

      // Keep the partial sum's read in its own statement: Verilator evaluates both
      // arms of a simple if-else assignment, and stray beats have no chunk.
      if (item.filled) begin
        rx_data = {8{item.fill}};
      end else if (item.style == StyleHard) begin
        partial = item.chunk.sum.lines[item.sent];
        rx_data = hard_beat(partial, item.bf16);
      end else begin
        rx_data = random_beat(item.bf16, item.style);
      end
    endfunction

    // One drained beat taken at tx
    function void take_tx_beat(logic sop, logic eop, logic [127:0] data, logic [63:0] header);
      logic [31:0] key;

      // Keep the captured frame's beats for the run to check
      if (capturing || (frame == null && capture_armed && sop && header[31:0] == capture_key)) begin
        capturing = !eop;
        captured.push_back(data);
        if (eop) begin
          capture_armed = 0;
          expect_chunks++;
          capture_owner.done[index]++;
        end
        return;
      end
      if (frame == null) begin
        key = header[31:0];
        if (!sop)
          check_failed($sformatf("rail %0d: tx beat without tx_sop outside a frame", index));
        if (!chunks.exists(key)) begin
          check_failed($sformatf("rail %0d: drain of chunk %08h that the rail never completed", index, key));
          return;
        end
        frame = chunks[key];
        frame_beat = 0;
        if (frame.owner != null && !frame.owner.accepted)
          check_failed($sformatf("rail %0d: drain of chunk %08h before its collective was taken", index, key));
        if (frame.complete_cycle < 0) begin
          check_failed($sformatf("rail %0d: drain of chunk %08h before all its contributions were taken", index, key));
        end else begin
          foreach (complete_order[i])
            if (complete_order[i] != frame && complete_order[i].complete_cycle + CompletionSlack < frame.complete_cycle)
              check_failed($sformatf("rail %0d: chunk %08h drains ahead of %08h, which completed earlier",
                                     index, key, complete_order[i].key));
        end
      end
      if (header !== drain_header(frame.key, 8'(frame.contributions), frame.bf16))
        check_failed($sformatf("rail %0d: tx_header %016h on beat %0d, expected %016h", index, header, frame_beat,
                               drain_header(frame.key, 8'(frame.contributions), frame.bf16)));
      if (sop !== (frame_beat == 0) || eop !== (frame_beat == BeatsPerChunk - 1))
        check_failed($sformatf("rail %0d: tx_sop %0b tx_eop %0b on beat %0d of chunk %08h", index, sop, eop,
                               frame_beat, frame.key));
      if (data !== frame.sum.lines[frame_beat])
        check_failed($sformatf("rail %0d: chunk %08h line %0d sum %032h, expected %032h", index, frame.key,
                               frame_beat, data, frame.sum.lines[frame_beat]));

      // Stall or hold the rest of the frame where its settings say so
      if (frame_beat == 0) begin
        if (frame.stall_cycles > 0) begin
          stall_left = frame.stall_cycles;
          frame.stall_start = cycle;
        end
        if (frame.hold)
          holding = 1;
      end

      frame_beat++;
      if (frame_beat == BeatsPerChunk) begin
        foreach (complete_order[i])
          if (complete_order[i] == frame) begin
            complete_order.delete(i);
            break;
          end
        chunks.delete(frame.key);
        live_chunks--;
        expect_chunks++;
        if (frame.owner != null) begin
          frame.owner.done[index]++;
          if (frame.owner.first_done[index] < 0)
            frame.owner.first_done[index] = cycle;
        end
        frame = null;
      end
    endfunction

    // One rising edge of core_clk: sample the design, then choose the next inputs
    function void step(bit active, logic rx_ready,
                       logic tx_valid, logic tx_sop, logic tx_eop, logic [127:0] tx_data, logic [63:0] tx_header,
                       logic cd_valid, logic [63:0] cd_data);
      if (active) begin
        if (measuring) begin
          window_cycles++;
          if (rx_valid)
            window_valid++;
        end

        // Receive
        if (rx_valid && rx_ready)
          accept_beat();

        // Transmit: a beat once offered stays until taken
        if (last_tx_valid && !last_tx_ready &&
            (!tx_valid || tx_sop !== last_tx_sop || tx_eop !== last_tx_eop ||
             tx_data !== last_tx_data || tx_header !== last_tx_header))
          check_failed($sformatf("rail %0d: tx beat withdrawn or changed before it was taken", index));
        if (tx_valid && tx_ready)
          take_tx_beat(tx_sop, tx_eop, tx_data, tx_header);
        if (!tx_valid || tx_ready)
          offered_since = -1;
        else if (offered_since < 0)
          offered_since = cycle;

        // Chunk descriptors
        if (last_cd_valid && !last_cd_ready && (!cd_valid || cd_data !== last_cd_data))
          check_failed($sformatf("rail %0d: chunk descriptor withdrawn or changed before it was taken", index));
        if (cd_valid && cd_ready)
          take_descriptor(cd_data);
        open_early_chunks();
      end
      last_tx_valid = active && tx_valid;
      last_tx_ready = tx_ready;
      last_tx_sop = tx_sop;
      last_tx_eop = tx_eop;
      last_tx_data = tx_data;
      last_tx_header = tx_header;
      last_cd_valid = active && cd_valid;
      last_cd_ready = cd_ready;
      last_cd_data = cd_data;

      // Next ready values
      if (stall_left > 0) begin
        stall_left--;
        tx_ready = 0;
      end else begin
        tx_ready = !tx_hold && !holding && (tx_ready_pct >= 100 || chance(tx_ready_pct));
      end
      cd_ready = !cd_hold && (cd_ready_pct >= 100 || chance(cd_ready_pct));

      // Next beat, unless one is still waiting
      if (!(active && rx_valid && !rx_ready) && !(!active && rx_valid))
        next_beat();
    endfunction
  endclass

  // -----------------------------------------------------------------------
  // Host: reduce descriptors and completion records
  // -----------------------------------------------------------------------

  class host_model;
    rail_model rails[8];
    collective posts[$];
    collective awaiting[$];
    collective history[$];

    logic desc_valid;
    logic [127:0] desc_data;
    collective presenting;
    int gap_max;
    int gap_left;
    longint issuing_until;

    logic cpl_ready;
    int cpl_ready_pct;
    bit cpl_hold;
    logic last_cpl_valid;
    logic last_cpl_ready;
    logic [63:0] last_cpl_data;
    int records;
    logic [63:0] record_log[$];
    int immediate_limit;

    function new();
      cpl_ready_pct = 100;
      flush();
    endfunction

    // A core reset loses every collective in flight without a record
    function void flush();
      foreach (awaiting[i])
        awaiting[i].lost = 1;
      awaiting.delete();
      awaiting_busy.delete();
      if (presenting != null)
        posts.push_front(presenting);
      presenting = null;
      desc_valid = 0;
      last_cpl_valid = 0;
      issuing_until = 0;
    endfunction

    function void post(collective item);
      item.posted = 1;
      posts.push_back(item);
      history.push_back(item);
    endfunction

    function bit quiet();
      return posts.size() == 0 && presenting == null && awaiting.size() == 0;
    endfunction

    function void accept(collective item);
      item.accepted = 1;
      item.accept_cycle = cycle;
      awaiting.push_back(item);
      if (item.expected == OutcomeBusy)
        awaiting_busy.push_back(item);
      if (!item.issues_chunks())
        return;

      // Chunks leave one a cycle, so the segmenter is busy for the whole length
      issuing_until = cycle + item.length - 1;
      for (int i = 0; i < item.length; i++) begin
        cd_entry entry;
        entry = new(item, i);
        rails[i % 8].expected.push_back(entry);
        item.due[i % 8]++;
      end
    endfunction

    function void take_record(logic [63:0] data);
      completion_t record;
      collective item;
      int position;

      records++;
      record_log.push_back(data);
      record = decode_completion(data);
      if (record.reserved_low != 0 || record.reserved_high != 0)
        check_failed($sformatf("record %016h has reserved bits set", data));
      position = -1;
      foreach (awaiting[i]) begin
        if (awaiting[i].id != record.collective)
          continue;
        if (record.busy ? awaiting[i].expected == OutcomeBusy :
            record.invalid ? awaiting[i].expected == OutcomeInvalid :
            awaiting[i].issues_chunks()) begin
          position = i;
          break;
        end
      end
      // A descriptor taken as busy that should have started: forget what it would have issued
      if (position < 0 && record.busy) begin
        foreach (awaiting[i])
          if (awaiting[i].id == record.collective && awaiting[i].issues_chunks() && awaiting[i].accept_cycle >= 0) begin
            position = i;
            break;
          end
        if (position >= 0) begin
          item = awaiting[position];
          if (!item.may_be_busy)
            check_failed($sformatf("%s got a busy record, but its identifier was free", item.name()));
          for (int r = 0; r < 8; r++)
            foreach (rails[r].expected[k])
              if (rails[r].expected[k].owner == item) begin
                rails[r].expected.delete(k);
                k--;
              end
          issuing_until = 0;
          item.expected = OutcomeBusy;
        end
      end
      if (position < 0) begin
        check_failed($sformatf("unexpected record: %s", completion_text(data)));
        return;
      end
      item = awaiting[position];
      awaiting.delete(position);
      foreach (awaiting_busy[i])
        if (awaiting_busy[i] == item) begin
          awaiting_busy.delete(i);
          break;
        end
      item.recorded = 1;
      item.record_cycle = cycle;
      item.record = data;
      check_record(item, record);
      check_fault_timing(item);
    endfunction

    function void check_record(collective item, completion_t record);
      bit good;
      logic [7:0] zero;
      zero = 8'h00;
      good = record.length == 16'(item.length);
      case (item.expected)
        OutcomeBusy:
          good &= record.busy && !record.invalid && !record.silent && !record.failed &&
                  record.silent_rails == zero && record.failed_rails == zero;
        OutcomeInvalid:
          good &= record.invalid && !record.busy && !record.silent && !record.failed &&
                  record.silent_rails == zero && record.failed_rails == zero;
        OutcomeClean: begin
          good &= !record.invalid && !record.busy && !record.silent && !record.failed &&
                  record.silent_rails == zero && record.failed_rails == zero;
          for (int r = 0; r < 8; r++)
            if (item.done[r] != item.due[r] || item.skipped[r])
              check_failed($sformatf("%s: clean record with %0d of %0d chunks drained on rail %0d",
                                     item.name(), item.done[r], item.due[r], r));
        end
        OutcomeSilent:
          good &= !record.invalid && !record.busy && record.silent && !record.failed &&
                  record.silent_rails == item.silent_mask && record.failed_rails == zero;
        OutcomeFailed:
          good &= !record.invalid && !record.busy && !record.silent && record.failed &&
                  record.silent_rails == zero && record.failed_rails == item.failed_mask;
        OutcomeEnded:
          good &= !record.invalid && !record.busy && (record.silent || record.failed) &&
                  record.silent == (record.silent_rails != zero) &&
                  record.failed == (record.failed_rails != zero) &&
                  ((record.silent_rails | record.failed_rails) & ~(item.silent_mask | item.failed_mask)) == zero;
        default: good = 0;
      endcase
      if (!good)
        check_failed($sformatf("%s: record %s does not match the expected %s (silent rails %02h, failed rails %02h)",
                               item.name(), completion_text(item.record), item.expected.name(),
                               item.silent_mask, item.failed_mask));
      if ((item.expected == OutcomeBusy || item.expected == OutcomeInvalid) && immediate_limit > 0 &&
          cycle > item.accept_cycle + immediate_limit)
        check_failed($sformatf("%s: immediate record %0d cycles after the descriptor", item.name(),
                               cycle - item.accept_cycle));
      if (item.earliest > 0 && cycle < item.earliest)
        check_failed($sformatf("%s: record %0d cycles early", item.name(), item.earliest - cycle));
      if (item.latest > 0 && cycle > item.latest)
        check_failed($sformatf("%s: record %0d cycles late", item.name(), cycle - item.latest));
    endfunction

    // A fault's record follows its slot event by the slot timeout, or at once. The upper
    // bound holds only while records are taken as soon as they are offered.
    function void check_fault_timing(collective item);
      chunk_model chunk;
      longint low;
      longint high;
      chunk = item.fault_chunk;
      low = -1;
      high = -1;
      case (item.fault)
        FaultWithhold:
          if (chunk != null) begin
            if (chunk.last_beat >= 0) begin
              low = chunk.last_beat + slot_timeout;
              high = low + 16 + RecordSlack;
            end else begin
              high = chunk.created + slot_timeout + 16 + RecordSlack;
            end
          end
        FaultBreak:
          if (chunk != null) begin
            low = chunk.break_cycle;
            high = chunk.break_cycle + 16 + RecordSlack;
          end
        FaultStall:
          if (chunk != null && chunk.stall_start >= 0) begin
            low = chunk.stall_start + slot_timeout;
            high = low + RecordSlack;
          end
        FaultMute:
          if (item.fault_seen >= 0)
            high = item.fault_seen + slot_timeout + 16 + RecordSlack;
        FaultPause:
          if (chunk != null && chunk.pause_beat >= 0) begin
            low = chunk.pause_beat + slot_timeout;
            high = low + 4 + 16 + RecordSlack;
          end
        FaultMismatch:
          if (item.fault_seen >= 0)
            high = item.fault_seen + RecordSlack;
        FaultCut:
          if (item.fault_seen >= 0) begin
            low = item.fault_seen;
            high = low + 16 + RecordSlack;
          end
        default: ;
      endcase
      if (item.fault != FaultNone && low < 0 && high < 0)
        check_failed($sformatf("%s: record before its planned fault took place", item.name()));
      if (low >= 0 && cycle < low)
        check_failed($sformatf("%s: %s record %0d cycles before its slot event allows", item.name(),
                               item.fault.name(), low - cycle));
      if (high >= 0 && cycle > high && cpl_ready_pct >= 100 && !cpl_hold)
        check_failed($sformatf("%s: %s record %0d cycles late", item.name(), item.fault.name(), cycle - high));
    endfunction

    // One rising edge of core_clk
    function void step(bit active, logic desc_ready, logic cpl_valid, logic [63:0] cpl_data);
      if (active) begin
        if (last_cpl_valid && !last_cpl_ready && (!cpl_valid || cpl_data !== last_cpl_data))
          check_failed("completion record withdrawn or changed before it was taken");
        if (cpl_valid && cpl_ready)
          take_record(cpl_data);
        if (desc_ready && cycle <= issuing_until)
          check_failed("desc_ready high while the segmenter still issues the previous collective");
        if (desc_valid && desc_ready) begin
          accept(presenting);
          presenting = null;
          desc_valid = 0;
          gap_left = gap_max > 0 ? $urandom_range(gap_max) : 0;
        end
      end
      last_cpl_valid = active && cpl_valid;
      last_cpl_ready = cpl_ready;
      last_cpl_data = cpl_data;

      cpl_ready = !cpl_hold && (cpl_ready_pct >= 100 || chance(cpl_ready_pct));
      if (!desc_valid) begin
        if (gap_left > 0) begin
          gap_left--;
        end else if (posts.size() > 0) begin
          presenting = posts.pop_front();
          desc_valid = 1;
          desc_data = presenting.descriptor();
        end
      end
      if (!desc_valid)
        desc_data = random_bits128();
    endfunction
  endclass

endpackage
