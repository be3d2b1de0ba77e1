// Rail slice reference model

package cre_slice_model_pkg;

  import cre_tb_pkg::*;

  typedef enum int {
    SlotFree,
    SlotCollecting,
    SlotFailing,
    SlotTimingOut,
    SlotComplete,
    SlotDraining
  } slot_state_t;

  typedef enum int {
    FlowIdle,
    FlowOpen,
    FlowDiscarding,
    FlowClosed
  } flow_state_t;

  typedef struct {
    logic [127:0] data;
    bit           sop;
    bit           eop;
    logic [1:0]   flow;
    logic [63:0]  header;
  } rx_beat_t;

  // Reports of one source leave in the order of their events
  typedef enum int {
    SourceSlot,
    SourceReceive,
    SourceDescriptor,
    SourceDrain
  } report_source_t;

  typedef struct {
    logic [31:0]    report;
    longint         earliest;
    longint         latest;
    report_source_t source;
    longint         order;
    string          cause;
  } expected_report_t;

  function automatic string slot_state_name(slot_state_t state);
    case (state)
      SlotFree:       return "free";
      SlotCollecting: return "collecting";
      SlotFailing:    return "failing";
      SlotTimingOut:  return "timing out";
      SlotComplete:   return "complete";
      SlotDraining:   return "draining";
      default:        return "?";
    endcase
  endfunction

  class slot_entry;
    slot_state_t  state;
    logic [31:0]  key;
    logic [7:0]   count;
    bit           bf16;
    int           started;
    int           counted;
    bit           owned;
    longint       last_activity;
    longint       completed_at;
    chunk_sum     sums;

    function new();
      state = SlotFree;
      owned = 0;
      completed_at = 0;
      key = '0;
      count = '0;
      bf16 = 0;
      started = 0;
      counted = 0;
      last_activity = 0;
      sums = new(0);
    endfunction
  endclass

  class flow_entry;
    flow_state_t state;
    int          slot;
    int          beats;
    logic [63:0] header;

    function new();
      state = FlowIdle;
      slot = -1;
      beats = 0;
      header = '0;
    endfunction
  endclass

  // One drained chunk as the bench expects it on tx
  class frame;
    int           slot;
    longint       completed_at;
    logic [63:0]  header;
    logic [127:0] lines[BeatsPerChunk];
  endclass

  class slice_model;

    // Configuration
    int     timeout;
    real    period_ns;
    int     latency_limit;
    int     max_errors;

    // Slice state
    slot_entry slots[8];
    flow_entry flows[4];
    frame      drain_queue[$];
    int        tx_beats;
    bit        stall_reported;
    int        stall_count;
    logic [63:0] cd_forward[$];
    bit          cd_waiting;
    logic [63:0] cd_waiting_data;
    longint      cd_last_accept;

    // Expectations
    expected_report_t expected[$];
    longint           next_order;
    longint           last_order[4];
    realtime          summed_times[$];
    int               summed_limits[$];
    realtime          write_discard_until;

    // Results
    int     errors;
    longint cycle;
    longint beats_accepted;
    longint beats_summed;
    longint writes_matched;
    int     max_latency;
    int     latency_counts[32];
    int     reports_seen;
    int     frames_done;
    int     report_counts[16];

    function new(real period_ns);
      this.period_ns = period_ns;
      timeout = 4096;
      latency_limit = 32;
      max_errors = 30;
      errors = 0;
      cycle = 0;
      foreach (slots[s])
        slots[s] = new();
      foreach (flows[f])
        flows[f] = new();
      clear_counts();
      reset();
    endfunction

    function void clear_counts();
      beats_accepted = 0;
      beats_summed = 0;
      writes_matched = 0;
      max_latency = 0;
      foreach (latency_counts[i])
        latency_counts[i] = 0;
      reports_seen = 0;
      frames_done = 0;
      foreach (report_counts[k])
        report_counts[k] = 0;
    endfunction

    function void error(string text);
      errors++;
      if (errors <= max_errors)
        $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    // -------------------------------------------------------------------
    // Reset
    // -------------------------------------------------------------------

    // Clear all state on an edge with rst_n low
    function void reset();
      foreach (slots[s]) begin
        slots[s].state = SlotFree;
        slots[s].started = 0;
        slots[s].counted = 0;
      end
      foreach (flows[f]) begin
        flows[f].state = FlowIdle;
        flows[f].slot = -1;
        flows[f].beats = 0;
      end
      drain_queue.delete();
      tx_beats = 0;
      stall_reported = 0;
      stall_count = 0;
      cd_forward.delete();
      cd_waiting = 0;
      cd_last_accept = -10;
      expected.delete();
      summed_times.delete();
      summed_limits.delete();
      next_order = 0;
      foreach (last_order[i])
        last_order[i] = -1;

      // Beats accepted before the reset may still be written in the next
      // few cycles, so writes are not matched until new beats can land.
      write_discard_until = cre_stage_probe_pkg::now() + 10.5 * period_ns;
    endfunction

    // -------------------------------------------------------------------
    // Report expectations
    // -------------------------------------------------------------------

    function report_source_t source_of(logic [3:0] kind);
      case (kind)
        KindDone:                               return SourceDrain;
        KindJoin:                               return SourceDescriptor;
        KindTimeout, KindFailed, KindStall:     return SourceSlot;
        default:                                return SourceReceive;
      endcase
    endfunction

    function void expect_report(logic [3:0] kind, logic [15:0] collective, logic [15:0] chunk,
                                longint earliest, longint latest, string cause);
      expected_report_t entry;
      entry.report = make_report(collective, kind, chunk);
      entry.earliest = earliest;
      entry.latest = latest;
      entry.source = source_of(kind);
      entry.order = next_order++;
      entry.cause = cause;
      expected.push_back(entry);
    endfunction

    // Reports of beats, descriptors and drains go through the queue within a few cycles
    function void expect_for_key(logic [3:0] kind, logic [31:0] key, string cause);
      expect_report(kind, key[15:0], key[31:16], cycle + 1, cycle + 24, cause);
    endfunction

    // Done, timeout and failed carry the slot's owned bit
    function void expect_for_slot(logic [3:0] kind, int s, longint earliest, longint latest, string cause);
      expect_report(kind, slots[s].key[15:0], slots[s].key[31:16], earliest, latest, cause);
      expected[$].report[31] = slots[s].owned;
    endfunction

    function void expect_for_header(logic [3:0] kind, logic [63:0] header, string cause);
      expect_report(kind, header[15:0], header[31:16], cycle + 1, cycle + 24, cause);
    endfunction

    // Match a report seen on rpt_data
    function void report_seen(logic [31:0] report);
      int found;
      found = -1;
      reports_seen++;
      report_counts[report[19:16]]++;
      foreach (expected[i]) begin
        if (expected[i].report == report && expected[i].earliest <= cycle && cycle <= expected[i].latest) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        error($sformatf("unexpected report %s (%08h)", report_text(report), report));
        return;
      end
      if (expected[found].source != SourceSlot) begin
        if (expected[found].order < last_order[expected[found].source])
          error($sformatf("report %s out of order with its source's other reports", report_text(report)));
        last_order[expected[found].source] = expected[found].order;
      end
      expected.delete(found);
      report_effect(report);
    endfunction

    // A timeout or failed report tells the bench that its slot is free
    function void report_effect(logic [31:0] report);
      if (report[19:16] != KindTimeout && report[19:16] != KindFailed)
        return;
      foreach (slots[s]) begin
        if ((slots[s].state == SlotFailing || slots[s].state == SlotTimingOut)
            && slots[s].key[26:16] == report[30:20] && slots[s].key[15:0] == report[15:0]) begin
          free_slot(s);
          break;
        end
      end
    endfunction

    // -------------------------------------------------------------------
    // Slots
    // -------------------------------------------------------------------

    function int find_slot(logic [31:0] key);
      foreach (slots[s])
        if (slots[s].state != SlotFree && slots[s].key == key)
          return s;
      return -1;
    endfunction

    // Lowest free slot of an empty bank, else the lowest free slot
    function int choose_slot();
      for (int s = 0; s < 8; s++)
        if (slots[s].state == SlotFree && slots[s ^ 1].state == SlotFree)
          return s;
      for (int s = 0; s < 8; s++)
        if (slots[s].state == SlotFree)
          return s;
      return -1;
    endfunction

    function int free_slots();
      int count;
      count = 0;
      foreach (slots[s])
        if (slots[s].state == SlotFree)
          count++;
      return count;
    endfunction

    function int freeing_slots();
      int count;
      count = 0;
      foreach (slots[s])
        if (slots[s].state == SlotFailing || slots[s].state == SlotTimingOut)
          count++;
      return count;
    endfunction

    function slot_state_t key_state(logic [31:0] key);
      int s;
      s = find_slot(key);
      return (s < 0) ? SlotFree : slots[s].state;
    endfunction

    function longint key_idle(logic [31:0] key);
      int s;
      s = find_slot(key);
      return (s < 0) ? 0 : cycle - slots[s].last_activity;
    endfunction

    function int key_started(logic [31:0] key);
      int s;
      s = find_slot(key);
      return (s < 0) ? 0 : slots[s].started;
    endfunction

    function void take_slot(int s, logic [31:0] key, logic [7:0] count, bit bf16, bit owned);
      slots[s].state = SlotCollecting;
      slots[s].key = key;
      slots[s].count = count;
      slots[s].bf16 = bf16;
      slots[s].started = 0;
      slots[s].counted = 0;
      slots[s].owned = owned;
      slots[s].last_activity = cycle;
      slots[s].sums = new(bf16);
    endfunction

    function void free_slot(int s);
      slots[s].state = SlotFree;
      retry_waiting_descriptor();
    endfunction

    // A slot that stops collecting for a timeout or a failure closes its other flows
    function void close_flows(int s);
      foreach (flows[f])
        if (flows[f].state == FlowOpen && flows[f].slot == s)
          flows[f].state = FlowClosed;
    endfunction

    function void fail_slot(int s, string cause);
      if (slots[s].state != SlotCollecting)
        error($sformatf("bench: slot %0d fails while %s", s, slot_state_name(slots[s].state)));
      slots[s].state = SlotFailing;
      close_flows(s);
      expect_for_slot(KindFailed, s, cycle + 1, cycle + 40, cause);
    endfunction

    // -------------------------------------------------------------------
    // Receive
    // -------------------------------------------------------------------

    function void sum_beat(int s, int line, logic [127:0] data);
      slots[s].sums.add_beat(line, data);
      slots[s].last_activity = cycle;
      beats_summed++;
      summed_times.push_back(cre_stage_probe_pkg::now());
      summed_limits.push_back(latency_limit);
    endfunction

    // Look up a passing header and open the flow, or drop the contribution
    function void open_contribution(int f, rx_beat_t beat);
      logic [31:0] key;
      int s;
      key = header_key(beat.header);
      flows[f].header = beat.header;
      flows[f].beats = 1;

      if (!header_passes(beat.header)) begin
        expect_for_header(KindBadHdr, beat.header, "header check");
        flows[f].state = FlowDiscarding;
        return;
      end

      s = find_slot(key);
      if (s >= 0) begin
        if (slots[s].bf16 != header_format(beat.header) || slots[s].count != header_contributions(beat.header)) begin
          expect_for_header(KindBadHdr, beat.header, "header disagrees with slot");
          flows[f].state = FlowDiscarding;
        end else if (slots[s].state != SlotCollecting || slots[s].started >= slots[s].count) begin
          expect_for_header(KindExcess, beat.header, "slot not collecting or full");
          flows[f].state = FlowDiscarding;
        end else begin
          slots[s].started++;
          flows[f].state = FlowOpen;
          flows[f].slot = s;
          sum_beat(s, 0, beat.data);
        end
        return;
      end

      s = choose_slot();
      if (s < 0) begin
        expect_for_header(KindNoSlot, beat.header, "no slot");
        flows[f].state = FlowDiscarding;
        return;
      end
      take_slot(s, key, header_contributions(beat.header), header_format(beat.header), 0);
      expect_for_key(KindOpen, key, "open");
      slots[s].started = 1;
      flows[f].state = FlowOpen;
      flows[f].slot = s;
      sum_beat(s, 0, beat.data);
      retry_waiting_descriptor();
    endfunction

    function void count_contribution(int s);
      slots[s].counted++;
      if (slots[s].counted >= slots[s].count && slots[s].owned)
        complete_slot(s, cycle + 8);
    endfunction

    // Queue the slot's drain, with completed_at as the estimate of when the slice sees it complete
    function void complete_slot(int s, longint completed_at);
      frame done_frame;
      slots[s].state = SlotComplete;
      done_frame = new();
      done_frame.slot = s;
      done_frame.completed_at = completed_at;
      done_frame.header = drain_header(slots[s].key, slots[s].count, slots[s].bf16);
      foreach (done_frame.lines[line])
        done_frame.lines[line] = slots[s].sums.lines[line];
      drain_queue.push_back(done_frame);
    endfunction

    // The beat waits at classification until the slot is free, then reports
    function void expect_closed(int f);
      expect_report(KindClosed, flows[f].header[15:0], flows[f].header[31:16], cycle + 1, cycle + 48,
                    "slot stopped under flow");
    endfunction

    // Apply one beat accepted at rx
    function void rx_beat(rx_beat_t beat);
      int f;
      int s;
      f = beat.flow;
      beats_accepted++;

      // Start of a contribution. A closed flow reports its old one first.
      if (beat.sop) begin
        if (flows[f].state == FlowOpen)
          fail_slot(flows[f].slot, "cut by rx_sop");
        else if (flows[f].state == FlowClosed)
          expect_closed(f);
        if (beat.eop) begin
          expect_report(KindFraming, 16'd0, 16'd0, cycle + 1, cycle + 24, "one-beat contribution");
          flows[f].state = FlowIdle;
          return;
        end
        open_contribution(f, beat);
        return;
      end

      // Beat inside a contribution
      case (flows[f].state)
        FlowIdle: begin
          expect_report(KindFraming, 16'd0, 16'd0, cycle + 1, cycle + 24, "beat on idle flow");
          flows[f].state = beat.eop ? FlowIdle : FlowDiscarding;
        end
        FlowDiscarding: begin
          if (beat.eop)
            flows[f].state = FlowIdle;
        end
        FlowClosed: begin
          expect_closed(f);
          flows[f].state = beat.eop ? FlowIdle : FlowDiscarding;
        end
        FlowOpen: begin
          s = flows[f].slot;
          if (slots[s].state != SlotCollecting)
            error($sformatf("bench: beat for slot %0d while it is %s", s, slot_state_name(slots[s].state)));
          else if (cycle - slots[s].last_activity > timeout - 12)
            error($sformatf("bench: beat for slot %0d at the timeout edge", s));
          if (flows[f].beats < 63 && beat.eop) begin
            fail_slot(s, "rx_eop early");
            flows[f].state = FlowIdle;
          end else if (flows[f].beats == 63 && !beat.eop) begin
            fail_slot(s, "no rx_eop on beat 63");
            flows[f].state = FlowDiscarding;
          end else begin
            sum_beat(s, flows[f].beats, beat.data);
            flows[f].beats++;
            if (flows[f].beats == BeatsPerChunk) begin
              flows[f].state = FlowIdle;
              count_contribution(s);
            end
          end
        end
        default: ;
      endcase
    endfunction

    // -------------------------------------------------------------------
    // Chunk descriptors
    // -------------------------------------------------------------------

    function void cd_lookup(logic [63:0] descriptor);
      int s;
      s = find_slot(descriptor_key(descriptor));
      if (s >= 0 && (slots[s].state == SlotFailing || slots[s].state == SlotTimingOut))
        error($sformatf("bench: descriptor %016h meets its slot while it is freed", descriptor));
      if (s >= 0) begin
        expect_report(KindJoin, descriptor[15:0], descriptor[31:16], cycle + 1, cycle + 24, "descriptor joins");
        cd_forward.push_back(descriptor);
        slots[s].owned = 1;
        if (slots[s].state != SlotCollecting)
          return;
        if (slots[s].bf16 != descriptor_format(descriptor) || slots[s].count != descriptor_contributions(descriptor))
          fail_slot(s, "descriptor disagrees with slot");
        else if (slots[s].counted >= slots[s].count)
          complete_slot(s, cycle + 2);
        return;
      end
      s = choose_slot();
      if (s < 0) begin
        cd_waiting = 1;
        cd_waiting_data = descriptor;
        return;
      end
      take_slot(s, descriptor_key(descriptor), descriptor_contributions(descriptor), descriptor_format(descriptor), 1);
      slots[s].last_activity = cycle + 1;
      cd_forward.push_back(descriptor);
    endfunction

    // Take a waiting descriptor's slot as released, because the slice may hand it
    // over before the timeout or failed report of its old chunk comes out.
    function bit release_freeing_slot();
      foreach (slots[s])
        if (slots[s].state == SlotFailing || slots[s].state == SlotTimingOut) begin
          free_slot(s);
          return 1;
        end
      return 0;
    endfunction

    function void cd_accepted(logic [63:0] descriptor);
      if (cd_waiting)
        void'(release_freeing_slot());
      if (cd_waiting)
        error("cd_in took a descriptor while another waits for a slot");
      if (cycle - cd_last_accept < 2)
        error("cd_in took descriptors on consecutive edges");
      cd_last_accept = cycle;
      cd_lookup(descriptor);
    endfunction

    function void retry_waiting_descriptor();
      if (!cd_waiting)
        return;
      if (find_slot(descriptor_key(cd_waiting_data)) < 0 && choose_slot() < 0)
        return;
      cd_waiting = 0;
      cd_lookup(cd_waiting_data);
    endfunction

    function void cd_out_seen(logic [63:0] descriptor);
      // A slot freed by a timeout or failure may be taken before its report is out
      if (cd_forward.size() == 0 && cd_waiting)
        void'(release_freeing_slot());
      if (cd_forward.size() == 0) begin
        if (cd_waiting)
          error($sformatf("descriptor %016h left cd_out with no slot free", descriptor));
        else
          error($sformatf("unexpected descriptor %016h on cd_out", descriptor));
        return;
      end
      if (cd_forward[0] !== descriptor)
        error($sformatf("cd_out %016h, expected %016h", descriptor, cd_forward[0]));
      void'(cd_forward.pop_front());
    endfunction

    // -------------------------------------------------------------------
    // Transmit
    // -------------------------------------------------------------------

    function void tx_beat(logic [127:0] data, bit sop, bit eop, logic [63:0] header);
      frame head;
      int s;
      if (drain_queue.size() == 0) begin
        error($sformatf("tx beat with no complete chunk (sop %0b eop %0b header %016h)", sop, eop, header));
        return;
      end
      // Two chunks that became complete within a few cycles of each other, one
      // at a write and one at a descriptor, may drain in either order
      if (tx_beats == 0 && drain_queue.size() > 1 && header !== drain_queue[0].header
          && header === drain_queue[1].header
          && drain_queue[1].completed_at - drain_queue[0].completed_at <= 16) begin
        head = drain_queue[1];
        drain_queue[1] = drain_queue[0];
        drain_queue[0] = head;
      end
      head = drain_queue[0];
      s = head.slot;
      if (sop != (tx_beats == 0) || eop != (tx_beats == 63))
        error($sformatf("tx beat %0d of %016h has sop %0b eop %0b", tx_beats, head.header, sop, eop));
      if (header !== head.header)
        error($sformatf("tx beat %0d header %016h, expected %016h", tx_beats, header, head.header));
      if (data !== head.lines[tx_beats])
        error($sformatf("tx beat %0d of %016h data %032h, expected %032h",
                        tx_beats, head.header, data, head.lines[tx_beats]));
      if (tx_beats == 0)
        slots[s].state = SlotDraining;
      tx_beats++;
      if (tx_beats == BeatsPerChunk) begin
        tx_beats = 0;
        stall_reported = 0;
        frames_done++;
        void'(drain_queue.pop_front());
        // The drain frees the slot one edge later, still ahead of the
        // classification of a first beat that rx takes on this edge. Its done
        // report leaves three edges after beat 63 at the earliest.
        expect_for_slot(KindDone, s, cycle + 3, cycle + 24, "drain done");
        free_slot(s);
      end
    endfunction

    // Count a drain held by tx_ready, with one stall report for each frame
    function void tx_stall_tick(bit valid, bit ready);
      if (!(valid && !ready)) begin
        stall_count = 0;
        return;
      end
      if (drain_queue.size() == 0) begin
        error("tx_valid high with no complete chunk");
        return;
      end
      stall_count++;
      if (stall_count == timeout - 2 && !stall_reported) begin
        stall_reported = 1;
        expect_report(KindStall, drain_queue[0].header[15:0], drain_queue[0].header[31:16],
                      cycle, cycle + 30, "tx stall");
      end
    endfunction

    // -------------------------------------------------------------------
    // Timers, deadlines and the write probe
    // -------------------------------------------------------------------

    function void tick();
      realtime written;
      int latency;
      int limit;

      // Slot timeouts, between the timeout and four cycles more after the last summed beat
      foreach (slots[s]) begin
        if (slots[s].state == SlotCollecting && cycle - slots[s].last_activity >= timeout) begin
          slots[s].state = SlotTimingOut;
          close_flows(s);
          expect_for_slot(KindTimeout, s, cycle, cycle + 4 + 16 + 12, "slot timeout");
        end
      end

      // Missed reports
      for (int i = expected.size() - 1; i >= 0; i--) begin
        if (expected[i].latest < cycle) begin
          error($sformatf("missing report %s (%s)", report_text(expected[i].report), expected[i].cause));
          if (expected[i].report[19:16] == KindTimeout || expected[i].report[19:16] == KindFailed)
            report_effect(expected[i].report);
          expected.delete(i);
        end
      end

      // Staging writes, matched in order to summed beats
      while (cre_stage_probe_pkg::write_times.size() > 0) begin
        written = cre_stage_probe_pkg::write_times.pop_front();
        if (written <= write_discard_until)
          continue;
        if (summed_times.size() == 0) begin
          error("staging write with no summed beat in flight");
          continue;
        end
        latency = int'((written - summed_times.pop_front()) / period_ns);
        limit = summed_limits.pop_front();
        writes_matched++;
        latency_counts[(latency > 31) ? 31 : (latency < 0 ? 0 : latency)]++;
        if (latency > max_latency)
          max_latency = latency;
        if (latency > limit || latency < 1)
          error($sformatf("accumulate latency %0d cycles, limit %0d", latency, limit));
      end
    endfunction

    // -------------------------------------------------------------------
    // State for the stimulus
    // -------------------------------------------------------------------

    // Nothing left to come out, and no slot taken but the idle ones held by descriptors
    function bit quiet(int held = 0);
      int taken;
      if (expected.size() != 0 || drain_queue.size() != 0 || cd_forward.size() != 0 || cd_waiting)
        return 0;
      taken = 0;
      foreach (slots[s])
        if (slots[s].state != SlotFree) begin
          if (slots[s].state != SlotCollecting || slots[s].started != 0)
            return 0;
          taken++;
        end
      return taken == held;
    endfunction

    // Check that every summed beat has been written
    function void check_writes_landed();
      if (summed_times.size() != 0 && cre_stage_probe_pkg::writes == 0)
        error("no staging write recorded: the macro model must call cre_stage_probe_pkg::record_write()");
      else if (summed_times.size() != 0)
        error($sformatf("%0d summed beats never written to staging", summed_times.size()));
      summed_times.delete();
      summed_limits.delete();
    endfunction

    function string state_text();
      string text;
      text = "";
      foreach (slots[s])
        if (slots[s].state != SlotFree)
          text = {text, $sformatf(" slot%0d:%08h:%s:%0d/%0d/%0d", s, slots[s].key, slot_state_name(slots[s].state),
                                  slots[s].started, slots[s].counted, slots[s].count)};
      foreach (expected[i])
        text = {text, $sformatf(" expect[%s %0d..%0d]", report_text(expected[i].report), expected[i].earliest,
                                expected[i].latest)};
      return text;
    endfunction

  endclass

endpackage
