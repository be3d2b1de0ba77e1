// Rail slice stimulus

package cre_slice_traffic_pkg;

  import cre_tb_pkg::*;
  import cre_slice_model_pkg::*;

  // Seeded generator, so that a run repeats whatever the simulator's seed
  class prng;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // Uniform in [low, high]
    function int range(int low, int high);
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 999) < percent * 10;
    endfunction

    function bit chance_permille(int permille);
      return range(0, 999) < permille;
    endfunction
  endclass

  // -----------------------------------------------------------------------
  // Element and beat values
  // -----------------------------------------------------------------------

  // A finite element within a few binades of one
  function automatic logic [15:0] moderate_element(prng random, bit bf16);
    int exponent;
    exponent = exponent_bias(bf16) + random.range(-6, 6);
    return {random.next() % 2 == 1, 15'((longint'(exponent) << fraction_bits(bf16)) |
                                        (random.next() & ((64'd1 << fraction_bits(bf16)) - 1)))};
  endfunction

  // Any element, with the special classes now and then
  function automatic logic [15:0] mixed_element(prng random, bit bf16);
    int pick;
    logic [15:0] value;
    pick = random.range(0, 999);
    value = moderate_element(random, bf16);
    if (pick < 40)
      value = {value[15], 15'(random.next() & ((64'd1 << fraction_bits(bf16)) - 1))};
    else if (pick < 60)
      value = {value[15], 15'((longint'(exponent_max(bf16) - 1) << fraction_bits(bf16)) | (random.next() & 3))};
    else if (pick < 80)
      value = {value[15], 15'd0};
    else if (pick < 84)
      value = infinity(value[15], bf16);
    else if (pick < 86)
      value = {value[15], 15'((longint'(exponent_max(bf16)) << fraction_bits(bf16)) | 1)};
    return value;
  endfunction

  // Pairs that stress the adder: cancellation, ties, exponent distances and
  // the ends of the range
  function automatic void hard_pair(prng random, bit bf16, output logic [15:0] a, output logic [15:0] b);
    int fbits;
    int top;
    int exponent;
    int distance;
    real target;
    fbits = fraction_bits(bf16);
    top = exponent_max(bf16);
    exponent = random.range(0, top - 1);
    a = {random.next() % 2 == 1, 15'((longint'(exponent) << fbits) | (random.next() & ((64'd1 << fbits) - 1)))};
    case (random.range(0, 4))
      0: b = {!a[15], 15'(a[14:0] + 15'(random.range(-3, 3)))};
      1: begin
        target = real'(2 * random.range(0, 40) + 1)
                 * (2.0 ** ((exponent == 0 ? 1 : exponent) - exponent_bias(bf16) - fbits - 1));
        b = from_real(random.range(0, 1) ? -target : target, bf16);
      end
      2: begin
        distance = random.range(0, fbits + 6);
        exponent = (exponent > distance) ? exponent - distance : 0;
        b = {random.next() % 2 == 1, 15'((longint'(exponent) << fbits) | (random.next() & ((64'd1 << fbits) - 1)))};
      end
      3: b = {random.next() % 2 == 1, 15'(random.next() & ((64'd1 << (fbits + 1)) - 1))};
      default: begin
        a = {a[15], 15'((longint'(top - 1 - random.range(0, 1)) << fbits) | (random.next() & ((64'd1 << fbits) - 1)))};
        b = {random.next() % 2 == 1 ? a[15] : !a[15],
             15'((longint'(top - 1 - random.range(0, 2)) << fbits) | (random.next() & ((64'd1 << fbits) - 1)))};
      end
    endcase
    if (random.range(0, 1))
      {a, b} = {b, a};
  endfunction

  function automatic logic [127:0] random_line(prng random, bit bf16, bit mixed);
    logic [127:0] line;
    for (int lane = 0; lane < 8; lane++)
      line[16*lane +: 16] = mixed ? mixed_element(random, bf16) : moderate_element(random, bf16);
    return line;
  endfunction

  typedef rx_beat_t beat_queue_t[$];

  // Beats of one whole contribution
  function automatic beat_queue_t build_contribution(prng random, logic [1:0] flow, logic [63:0] header, bit mixed);
    rx_beat_t beat;
    beat_queue_t beats;
    for (int k = 0; k < BeatsPerChunk; k++) begin
      beat.data = random_line(random, header[40], mixed);
      beat.sop = (k == 0);
      beat.eop = (k == BeatsPerChunk - 1);
      beat.flow = flow;
      beat.header = (k == 0) ? header : random.next();
      beats.push_back(beat);
    end
    return beats;
  endfunction

  // -----------------------------------------------------------------------
  // Random traffic
  // -----------------------------------------------------------------------

  typedef enum int {
    JobNormal,
    JobBadHeader,
    JobMismatch,
    JobExcess,
    JobIdleBeats,
    JobSingleBeat,
    JobStray
  } job_kind_t;

  typedef enum int {
    BreakNone,
    BreakEarlyEop,
    BreakMissingEop,
    BreakSopCut
  } break_kind_t;

  typedef enum int {
    PolicyDescriptorFirst,
    PolicyPeersFirst,
    PolicyDescriptorLast,
    PolicyNoDescriptor
  } policy_t;

  class chunk_plan;
    logic [31:0] key;
    logic [7:0]  count;
    bit          bf16;
    policy_t     policy;
    int          jobs_open;
    bit          cd_queued;
    bit          cd_seen;
    longint      cd_seen_cycle;
    longint      first_sop_cycle;
    longint      last_beat_cycle;
    bit          opened;
    bit          failing;
    bit          finished;
  endclass

  class job;
    job_kind_t   kind;
    chunk_plan   chunk;
    rx_beat_t    beats[$];
    int          next;
    int          pause_at;
    int          break_at;
    break_kind_t break_kind;
    bit          held;
    bit          skip_to_next;
    longint      waiting_since;
  endclass

  class random_traffic;
    prng         random;
    slice_model  model;
    int          timeout;
    int          chunks_wanted;
    int          chunks_made;
    logic [15:0] collective;
    int          next_chunk_index;
    chunk_plan   chunks[$];
    job          flow_jobs[4][$];
    logic [63:0] cd_out_queue[$];
    longint      cycle;
    int          idle_percent;

    // Drain backpressure
    longint      tx_low_until;
    bit          long_stall_this_frame;
    int          tx_low_percent;

    // Counters for the summary
    int          made_by_kind[7];
    int          breaks_made;
    int          pauses_made;
    int          strays_made;
    int          long_stalls;

    function new(prng random, slice_model model, int timeout, int chunks_wanted, logic [15:0] collective);
      this.random = random;
      this.model = model;
      this.timeout = timeout;
      this.chunks_wanted = chunks_wanted;
      this.collective = collective;
      chunks_made = 0;
      next_chunk_index = 0;
      idle_percent = 12;
      tx_low_until = 0;
      tx_low_percent = 25;
      long_stall_this_frame = 0;
      foreach (made_by_kind[k])
        made_by_kind[k] = 0;
      breaks_made = 0;
      pauses_made = 0;
      strays_made = 0;
      long_stalls = 0;
    endfunction

    function int live_chunks();
      int count;
      count = 0;
      foreach (chunks[i])
        if (!chunks[i].finished)
          count++;
      return count;
    endfunction

    function string state_text();
      string text;
      text = "";
      foreach (chunks[i])
        if (!chunks[i].finished)
          text = {text, $sformatf(" chunk %08h count %0d policy %0d jobs %0d cd %0b/%0b opened %0b failing %0b;",
                                  chunks[i].key, chunks[i].count, chunks[i].policy, chunks[i].jobs_open,
                                  chunks[i].cd_queued, chunks[i].cd_seen, chunks[i].opened, chunks[i].failing)};
      foreach (flow_jobs[f])
        foreach (flow_jobs[f][i])
          text = {text, $sformatf(" flow %0d job %0d kind %0d chunk %08h next %0d held %0b pause %0d break %0d@%0d;",
                                  f, i, flow_jobs[f][i].kind,
                                  flow_jobs[f][i].chunk == null ? 32'd0 : flow_jobs[f][i].chunk.key,
                                  flow_jobs[f][i].next, flow_jobs[f][i].held, flow_jobs[f][i].pause_at,
                                  flow_jobs[f][i].break_kind, flow_jobs[f][i].break_at)};
      return text;
    endfunction

    function bit done();
      return chunks_made >= chunks_wanted && live_chunks() == 0 && jobs_waiting() == 0;
    endfunction

    function int jobs_waiting();
      int count;
      count = 0;
      foreach (flow_jobs[f])
        count += flow_jobs[f].size();
      return count;
    endfunction

    function logic [63:0] chunk_header(chunk_plan chunk);
      return make_header(chunk.key[15:0], chunk.key[31:16], chunk.count, chunk.bf16);
    endfunction

    function job new_job(job_kind_t kind, chunk_plan chunk, logic [1:0] flow, logic [63:0] header);
      job item;
      item = new();
      item.kind = kind;
      item.chunk = chunk;
      item.next = 0;
      item.pause_at = -1;
      item.break_at = -1;
      item.break_kind = BreakNone;
      item.held = 0;
      item.skip_to_next = 0;
      item.waiting_since = -1;
      item.beats = build_contribution(random, flow, header, 1);
      made_by_kind[kind]++;
      if (chunk != null)
        chunk.jobs_open++;
      return item;
    endfunction

    // Pick flows that have room, fewest jobs first
    function int roomy_flow(int exclude_mask);
      int best;
      best = -1;
      for (int tries = 0; tries < 8; tries++) begin
        int f;
        f = random.range(0, 3);
        if ((exclude_mask >> f) & 1)
          continue;
        if (flow_jobs[f].size() >= 2)
          continue;
        if (flow_jobs[f].size() == 1 && flow_jobs[f][0].pause_at >= 0)
          continue;
        if (best < 0 || flow_jobs[f].size() < flow_jobs[best].size())
          best = f;
      end
      return best;
    endfunction

    // -------------------------------------------------------------------
    // Chunk creation
    // -------------------------------------------------------------------

    function void make_chunk();
      chunk_plan chunk;
      int contributions;
      int fate;
      int used;
      int flows[$];
      int pause_job;
      int break_job;

      if (chunks_made >= chunks_wanted)
        return;
      // A ninth chunk only when its descriptor must wait for one of the eight to finish
      if (live_chunks() >= 9)
        return;
      if (live_chunks() == 8 && (descriptor_in_flight() || model.cd_waiting || model.free_slots() != 0
                                 || model.freeing_slots() != 0))
        return;

      // Choose the chunk and its fate
      chunk = new();
      contributions = random.chance(10) ? random.range(5, 6) : random.range(1, 4);
      chunk.key = {16'(next_chunk_index), collective};
      chunk.count = 8'(contributions);
      chunk.bf16 = random.range(0, 1);
      chunk.policy = pick_policy();
      fate = random.range(0, 99);

      // Place the jobs on flows with room
      used = contributions;
      if (fate < 10 && contributions > 1)
        used = contributions - 1;
      for (int i = 0; i < used; i++) begin
        int f;
        f = roomy_flow(i < 4 ? flows_mask(flows) : 0);
        if (f < 0)
          return;
        flows.push_back(f);
      end

      chunks_made++;
      next_chunk_index++;
      chunks.push_back(chunk);
      pause_job = -1;
      if (fate < 10 && random.chance(70))
        foreach (flows[i])
          if (flow_jobs[flows[i]].size() == 0)
            pause_job = i;
      break_job = (fate >= 10 && fate < 20) ? random.range(0, used - 1) : -1;
      for (int i = 0; i < used; i++) begin
        job item;
        item = new_job(JobNormal, chunk, 2'(flows[i]), chunk_header(chunk));
        if (i == pause_job && flow_jobs[flows[i]].size() == 0) begin
          item.pause_at = random.range(4, 60);
          pauses_made++;
        end
        if (i == break_job) begin
          item.break_kind = break_kind_t'(random.range(1, 3));
          item.break_at = (item.break_kind == BreakMissingEop) ? 63 : random.range(10, 62);
          breaks_made++;
        end
        flow_jobs[flows[i]].push_back(item);
      end

      // Extra contributions that must be dropped
      if (fate >= 20 && fate < 30)
        add_extra(JobExcess, chunk, chunk_header(chunk));
      else if (fate >= 30 && fate < 38)
        add_extra(JobBadHeader, chunk, corrupt_header(chunk_header(chunk)));
      else if (fate >= 38 && fate < 45)
        add_extra(JobMismatch, chunk, mismatched_header(chunk));

      if (chunk.policy == PolicyDescriptorFirst) begin
        cd_out_queue.push_back(make_chunk_descriptor(chunk.key[15:0], chunk.key[31:16], chunk.count, chunk.bf16,
                                                     23'(random.next())));
        chunk.cd_queued = 1;
      end
    endfunction

    function policy_t pick_policy();
      int pick;
      if (live_chunks() == 8)
        return PolicyDescriptorFirst;
      pick = random.range(0, 99);
      if (pick < 45)
        return PolicyDescriptorFirst;
      if (pick < 80)
        return PolicyPeersFirst;
      if (pick < 92)
        return PolicyDescriptorLast;
      return PolicyNoDescriptor;
    endfunction

    function bit descriptor_in_flight();
      foreach (chunks[i])
        if (chunks[i].cd_queued && !chunks[i].cd_seen)
          return 1;
      return 0;
    endfunction

    function int flows_mask(int flows[$]);
      int mask;
      mask = 0;
      foreach (flows[i])
        mask |= 1 << flows[i];
      return mask;
    endfunction

    function void add_extra(job_kind_t kind, chunk_plan chunk, logic [63:0] header);
      int f;
      f = roomy_flow(0);
      if (f < 0)
        return;
      flow_jobs[f].push_back(new_job(kind, chunk, 2'(f), header));
    endfunction

    function logic [63:0] corrupt_header(logic [63:0] header);
      case (random.range(0, 2))
        0: return header ^ (64'd1 << random.range(0, 63));
        1: return fresh_crc({header[63:40], 8'd0, header[31:0]});
        default: return fresh_crc(header | (64'd1 << random.range(41, 55)));
      endcase
    endfunction

    function logic [63:0] mismatched_header(chunk_plan chunk);
      if (random.chance(50))
        return make_header(chunk.key[15:0], chunk.key[31:16], chunk.count, !chunk.bf16);
      return make_header(chunk.key[15:0], chunk.key[31:16], chunk.count + 8'd1, chunk.bf16);
    endfunction

    // Junk on an idle flow: stray beats, a one-beat contribution or a no-slot drop
    function void make_junk();
      int f;
      job item;
      logic [63:0] header;
      f = random.range(0, 3);
      if (flow_jobs[f].size() != 0 || model.flows[f].state != FlowIdle)
        return;
      case (stray_allowed() && random.chance(50) ? 2 : random.range(0, 1))
        0: begin
          item = new_job(JobIdleBeats, null, 2'(f), random.next());
          item.beats = item.beats[1:random.range(1, 4)];
          item.beats[0].sop = 0;
          item.beats[$].eop = 1;
        end
        1: begin
          header = make_header(collective, 16'(random.range(0, 4095)), 8'(random.range(1, 4)), random.range(0, 1));
          item = new_job(JobSingleBeat, null, 2'(f), header);
          item.beats = item.beats[0:0];
          item.beats[0].eop = 1;
        end
        default: begin
          if (!stray_allowed())
            return;
          header = make_header(collective ^ 16'h8000, 16'(random.range(0, 4095)), 8'd2, random.range(0, 1));
          item = new_job(JobStray, null, 2'(f), header);
          strays_made++;
        end
      endcase
      flow_jobs[f].push_back(item);
    endfunction

    // A contribution for a new key meets eight taken slots, none about to free
    function bit stray_allowed();
      if (model.free_slots() != 0 || model.freeing_slots() != 0 || model.cd_waiting)
        return 0;
      foreach (model.slots[s]) begin
        if (model.slots[s].state == SlotDraining && model.tx_beats > 40)
          return 0;
        if (model.slots[s].state == SlotCollecting && cycle - model.slots[s].last_activity > timeout - 100)
          return 0;
      end
      return 1;
    endfunction

    // -------------------------------------------------------------------
    // Beat choice
    // -------------------------------------------------------------------

    function void cancel_job(int f);
      job item;
      item = flow_jobs[f].pop_front();
      if (item.chunk != null)
        item.chunk.jobs_open--;
    endfunction

    // Whether the head job of a flow may send its next beat now. Jobs that can no longer start are cancelled.
    function bit ready_to_send(int f);
      job item;
      chunk_plan chunk;
      slot_state_t state;
      int s;

      if (flow_jobs[f].size() == 0)
        return 0;
      item = flow_jobs[f][0];
      chunk = item.chunk;
      if (item.held)
        return 0;

      // A flow whose slot is being freed waits for the report
      if (item.next > 0 && model.flows[f].state == FlowOpen) begin
        s = model.flows[f].slot;
        if (model.slots[s].state != SlotCollecting)
          return 0;
      end
      if (item.next > 0)
        return 1;

      // First beat of a contribution, given up after waiting too long
      if (model.flows[f].state != FlowIdle)
        return 0;
      if (item.waiting_since < 0)
        item.waiting_since = cycle;
      if (cycle - item.waiting_since > 3 * timeout) begin
        cancel_job(f);
        return 0;
      end
      if (chunk == null)
        return item.kind != JobStray || stray_allowed();
      state = model.key_state(chunk.key);
      if (chunk.failing || chunk.finished) begin
        cancel_job(f);
        return 0;
      end

      case (item.kind)
        JobNormal: begin
          if (chunk.policy == PolicyDescriptorFirst && !(chunk.cd_seen && cycle > chunk.cd_seen_cycle + 2))
            return 0;
          if (state == SlotFree && (chunk.opened || chunk.cd_seen)) begin
            cancel_job(f);
            return 0;
          end
          if (state != SlotFree && (state != SlotCollecting || model.key_idle(chunk.key) > timeout / 2)) begin
            cancel_job(f);
            return 0;
          end
          return 1;
        end
        JobExcess: begin
          if (state == SlotCollecting && model.key_started(chunk.key) >= chunk.count
              && model.key_idle(chunk.key) < timeout / 2)
            return 1;
          if (state == SlotComplete || (state == SlotDraining && model.tx_beats < 40))
            return 1;
          if (state == SlotFree && chunk.opened) begin
            cancel_job(f);
            return 0;
          end
          return 0;
        end
        JobMismatch: begin
          if (state == SlotCollecting && model.key_idle(chunk.key) < timeout / 2)
            return 1;
          if (state != SlotFree || chunk.opened)
            cancel_job(f);
          return 0;
        end
        default:
          return 1;
      endcase
    endfunction

    function bit urgent(int f);
      int s;
      if (model.flows[f].state != FlowOpen || flow_jobs[f].size() == 0 || flow_jobs[f][0].next == 0)
        return 0;
      s = model.flows[f].slot;
      return cycle - model.slots[s].last_activity > timeout / 4;
    endfunction

    // Choose the next beat to present, or return 0 for an idle cycle
    function bit next_beat(output rx_beat_t beat);
      int candidates[$];
      int f;
      job item;

      if (random.chance(idle_percent))
        return 0;
      for (int i = 0; i < 4; i++)
        if (urgent(i) && ready_to_send(i))
          candidates.push_back(i);
      if (candidates.size() == 0)
        for (int i = 0; i < 4; i++)
          if (ready_to_send(i))
            candidates.push_back(i);
      if (candidates.size() == 0)
        return 0;
      f = candidates[random.range(0, candidates.size() - 1)];
      item = flow_jobs[f][0];
      beat = item.beats[item.next];

      // On a closed flow, now and then start the next contribution straight away
      if (model.flows[f].state == FlowClosed && item.next > 0 && flow_jobs[f].size() > 1
          && flow_jobs[f][1].kind == JobNormal && ready_to_send_next(f) && random.chance(50)) begin
        item.skip_to_next = 1;
        beat = flow_jobs[f][1].beats[0];
        return 1;
      end

      // Break the framing where planned
      if (item.next == item.break_at) begin
        case (item.break_kind)
          BreakEarlyEop: beat.eop = 1;
          BreakMissingEop: beat.eop = 0;
          BreakSopCut: begin
            if (flow_jobs[f].size() > 1 && flow_jobs[f][1].kind == JobNormal && ready_to_send_next(f)) begin
              beat = flow_jobs[f][1].beats[0];
            end else begin
              item.break_kind = BreakEarlyEop;
              beat.eop = 1;
            end
          end
          default: ;
        endcase
      end
      return 1;
    endfunction

    // The job behind the head may start only when the head job's chunk is not its own
    function bit ready_to_send_next(int f);
      job second;
      second = flow_jobs[f][1];
      if (second.chunk == null || second.chunk.failing || second.chunk.finished)
        return 0;
      if (second.chunk.policy == PolicyDescriptorFirst && !second.chunk.cd_seen)
        return 0;
      return second.chunk != flow_jobs[f][0].chunk && model.key_state(second.chunk.key) == SlotCollecting
             && model.key_idle(second.chunk.key) < timeout / 2;
    endfunction

    // Advance the job whose beat rx took
    function void beat_taken(rx_beat_t beat);
      int f;
      int tails;
      job item;
      chunk_plan chunk;
      rx_beat_t tail;
      f = beat.flow;
      if (flow_jobs[f].size() == 0)
        return;
      item = flow_jobs[f][0];
      chunk = item.chunk;

      if (item.next == 0 && chunk != null && item.kind == JobNormal && !chunk.opened) begin
        chunk.opened = 1;
        chunk.first_sop_cycle = cycle;
      end

      // A contribution that the model dropped ends its chunk's plan
      if (item.next == 0 && chunk != null && item.kind == JobNormal && model.flows[f].state != FlowOpen
          && !chunk.failing) begin
        $display("[%0d] note: planned contribution for %08h dropped", cycle, chunk.key);
        chunk.failing = 1;
        foreach (flow_jobs[g])
          for (int i = flow_jobs[g].size() - 1; i >= 1; i--)
            if (flow_jobs[g][i].chunk == chunk)
              remove_job(g, i);
      end

      if (chunk != null)
        chunk.last_beat_cycle = cycle;

      // A closed flow may start its next contribution at once
      if (item.skip_to_next) begin
        cancel_job(f);
        flow_jobs[f][0].next = 1;
        if (!flow_jobs[f][0].chunk.opened) begin
          flow_jobs[f][0].chunk.opened = 1;
          flow_jobs[f][0].chunk.first_sop_cycle = cycle;
        end
        return;
      end

      // A planned break ends the job and fails the chunk
      if (item.next == item.break_at && item.break_kind != BreakNone) begin
        chunk.failing = 1;
        drop_pending_jobs(chunk);
        if (item.break_kind == BreakSopCut) begin
          cancel_job(f);
          flow_jobs[f][0].next = 1;
          if (!flow_jobs[f][0].chunk.opened) begin
            flow_jobs[f][0].chunk.opened = 1;
            flow_jobs[f][0].chunk.first_sop_cycle = cycle;
          end
          return;
        end
        if (item.break_kind == BreakMissingEop) begin
          tails = random.range(1, 3);
          item.beats = item.beats[0:63];
          for (int extra = 0; extra < tails; extra++) begin
            tail = item.beats[63];
            tail.eop = (extra == tails - 1);
            tail.data = {random.next(), random.next()};
            item.beats.push_back(tail);
          end
          item.break_at = -1;
          item.break_kind = BreakNone;
          item.next = 64;
          return;
        end
        cancel_job(f);
        return;
      end

      item.next++;
      if (item.next == item.pause_at) begin
        item.held = 1;
      end
      if (item.next >= item.beats.size())
        cancel_job(f);
    endfunction

    // Drop the contributions of a failing chunk that have not started. Those
    // under way go on: the slice closes their flows and reports their next beat.
    function void drop_pending_jobs(chunk_plan chunk);
      foreach (flow_jobs[f])
        for (int i = flow_jobs[f].size() - 1; i >= 0; i--)
          if (flow_jobs[f][i].chunk == chunk && flow_jobs[f][i].next == 0)
            remove_job(f, i);
    endfunction

    function void remove_job(int f, int i);
      if (flow_jobs[f][i].chunk != null)
        flow_jobs[f][i].chunk.jobs_open--;
      flow_jobs[f].delete(i);
    endfunction

    // -------------------------------------------------------------------
    // Events from the ports
    // -------------------------------------------------------------------

    function void report_seen(logic [31:0] report);
      if (report[19:16] != KindTimeout && report[19:16] != KindFailed)
        return;
      foreach (chunks[i]) begin
        if (chunks[i].key[26:16] != report[30:20] || chunks[i].key[15:0] != report[15:0])
          continue;
        chunks[i].failing = 1;
        foreach (flow_jobs[f])
          for (int j = flow_jobs[f].size() - 1; j >= 0; j--)
            if (flow_jobs[f][j].chunk == chunks[i]) begin
              if (j == 0 && flow_jobs[f][j].next > 0)
                flow_jobs[f][j].held = 0;
              else
                remove_job(f, j);
            end
      end
    endfunction

    // Hand over the next descriptor when the slice can take it at once. One
    // whose slot is near its timeout, or being freed, is dropped instead,
    // because its lookup could fall on either side of the timeout.
    function bit next_descriptor(output logic [63:0] descriptor);
      chunk_plan chunk;
      slot_state_t state;
      while (cd_out_queue.size() != 0 && !model.cd_waiting) begin
        descriptor = cd_out_queue.pop_front();
        chunk = null;
        foreach (chunks[i])
          if (chunks[i].key == descriptor[31:0] && chunks[i].cd_queued && !chunks[i].cd_seen)
            chunk = chunks[i];
        state = model.key_state(descriptor[31:0]);
        if (chunk != null && (state == SlotFailing || state == SlotTimingOut
                              || (state == SlotCollecting && model.key_idle(descriptor[31:0]) > timeout - 100))) begin
          chunk.cd_queued = 0;
          continue;
        end
        return 1;
      end
      return 0;
    endfunction

    function void cd_seen(logic [63:0] descriptor);
      foreach (chunks[i])
        if (chunks[i].key == descriptor[31:0] && chunks[i].cd_queued && !chunks[i].cd_seen) begin
          chunks[i].cd_seen = 1;
          chunks[i].cd_seen_cycle = cycle;
          break;
        end
    endfunction

    // Once a cycle: new chunks, late descriptors, released chunks
    function void step(longint now);
      cycle = now;
      if (random.chance(3))
        make_chunk();
      if (random.chance_permille(stray_allowed() ? 100 : 12))
        make_junk();

      foreach (chunks[i]) begin
        chunk_plan chunk;
        chunk = chunks[i];
        if (chunk.finished)
          continue;

        // Descriptor shortly after the peers opened the slot
        if (chunk.policy == PolicyPeersFirst && !chunk.cd_queued && chunk.opened
            && cycle > chunk.first_sop_cycle + 8 && model.key_state(chunk.key) == SlotCollecting
            && model.key_idle(chunk.key) < timeout / 2) begin
          cd_out_queue.push_back(make_chunk_descriptor(chunk.key[15:0], chunk.key[31:16], chunk.count,
                                                       chunk.bf16, 23'(random.next())));
          chunk.cd_queued = 1;
        end

        // Descriptor once every contribution has been summed, which completes the slot
        if (chunk.policy == PolicyDescriptorLast && !chunk.cd_queued && chunk.opened && chunk.jobs_open == 0
            && !chunk.failing && cycle > chunk.last_beat_cycle + 16 && model.key_state(chunk.key) == SlotCollecting
            && model.key_idle(chunk.key) < timeout / 2) begin
          cd_out_queue.push_back(make_chunk_descriptor(chunk.key[15:0], chunk.key[31:16], chunk.count,
                                                       chunk.bf16, 23'(random.next())));
          chunk.cd_queued = 1;
        end

        // Finished once nothing of it remains in the slice or the plan
        if (chunk.jobs_open == 0 && (!chunk.cd_queued || chunk.cd_seen)
            && (chunk.opened || chunk.cd_queued || chunk.failing)
            && model.find_slot(chunk.key) < 0 && !report_due(chunk.key))
          chunk.finished = 1;
        if (chunk.jobs_open == 0 && !chunk.opened && !chunk.cd_queued)
          chunk.finished = 1;
      end
    endfunction

    function bit report_due(logic [31:0] key);
      foreach (model.expected[i])
        if (model.expected[i].report[15:0] == key[15:0] && model.expected[i].report[30:20] == key[26:16])
          return 1;
      return 0;
    endfunction

    // tx_ready for the next cycle: short random gaps and now and then a long stall
    function bit tx_ready_next(bit tx_valid_now);
      if (cycle < tx_low_until)
        return 0;
      if (tx_valid_now && !long_stall_this_frame && long_stalls < 2 && random.chance_permille(2)) begin
        tx_low_until = cycle + timeout + timeout / 2;
        long_stall_this_frame = 1;
        long_stalls++;
        return 0;
      end
      return !random.chance(tx_low_percent);
    endfunction

    function void frame_ended();
      long_stall_this_frame = 0;
    endfunction

  endclass

endpackage
