// Rail slice testbench

module cre_slice_tb;

  import cre_tb_pkg::*;
  import cre_slice_model_pkg::*;
  import cre_slice_traffic_pkg::*;

  // -----------------------------------------------------------------------
  // Run options
  // -----------------------------------------------------------------------

  real    period_ns;
  string  test_name;
  int     seed;
  longint watchdog_cycles;
  bit     trace;

  initial begin
    period_ns = 1.25;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
  end

  // -----------------------------------------------------------------------
  // Design
  // -----------------------------------------------------------------------

  logic         core_clk;
  logic         rst_n;
  logic         rx_valid;
  logic         rx_ready;
  logic [127:0] rx_data;
  logic         rx_sop;
  logic         rx_eop;
  logic [1:0]   rx_flow;
  logic [63:0]  rx_header;
  logic         tx_valid;
  logic         tx_ready;
  logic [127:0] tx_data;
  logic         tx_sop;
  logic         tx_eop;
  logic [63:0]  tx_header;
  logic         cd_in_valid;
  logic         cd_in_ready;
  logic [63:0]  cd_in_data;
  logic         cd_out_valid;
  logic         cd_out_ready;
  logic [63:0]  cd_out_data;
  logic         rpt_valid;
  logic [31:0]  rpt_data;
  logic         cfg_enable;
  logic [15:0]  cfg_slot_timeout;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  cre_slice dut (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .rx_valid         (rx_valid),
    .rx_ready         (rx_ready),
    .rx_data          (rx_data),
    .rx_sop           (rx_sop),
    .rx_eop           (rx_eop),
    .rx_flow          (rx_flow),
    .rx_header        (rx_header),
    .tx_valid         (tx_valid),
    .tx_ready         (tx_ready),
    .tx_data          (tx_data),
    .tx_sop           (tx_sop),
    .tx_eop           (tx_eop),
    .tx_header        (tx_header),
    .cd_in_valid      (cd_in_valid),
    .cd_in_ready      (cd_in_ready),
    .cd_in_data       (cd_in_data),
    .cd_out_valid     (cd_out_valid),
    .cd_out_ready     (cd_out_ready),
    .cd_out_data      (cd_out_data),
    .rpt_valid        (rpt_valid),
    .rpt_data         (rpt_data),
    .cfg_enable       (cfg_enable),
    .cfg_slot_timeout (cfg_slot_timeout),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // -----------------------------------------------------------------------
  // Clock
  // -----------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    #1;
    forever #(period_ns / 2.0) core_clk = !core_clk;
  end

  // -----------------------------------------------------------------------
  // Bench state
  // -----------------------------------------------------------------------

  typedef struct {
    rx_beat_t beat;
    longint   not_before;
  } rx_item_t;

  typedef struct {
    logic [63:0] data;
    longint      not_before;
  } cd_item_t;

  slice_model    model;
  prng           random;
  random_traffic traffic;
  bit            traffic_active;

  longint   cycle;
  bit       started;
  int       reset_request;
  longint   reset_at;
  bit       reset_garbage;
  int       edges_since_release;
  int       enable_edges;
  int       disable_edges;

  rx_item_t rx_queue[$];
  rx_item_t schedule[$];
  cd_item_t cd_queue[$];

  // Presented transfers, kept until taken
  bit       rx_presented;
  rx_beat_t rx_current;
  bit       cd_presented;
  longint   cd_presented_at;

  // Ready control
  int       tx_ready_percent;
  longint   tx_low_until;
  int       tx_stall_after_beats;
  int       tx_stall_cycles;
  int       tx_frame_beats;
  int       cd_out_ready_percent;

  // Slots in the order in which an empty slice hands them out, and the
  // descriptors that hold some of them
  int          allocation_order[8] = '{0, 2, 4, 6, 1, 3, 5, 7};
  logic [63:0] placeholders[$];

  // Checks switched on by a test
  bit       require_rx_ready;
  bit       require_prompt;
  bit       require_back_to_back;

  // A frame complete at the drain when the one before ends
  bit       frame_waiting;
  int       frames_followed;

  // Measurements
  longint   rx_accepted;
  longint   rx_accept_cycles[$];
  longint   first_high_edge;
  int       reset_edges;
  longint   release_accept_cycle;
  longint   tx_eop_cycle;
  longint   rx_sop_cycle;
  int       cd_wait_max;
  int       cd_through_max;
  longint   cd_accept_cycles[$];
  int       cd_accepted_count;
  int       cd_out_count;

  // Reference case: stimulus words, expected frames, descriptors and reports
  localparam string ReferencePath = "tests/cases/slice_reference.hex";
  localparam int    ReferenceSize = 16384;
  localparam logic [7:0] WordConfig = 8'h01;
  localparam logic [7:0] WordHeader = 8'h02;
  localparam logic [7:0] WordBeat = 8'h03;
  localparam logic [7:0] WordDescriptor = 8'h04;
  localparam logic [7:0] WordTxReady = 8'h05;
  localparam logic [7:0] WordWait = 8'h06;
  localparam logic [7:0] WordFrame = 8'h10;
  localparam logic [7:0] WordFrameBeat = 8'h11;
  localparam logic [7:0] WordReport = 8'h20;
  localparam logic [7:0] WordEnd = 8'hFF;

  logic [191:0] reference_words[ReferenceSize];
  bit           reference_active;
  int           reference_next;
  int           reference_last;
  int           reference_idle;
  int           reference_gap;
  bit           reference_waiting;
  logic [63:0]  reference_header;
  int           reference_frame_base;
  int           reference_frames;
  int           reference_frame;
  int           reference_beat;
  logic [63:0]  reference_descriptors[$];
  int           reference_reports[logic [31:0]];
  int           reference_reports_left;

  // Previous edge, for the valid/ready rules
  bit           last_tx_held;
  logic [127:0] last_tx_data;
  logic         last_tx_sop;
  logic         last_tx_eop;
  logic [63:0]  last_tx_header;
  bit           last_cd_held;
  logic [63:0]  last_cd_data;

  // -----------------------------------------------------------------------
  // Common tasks
  // -----------------------------------------------------------------------

  function automatic void fail(string text);
    model.error(text);
  endfunction

  function automatic void phase(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit rx_busy();
    return rx_queue.size() != 0 || rx_presented || schedule.size() != 0;
  endfunction

  // Wait for the slice and the bench to settle
  task automatic wait_quiet(int limit, string what);
    longint start;
    start = cycle;
    while (cycle - start < limit) begin
      @(posedge core_clk);
      if (!rx_busy() && cd_queue.size() == 0 && !cd_presented && model.quiet(placeholders.size())
          && (!traffic_active || traffic.done()))
        break;
    end
    if (cycle - start >= limit)
      fail($sformatf("%s: not settled after %0d cycles:%s", what, limit, model.state_text()));
    wait_cycles(12);
    model.check_writes_landed();
  endtask

  // Wait until more reports of this kind than earlier_count have been seen
  task automatic wait_report(logic [3:0] kind, int limit, string what, int earlier_count = -1);
    longint start;
    if (earlier_count < 0)
      earlier_count = model.report_counts[kind];
    start = cycle;
    while (model.report_counts[kind] == earlier_count && cycle - start < limit)
      @(posedge core_clk);
    if (model.report_counts[kind] == earlier_count)
      fail($sformatf("%s: no %s report within %0d cycles", what, kind_name(kind), limit));
  endtask

  task automatic wait_rx_drained(int limit, string what);
    longint start;
    start = cycle;
    while (rx_busy() && cycle - start < limit)
      @(posedge core_clk);
    if (rx_busy())
      fail($sformatf("%s: rx beats still queued after %0d cycles", what, limit));
  endtask

  task automatic wait_cd_drained(int limit, string what);
    longint start;
    start = cycle;
    while ((cd_queue.size() != 0 || cd_presented) && cycle - start < limit)
      @(posedge core_clk);
    if (cd_queue.size() != 0 || cd_presented)
      fail($sformatf("%s: descriptors still queued after %0d cycles", what, limit));
  endtask

  // Reset the slice and settle the readies
  task automatic apply_reset(int edges, int timeout);
    reset_request = edges;
    @(posedge core_clk);
    while (reset_request != 0 || !rst_n)
      @(posedge core_clk);
    cfg_slot_timeout <= 16'(timeout);
    model.timeout = timeout;
    wait_cycles(3);
  endtask

  // Change the timeout between scenarios, while no slot is taken
  task automatic set_timeout(int timeout);
    cfg_slot_timeout <= 16'(timeout);
    model.timeout = timeout;
    @(posedge core_clk);
  endtask

  // -----------------------------------------------------------------------
  // Stimulus builders
  // -----------------------------------------------------------------------

  function automatic rx_beat_t beat_of(logic [1:0] flow, logic [127:0] data, bit sop, bit eop, logic [63:0] header);
    rx_beat_t beat;
    beat.flow = flow;
    beat.data = data;
    beat.sop = sop;
    beat.eop = eop;
    beat.header = sop ? header : random.next();
    return beat;
  endfunction

  function automatic void plan_beat(rx_beat_t beat, longint at);
    rx_item_t item;
    item.beat = beat;
    item.not_before = at;
    schedule.push_back(item);
  endfunction

  // Plan beats first..last of a contribution, at start, start + step, ...
  function automatic void plan_contribution(logic [1:0] flow, logic [63:0] header, longint start, int step,
                                            int first = 0, int last = 63);
    for (int k = first; k <= last; k++)
      plan_beat(beat_of(flow, random_line(random, header[40], 1), k == 0, k == 63, header), start + longint'(k - first) * step);
  endfunction

  // Move the planned beats to the driver in time order
  function automatic void commit_schedule();
    schedule.sort() with (item.not_before);
    foreach (schedule[i])
      rx_queue.push_back(schedule[i]);
    schedule.delete();
  endfunction

  function automatic void send_descriptor(logic [63:0] descriptor, longint at = 0);
    cd_item_t item;
    item.data = descriptor;
    item.not_before = at;
    cd_queue.push_back(item);
  endfunction

  function automatic logic [63:0] descriptor_for(logic [63:0] header);
    return make_chunk_descriptor(header[15:0], header[31:16], header[39:32], header[40], 23'(random.next()));
  endfunction

  // -----------------------------------------------------------------------
  // Per-edge checks and drivers
  // -----------------------------------------------------------------------

  always @(posedge core_clk) begin
    rx_beat_t beat;
    logic [63:0] descriptor;
    bit rx_taken;
    bit cd_taken;
    bit tx_taken;
    bit cd_out_taken;

    cycle++;
    model.cycle = cycle;
    if (traffic_active)
      traffic.step(cycle);

    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: %0d cycles in %s", cycle, test_name);
      $finish;
    end

    rx_taken = rx_valid && rx_ready && rst_n;
    cd_taken = cd_in_valid && cd_in_ready && rst_n;
    tx_taken = tx_valid && tx_ready && rst_n;
    cd_out_taken = cd_out_valid && cd_out_ready && rst_n;

    if (!rst_n) begin

      // In reset: no ready, no valid, everything cleared
      if (started && (rx_ready || cd_in_ready || tx_valid || cd_out_valid || rpt_valid))
        fail($sformatf("in reset: rx_ready %0b cd_in_ready %0b tx_valid %0b cd_out_valid %0b rpt_valid %0b",
                       rx_ready, cd_in_ready, tx_valid, cd_out_valid, rpt_valid));
      started = 1;
      reset_edges++;
      edges_since_release = 0;
      model.reset();
      tx_frame_beats = 0;
      frame_waiting = 0;
      last_tx_held = 0;
      last_cd_held = 0;
      cd_accept_cycles.delete();

    end else if (started) begin

      // Readies rise on the second edge after reset
      edges_since_release++;
      if (edges_since_release == 1)
        first_high_edge = cycle;
      if (edges_since_release <= 2 && (rx_ready || cd_in_ready))
        fail($sformatf("edge %0d after reset: rx_ready %0b cd_in_ready %0b", edges_since_release, rx_ready, cd_in_ready));
      if (edges_since_release == 3 && enable_edges >= 3 && !(rx_ready && cd_in_ready))
        fail($sformatf("third edge after reset: rx_ready %0b cd_in_ready %0b", rx_ready, cd_in_ready));

      // No beat or descriptor while disabled
      if (disable_edges >= 2 && (rx_ready || cd_in_ready))
        fail($sformatf("cfg_enable low: rx_ready %0b cd_in_ready %0b", rx_ready, cd_in_ready));

      // A descriptor waiting for a slot holds cd_in
      if (model.cd_waiting && model.freeing_slots() == 0 && cycle > model.cd_last_accept && cd_in_ready)
        fail($sformatf("cd_in_ready high while descriptor %016h waits for a slot:%s", model.cd_waiting_data,
                       model.state_text()));

      if (require_rx_ready && !rx_ready)
        fail("rx_ready low under traffic within the spacing rule");
      if (require_prompt && rx_valid && !rx_ready)
        fail($sformatf("rx beat on flow %0d waits with spacing of three or more", rx_flow));

      // Valid/ready rules on tx and cd_out
      if (last_tx_held) begin
        if (!tx_valid)
          fail("tx_valid withdrawn before the beat was taken");
        else if (tx_data !== last_tx_data || tx_sop !== last_tx_sop || tx_eop !== last_tx_eop
                 || tx_header !== last_tx_header)
          fail("tx beat changed while waiting for tx_ready");
      end
      if (last_cd_held) begin
        if (!cd_out_valid)
          fail("cd_out_valid withdrawn before the descriptor was taken");
        else if (cd_out_data !== last_cd_data)
          fail("cd_out_data changed while waiting for cd_out_ready");
      end

      // Transfers, in the order of the slice's own events
      if (reference_active) begin
        if (rpt_valid)
          reference_report(rpt_data);
        if (tx_taken)
          reference_tx_beat(tx_data, tx_sop, tx_eop, tx_header);
        if (cd_out_taken)
          reference_descriptor_out(cd_out_data);
      end else begin
        if (rpt_valid) begin
          if (trace)
            $display("[%0d] report %s%s", cycle, report_text(rpt_data),
                     (rpt_data[19:16] == KindNoSlot && traffic_active) ? {model.state_text(), traffic.state_text()} : "");
          model.report_seen(rpt_data);
          if (traffic_active)
            traffic.report_seen(rpt_data);
        end
        if (tx_taken) begin
          model.tx_beat(tx_data, tx_sop, tx_eop, tx_header);
          if (tx_sop && frame_waiting) begin
            if (cycle != tx_eop_cycle + 1)
              fail($sformatf("tx idle for %0d cycles between frames: beat 63 on edge %0d, next beat 0 on edge %0d",
                             cycle - tx_eop_cycle - 1, tx_eop_cycle, cycle));
            frame_waiting = 0;
            frames_followed++;
          end
          if (tx_eop && require_back_to_back && model.drain_queue.size() != 0)
            frame_waiting = 1;
          if (tx_eop)
            tx_eop_cycle = cycle;
          tx_frame_beats = tx_eop ? 0 : tx_frame_beats + 1;
          if (tx_eop && traffic_active)
            traffic.frame_ended();
        end
        if (rx_taken) begin
          model.rx_beat(rx_current);
          if (traffic_active)
            traffic.beat_taken(rx_current);
          rx_accepted++;
          rx_accept_cycles.push_back(cycle);
          if (rx_current.sop)
            rx_sop_cycle = cycle;
          if (release_accept_cycle < 0)
            release_accept_cycle = cycle;
        end
        if (cd_taken) begin
          if (trace)
            $display("[%0d] cd_in %016h", cycle, cd_in_data);
          model.cd_accepted(cd_in_data);
          cd_accepted_count++;
          if (int'(cycle - cd_presented_at) > cd_wait_max)
            cd_wait_max = int'(cycle - cd_presented_at);
          cd_accept_cycles.push_back(cycle);
        end
        if (cd_out_taken) begin
          if (trace)
            $display("[%0d] cd_out %016h", cycle, cd_out_data);
          model.cd_out_seen(cd_out_data);
          cd_out_count++;
          if (cd_accept_cycles.size() != 0 && int'(cycle - cd_accept_cycles[0]) > cd_through_max)
            cd_through_max = int'(cycle - cd_accept_cycles.pop_front());
          else if (cd_accept_cycles.size() != 0)
            void'(cd_accept_cycles.pop_front());
          if (traffic_active)
            traffic.cd_seen(cd_out_data);
        end
        model.tx_stall_tick(tx_valid, tx_ready);
        model.tick();
      end

      last_tx_held = tx_valid && !tx_ready;
      last_tx_data = tx_data;
      last_tx_sop = tx_sop;
      last_tx_eop = tx_eop;
      last_tx_header = tx_header;
      last_cd_held = cd_out_valid && !cd_out_ready;
      last_cd_data = cd_out_data;
    end

    if (cfg_enable) begin
      enable_edges++;
      disable_edges = 0;
    end else begin
      enable_edges = 0;
      disable_edges++;
    end

    // Reset request, or a reset planned for the next edge
    if (cycle == reset_at)
      reset_request = 1;
    if (reset_request > 0) begin
      rst_n <= 1'b0;
      reset_request--;
      rx_presented = 0;
      cd_presented = 0;
      release_accept_cycle = -1;
      rx_valid <= reset_garbage ? random.chance(50) : 1'b0;
      rx_data <= {random.next(), random.next()};
      rx_sop <= random.chance(50);
      rx_eop <= random.chance(50);
      rx_flow <= 2'(random.next());
      rx_header <= random.next();
      cd_in_valid <= reset_garbage ? random.chance(50) : 1'b0;
      cd_in_data <= random.next();
    end else begin
      rst_n <= 1'b1;
      if (reference_active && started)
        reference_step(rx_taken, cd_taken);

      // Receive: keep an offered beat until it is taken
      if (rx_taken || !rst_n)
        rx_presented = 0;
      if (!rx_presented) begin
        if (rx_queue.size() != 0 && rx_queue[0].not_before <= cycle) begin
          rx_current = rx_queue[0].beat;
          void'(rx_queue.pop_front());
          rx_presented = 1;
        end else if (traffic_active && rx_queue.size() == 0 && traffic.next_beat(beat)) begin
          rx_current = beat;
          rx_presented = 1;
        end
      end
      if (rx_presented) begin
        rx_valid <= 1'b1;
        rx_data <= rx_current.data;
        rx_sop <= rx_current.sop;
        rx_eop <= rx_current.eop;
        rx_flow <= rx_current.flow;
        rx_header <= rx_current.header;
      end else begin
        rx_valid <= 1'b0;
        rx_data <= {random.next(), random.next()};
        rx_sop <= random.chance(50);
        rx_eop <= random.chance(50);
        rx_flow <= 2'(random.next());
        rx_header <= random.next();
      end

      // Chunk descriptors in
      if (cd_taken || !rst_n)
        cd_presented = 0;
      if (!cd_presented) begin
        if (cd_queue.size() == 0 && traffic_active && traffic.next_descriptor(descriptor))
          send_descriptor(descriptor);
        if (cd_queue.size() != 0 && cd_queue[0].not_before <= cycle) begin
          cd_in_data <= cd_queue[0].data;
          void'(cd_queue.pop_front());
          cd_presented = 1;
          cd_presented_at = cycle;
        end else begin
          cd_in_data <= random.next();
        end
      end
      cd_in_valid <= cd_presented;
    end

    // Transmit and descriptor-out readies
    if (traffic_active)
      tx_ready <= traffic.tx_ready_next(tx_valid);
    else if (tx_stall_after_beats >= 0 && tx_frame_beats == tx_stall_after_beats && tx_taken) begin
      tx_low_until = cycle + tx_stall_cycles;
      tx_stall_after_beats = -1;
      tx_ready <= 1'b0;
    end else if (cycle < tx_low_until)
      tx_ready <= 1'b0;
    else
      tx_ready <= random.range(0, 99) < tx_ready_percent;
    cd_out_ready <= random.range(0, 99) < cd_out_ready_percent;
  end

  // -----------------------------------------------------------------------
  // Workload: four interleaved flows, one line every four cycles
  // -----------------------------------------------------------------------

  task automatic test_workload();
    int failures;
    int checked;
    int chunks;
    longint base;
    longint window_start;
    longint window_end;
    longint beats_in_window;
    int rate;

    phase("fp self-check against tests/cases/fp_add_vectors.hex");
    failures = self_check_basics();
    if (failures != 0)
      fail($sformatf("%0d basic arithmetic or CRC cases fail", failures));
    failures = fp_check_vectors("tests/cases/fp_add_vectors.hex", checked);
    if (failures != 0 || checked < 1000)
      fail($sformatf("fp vectors: %0d checked, %0d failed", checked, failures));
    phase($sformatf("fp vectors: %0d checked, %0d failed", checked, failures));

    apply_reset(4, 4096);
    model.latency_limit = 8;
    chunks = 32;

    // Issue the local descriptors ahead. Eight take slots and the rest wait.
    phase("descriptors issued ahead, 32 chunks of four contributions");
    for (int i = 0; i < chunks; i++)
      send_descriptor(make_chunk_descriptor(16'h1000, 16'(i), 8'd4, i % 2, 23'(i)));
    wait_cycles(40);

    // Flow j sends its beat n at 4 (n + j) + (n mod 4): one beat a cycle, one flow
    // in every four cycles, and the four beats of a line exactly four cycles apart.
    base = cycle + 2;
    for (int j = 0; j < 4; j++)
      for (int n = 0; n < 64 * chunks; n++)
        plan_beat(beat_of(2'(j), random_line(random, (n / 64) % 2, 1), n % 64 == 0, n % 64 == 63,
                          make_header(16'h1000, 16'(n / 64), 8'd4, (n / 64) % 2)),
                  base + 4 * (n + j) + (n % 4));
    commit_schedule();
    rx_accept_cycles.delete();

    phase("traffic at full rate");
    while (cycle < base)
      @(posedge core_clk);
    require_rx_ready = 1;
    wait_rx_drained(20000, "workload");
    require_rx_ready = 0;

    // Rate over the steady part, away from the ramps at both ends
    window_start = rx_accept_cycles[64];
    window_end = rx_accept_cycles[rx_accept_cycles.size() - 65];
    beats_in_window = rx_accept_cycles.size() - 129;
    rate = int'((1000 * beats_in_window) / (window_end - window_start));
    phase($sformatf("%0d beats accepted, steady window %0d cycles", rx_accept_cycles.size(), window_end - window_start));

    wait_quiet(4000, "workload drain");
    if (model.frames_done != chunks)
      fail($sformatf("%0d chunks drained, expected %0d", model.frames_done, chunks));
    if (model.writes_matched != 64 * 4 * chunks)
      fail($sformatf("%0d staging writes matched, expected %0d", model.writes_matched, 64 * 4 * chunks));
    if (rate < 1000)
      fail($sformatf("rate %0d beats per 1000 cycles, expected 1000", rate));
    $display("FIGURE rx_beats_per_kcycle %0d", rate);
    $display("FIGURE accumulate_latency_cycles %0d", model.max_latency);
  endtask

  // -----------------------------------------------------------------------
  // Same-line spacing sweep and lockstep flows
  // -----------------------------------------------------------------------

  // Lane values that show a lost or doubled addend: flow j adds 2**j
  function automatic logic [127:0] spacing_line(int flow, int line, bit bf16);
    logic [127:0] value;
    value = random_line(random, bf16, 0);
    value[15:0] = from_real(real'(1 << flow), bf16);
    value[31:16] = from_real(real'((line + 1) * (1 << flow)), bf16);
    value[47:32] = from_real(-0.25 * real'(1 << flow), bf16);
    return value;
  endfunction

  task automatic test_spacing();
    int lockstep_worst;
    int expected_beats[5];
    int expected_cycles[5];
    logic [63:0] header;
    longint base;
    longint first;
    longint last;
    real rate;
    real expected_rate;

    apply_reset(4, 4096);

    // Sweep the distance between beats of one line
    foreach (expected_beats[n]) begin
      expected_beats[n] = 0;
      expected_cycles[n] = 0;
    end
    for (int flows = 2; flows <= 4; flows += 2) begin
      for (int spacing = 1; spacing <= 10; spacing++) begin
        for (int bf16 = 0; bf16 < 2; bf16++) begin
          header = make_header(16'h2000 + 16'(flows), 16'(2 * spacing + bf16), 8'(flows), bf16);
          send_descriptor(descriptor_for(header));
          base = cycle + 8;
          for (int line = 0; line < 64; line++)
            for (int j = 0; j < flows; j++)
              plan_beat(beat_of(2'(j), spacing_line(j, line, bf16), line == 0, line == 63, header),
                        base + line * ((flows - 1) * spacing + 1) + j * spacing);
          model.latency_limit = (spacing >= 3) ? 8 : 14;
          commit_schedule();
          require_prompt = spacing >= 3;
          wait_rx_drained(8000, "spacing");
          require_prompt = 0;
        end
        phase($sformatf("%0d flows, same-line spacing %0d", flows, spacing));
      end
      wait_quiet(2000, "spacing sweep");
    end
    model.latency_limit = 32;

    // Lockstep flows: every line's beats one cycle apart
    lockstep_worst = 0;
    expected_beats[2] = 1;
    expected_cycles[2] = 2;
    expected_beats[3] = 3;
    expected_cycles[3] = 7;
    expected_beats[4] = 2;
    expected_cycles[4] = 5;
    for (int flows = 2; flows <= 4; flows++) begin
      for (int bf16 = 0; bf16 < 2; bf16++) begin
        model.max_latency = 0;
        foreach (model.latency_counts[i])
          model.latency_counts[i] = 0;
        model.latency_limit = (flows == 4) ? 14 : 12;
        header = make_header(16'h2100, 16'(2 * flows + bf16), 8'(flows), bf16);
        send_descriptor(descriptor_for(header));
        base = cycle + 8;
        for (int line = 0; line < 64; line++)
          for (int j = 0; j < flows; j++)
            plan_beat(beat_of(2'(j), spacing_line(j, line, bf16), line == 0, line == 63, header),
                      base + line * flows + j);
        commit_schedule();
        rx_accept_cycles.delete();
        wait_rx_drained(8000, "lockstep");
        wait_quiet(2000, "lockstep");

        // Rate between the first and last beat of the chunk
        first = rx_accept_cycles[0];
        last = rx_accept_cycles[rx_accept_cycles.size() - 1];
        rate = real'(rx_accept_cycles.size() - 1) / real'(last - first);
        expected_rate = real'(expected_beats[flows]) / real'(expected_cycles[flows]);
        phase($sformatf("lockstep %0d flows %s: %0d beats in %0d cycles (%.3f a cycle, specified %0d in %0d), worst latency %0d",
                        flows, bf16 ? "BF16" : "FP16", rx_accept_cycles.size(), last - first + 1, rate,
                        expected_beats[flows], expected_cycles[flows], model.max_latency));
        phase($sformatf("beats by latency 8 to 14: %0d %0d %0d %0d %0d %0d %0d", model.latency_counts[8],
                        model.latency_counts[9], model.latency_counts[10], model.latency_counts[11],
                        model.latency_counts[12], model.latency_counts[13], model.latency_counts[14]));
        if (rate < expected_rate - 0.02 || rate > expected_rate + 0.02)
          fail($sformatf("lockstep %0d flows: rate %.3f, specified %.3f", flows, rate, expected_rate));
        if (model.max_latency > lockstep_worst)
          lockstep_worst = model.max_latency;
      end
    end
    $display("FIGURE lockstep_latency_cycles %0d", lockstep_worst);
  endtask

  // -----------------------------------------------------------------------
  // Adder vectors through the slice, and a long chunk
  // -----------------------------------------------------------------------

  typedef logic [15:0] special_list_t[$];

  logic [15:0] vector_a[2][$];
  logic [15:0] vector_b[2][$];

  // Read the adder vectors by format
  task automatic read_vectors(string path);
    int file;
    string text;
    logic [15:0] format;
    logic [15:0] a;
    logic [15:0] b;
    logic [15:0] expected;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while ($fgets(text, file) != 0) begin
      if (text.len() < 4 || text.substr(0, 1) == "//")
        continue;
      if ($sscanf(text, "%h %h %h %h", format, a, b, expected) != 4)
        continue;
      vector_a[format[0]].push_back(a);
      vector_b[format[0]].push_back(b);
    end
    $fclose(file);
  endtask

  // Signed zeros, subnormals, the ends of the normal range, infinities and NaNs
  function automatic logic [15:0] special_pattern(bit sign, int exponent, int fraction, bit bf16);
    return {sign, 15'((longint'(exponent) << fraction_bits(bf16)) | longint'(fraction))};
  endfunction

  function automatic special_list_t special_values(bit bf16);
    special_list_t values;
    int top;
    int fraction_top;
    int quiet;
    int bias;
    top = exponent_max(bf16);
    bias = exponent_bias(bf16);
    fraction_top = (1 << fraction_bits(bf16)) - 1;
    quiet = 1 << (fraction_bits(bf16) - 1);
    for (int sign = 0; sign < 2; sign++) begin
      values.push_back(special_pattern(sign, 0, 0, bf16));
      values.push_back(special_pattern(sign, 0, 1, bf16));
      values.push_back(special_pattern(sign, 0, 3, bf16));
      values.push_back(special_pattern(sign, 0, quiet, bf16));
      values.push_back(special_pattern(sign, 0, fraction_top, bf16));
      values.push_back(special_pattern(sign, 1, 0, bf16));
      values.push_back(special_pattern(sign, 1, fraction_top, bf16));
      values.push_back(special_pattern(sign, bias, 0, bf16));
      values.push_back(special_pattern(sign, bias, 1, bf16));
      values.push_back(special_pattern(sign, bias - 1, fraction_top, bf16));
      values.push_back(special_pattern(sign, top - 1, fraction_top - 1, bf16));
      values.push_back(special_pattern(sign, top - 1, fraction_top, bf16));
      values.push_back(special_pattern(sign, top, 0, bf16));
      values.push_back(special_pattern(sign, top, quiet | 1, bf16));
    end
    return values;
  endfunction

  task automatic test_arith();
    logic [63:0] header;
    logic [127:0] line_a;
    logic [127:0] line_b;
    longint base;
    int pairs;
    int chunks;
    int index;
    int frames;
    int excess;
    logic [15:0] specials[$];
    logic [63:0] long_chunk[8];

    apply_reset(4, 4096);

    // Each chunk sums a then b, which is the vector's own sum since -0 + a = a
    read_vectors("tests/cases/fp_add_vectors.hex");
    for (int bf16 = 0; bf16 < 2; bf16++) begin
      pairs = vector_a[bf16].size();
      chunks = (pairs + 511) / 512;
      phase($sformatf("%0d %s vector pairs in %0d chunks", pairs, bf16 ? "BF16" : "FP16", chunks));
      if (pairs == 0)
        continue;
      frames = model.frames_done;
      base = cycle + 12;
      for (int c = 0; c < chunks; c++) begin
        header = make_header(16'h8000 + 16'(bf16), 16'(c), 8'd2, bf16);
        send_descriptor(descriptor_for(header), base + 128 * c - 8);
        for (int line = 0; line < 64; line++) begin
          for (int lane = 0; lane < 8; lane++) begin
            index = (512 * c + 8 * line + lane) % pairs;
            line_a[16*lane +: 16] = vector_a[bf16][index];
            line_b[16*lane +: 16] = vector_b[bf16][index];
          end
          plan_beat(beat_of(2'((2 * c) % 4), line_a, line == 0, line == 63, header), base + 128 * c + line);
          plan_beat(beat_of(2'((2 * c + 1) % 4), line_b, line == 0, line == 63, header), base + 128 * c + 64 + line);
        end
      end
      commit_schedule();
      wait_quiet(128 * chunks + 2000, "adder vectors");
      if (model.frames_done - frames != chunks)
        fail($sformatf("%0d vector chunks drained, expected %0d", model.frames_done - frames, chunks));
    end

    // Every pair of special values in every lane
    for (int bf16 = 0; bf16 < 2; bf16++) begin
      specials = special_values(bf16);
      pairs = specials.size() * specials.size();
      chunks = (pairs + 63) / 64;
      phase($sformatf("%0d %s special pairs in every lane, %0d chunks", pairs, bf16 ? "BF16" : "FP16", chunks));
      base = cycle + 12;
      for (int c = 0; c < chunks; c++) begin
        header = make_header(16'h8200 + 16'(bf16), 16'(c), 8'd2, bf16);
        send_descriptor(descriptor_for(header), base + 128 * c - 8);
        for (int line = 0; line < 64; line++) begin
          for (int lane = 0; lane < 8; lane++) begin
            index = (64 * c + line + lane * (pairs / 8)) % pairs;
            line_a[16*lane +: 16] = specials[index / specials.size()];
            line_b[16*lane +: 16] = specials[index % specials.size()];
          end
          plan_beat(beat_of(2'((2 * c) % 4), line_a, line == 0, line == 63, header), base + 128 * c + line);
          plan_beat(beat_of(2'((2 * c + 1) % 4), line_b, line == 0, line == 63, header), base + 128 * c + 64 + line);
        end
      end
      commit_schedule();
      wait_quiet(128 * chunks + 2000, "special pairs");
    end

    // Adder corner cases, drawn afresh for every lane
    for (int bf16 = 0; bf16 < 2; bf16++) begin
      phase($sformatf("%s hard pairs in every lane, 16 chunks", bf16 ? "BF16" : "FP16"));
      base = cycle + 12;
      for (int c = 0; c < 16; c++) begin
        header = make_header(16'h8400 + 16'(bf16), 16'(c), 8'd2, bf16);
        send_descriptor(descriptor_for(header), base + 128 * c - 8);
        for (int line = 0; line < 64; line++) begin
          for (int lane = 0; lane < 8; lane++)
            hard_pair(random, bf16, line_a[16*lane +: 16], line_b[16*lane +: 16]);
          plan_beat(beat_of(2'((2 * c) % 4), line_a, line == 0, line == 63, header), base + 128 * c + line);
          plan_beat(beat_of(2'((2 * c + 1) % 4), line_b, line == 0, line == 63, header), base + 128 * c + 64 + line);
        end
      end
      commit_schedule();
      wait_quiet(128 * 16 + 2000, "hard pairs");
    end

    // Sixty-five contributions and one too many, in every slot. Two flows
    // alternate on a chunk, half a contribution apart, so each contribution
    // starts while the one before is still under way.
    phase("chunks of 65 contributions in every slot");
    set_timeout(60000);
    excess = model.report_counts[KindExcess];
    for (int i = 0; i < 8; i++) begin
      long_chunk[i] = make_header(16'h8300, 16'(i), 8'd65, i % 2);
      send_descriptor(descriptor_for(long_chunk[i]));
    end
    wait_cd_drained(100, "long chunk descriptors");
    for (int pair = 0; pair < 4; pair++) begin
      base = cycle + 2;
      for (int j = 0; j < 4; j++) begin
        header = long_chunk[2 * pair + j / 2];
        for (int n = 32 * (j % 2); n < 32 * (j % 2) + 33 * 64; n++)
          plan_beat(beat_of(2'(j), random_line(random, header[40], 0), (n - 32 * (j % 2)) % 64 == 0,
                            (n - 32 * (j % 2)) % 64 == 63, header),
                    base + 4 * (n + j) + (n % 4));
      end
      commit_schedule();
      wait_rx_drained(12000, "long chunks");
      phase($sformatf("chunks in slots %0d and %0d done", allocation_order[2 * pair], allocation_order[2 * pair + 1]));
    end
    wait_quiet(2000, "long chunks");
    if (model.report_counts[KindExcess] - excess != 8)
      fail($sformatf("%0d excess reports, expected 8", model.report_counts[KindExcess] - excess));
    set_timeout(4096);

    // Two hundred contributions to one chunk, then one too many
    phase("chunk of 200 contributions and an excess one");
    header = make_header(16'h8100, 16'd0, 8'd200, 0);
    send_descriptor(descriptor_for(header));
    base = cycle + 8;
    for (int j = 0; j < 4; j++)
      for (int n = 0; n < 64 * (j == 0 ? 51 : 50); n++)
        plan_beat(beat_of(2'(j), spacing_line(j, n % 64, 0), n % 64 == 0, n % 64 == 63, header),
                  base + 4 * (n + j) + (n % 4));
    commit_schedule();
    wait_quiet(16000, "long chunk");
    if (model.report_counts[KindExcess] != 9)
      fail($sformatf("%0d excess reports, expected 9", model.report_counts[KindExcess]));
  endtask

  // -----------------------------------------------------------------------
  // Window of eight chunks
  // -----------------------------------------------------------------------

  task automatic test_window();
    logic [63:0] peer[10];
    longint base;
    int joins;
    int timeouts;
    int frames;
    int frames_before;
    int failures;
    int gap;
    int opens;
    int noslots;
    logic [63:0] victim;

    apply_reset(4, 8192);

    // Local descriptors ahead: eight take slots, the ninth waits in the register
    phase("descriptors for chunks 0 to 9, slots for eight");
    for (int i = 0; i < 10; i++) begin
      peer[i] = make_header(16'h3001, 16'(i), 8'd2, i % 2);
      send_descriptor(descriptor_for(peer[i]));
    end
    wait_cycles(60);
    if (cd_out_count != 8 || !model.cd_waiting)
      fail($sformatf("%0d descriptors passed, expected 8 and the ninth waiting", cd_out_count));

    // Peers nine chunks ahead of the local node: the ninth finds no slot
    phase("peers send chunks 0 to 8, ninth is a no-slot drop");
    base = cycle + 2;
    for (int i = 0; i < 9; i++)
      plan_contribution(2'(i % 4), peer[i], base + 64 * i, 1);
    commit_schedule();
    wait_rx_drained(2000, "peers");
    wait_cycles(20);
    if (model.report_counts[KindNoSlot] != 1)
      fail($sformatf("%0d no-slot reports, expected one", model.report_counts[KindNoSlot]));
    if (model.frames_done != 0 || cd_out_count != 8)
      fail("a chunk drained or a descriptor passed before the local contributions");

    // Complete the eight with local contributions, moving the window on
    phase("local contributions for chunks 0 to 7");
    base = cycle + 2;
    for (int i = 0; i < 8; i++)
      plan_contribution(2'((i + 1) % 4), peer[i], base + 64 * i, 1);
    commit_schedule();
    wait_rx_drained(2000, "local");
    wait_cd_drained(2000, "descriptors 8 and 9");

    // The ninth chunk again, now inside the window, and the tenth
    phase("chunk 8 resent inside the window, chunk 9");
    base = cycle + 2;
    plan_contribution(2'd0, peer[8], base, 1);
    plan_contribution(2'd1, peer[8], base + 64, 1);
    plan_contribution(2'd2, peer[9], base + 128, 1);
    plan_contribution(2'd3, peer[9], base + 192, 1);
    commit_schedule();
    wait_quiet(4000, "window");
    if (model.frames_done != 10)
      fail($sformatf("%0d chunks drained, expected 10", model.frames_done));

    // Peers open all eight slots before the local descriptors arrive
    phase("peers open eight slots before the descriptors");
    base = cycle + 2;
    for (int i = 0; i < 8; i++) begin
      peer[i] = make_header(16'h3002, 16'(i), 8'd3, i % 2);
      plan_contribution(2'(i % 4), peer[i], base + 64 * i, 1);
    end
    commit_schedule();
    wait_rx_drained(2000, "first peers");
    wait_cycles(20);

    // Every descriptor joins its slot and passes at once
    joins = model.report_counts[KindJoin];
    cd_wait_max = 0;
    cd_through_max = 0;
    for (int i = 0; i < 8; i++)
      send_descriptor(descriptor_for(peer[i]));
    wait_cd_drained(100, "descriptors of opened chunks");
    wait_cycles(30);
    phase($sformatf("descriptors: longest wait at cd_in %0d, cd_in to cd_out %0d cycles", cd_wait_max, cd_through_max));
    if (cd_wait_max > 2 || cd_through_max > 8)
      fail($sformatf("descriptors held: wait %0d, through %0d", cd_wait_max, cd_through_max));
    if (model.report_counts[KindJoin] - joins != 8)
      fail($sformatf("%0d join reports, expected 8", model.report_counts[KindJoin] - joins));

    // Second peers and the local node complete them
    phase("second peers and local contributions");
    base = cycle + 2;
    for (int i = 0; i < 8; i++) begin
      plan_contribution(2'((i + 1) % 4), peer[i], base + 128 * i, 2);
      plan_contribution(2'((i + 2) % 4), peer[i], base + 128 * i + 1, 2);
    end
    commit_schedule();
    wait_quiet(6000, "opened by peers");
    if (model.frames_done != 18)
      fail($sformatf("%0d chunks drained, expected 18", model.frames_done));

    // Every slot times out, taken by a descriptor alone, then by one contribution of two
    phase("every slot times out after its descriptor");
    timeouts = model.report_counts[KindTimeout];
    set_timeout(700);
    for (int i = 0; i < 8; i++)
      send_descriptor(make_chunk_descriptor(16'h3003, 16'(i), 8'd2, i % 2, 23'(i)), cycle + 3 * i);
    wait_quiet(3000, "descriptor timeouts");
    phase("every slot times out after one contribution of two");
    set_timeout(1500);
    base = cycle + 2;
    for (int i = 0; i < 8; i++)
      plan_contribution(2'(i % 4), make_header(16'h3004, 16'(i), 8'd2, i % 2), base + 64 * i, 1);
    commit_schedule();
    wait_quiet(4000, "contribution timeouts");
    if (model.report_counts[KindTimeout] - timeouts != 16)
      fail($sformatf("%0d timeout reports, expected 16", model.report_counts[KindTimeout] - timeouts));

    // Descriptors complete slots whose count is reached, in every slot, and
    // further copies join complete and draining slots
    phase("late descriptors complete their slots");
    set_timeout(8192);
    joins = model.report_counts[KindJoin];
    frames_before = model.frames_done;
    tx_low_until = cycle + 100000;
    base = cycle + 2;
    for (int i = 0; i < 8; i++) begin
      peer[i] = make_header(16'h3005, 16'(i), 8'd1, i % 2);
      plan_contribution(2'(i % 4), peer[i], base + 64 * i, 1);
    end
    commit_schedule();
    wait_rx_drained(2000, "complete slots");
    wait_cycles(16);
    if (model.frames_done != frames_before)
      fail("a chunk drained before its descriptor");
    for (int i = 0; i < 8; i++)
      send_descriptor(descriptor_for(peer[i]));
    wait_cd_drained(100, "late descriptors");
    wait_cycles(8);
    for (int i = 0; i < 8; i++)
      send_descriptor(descriptor_for(peer[i]));
    wait_cd_drained(100, "second descriptors");
    tx_low_until = 0;
    tx_ready_percent = 40;
    frames = model.frames_done;
    while (model.frames_done < frames + 8) begin
      @(posedge core_clk);
      if (tx_frame_beats == 20 && tx_valid && tx_ready && !cd_presented && cd_queue.size() == 0)
        send_descriptor(descriptor_for(model.drain_queue[0].header));
    end
    tx_ready_percent = 100;
    wait_quiet(2000, "late descriptors");
    if (model.report_counts[KindJoin] - joins < 20)
      fail($sformatf("%0d join reports, expected at least 20", model.report_counts[KindJoin] - joins));

    // A waiting descriptor takes a slot freed by a failure while the last summed
    // beat of the broken contribution is still in flight, one to three cycles
    // ahead of the beat that breaks it. Its own chunk must not see that beat.
    for (int position = 0; position < 24; position++) begin
      gap = 1 + position / 8;
      if (position % 8 == 0)
        phase($sformatf("waiting descriptor takes a failed slot, last beat %0d cycles ahead of the break", gap));
      for (int i = 0; i < 8; i++) begin
        peer[i] = make_header(16'h3100 + 16'(position), 16'(i), (i == position % 8) ? 8'd2 : 8'd1, i % 2);
        send_descriptor(descriptor_for(peer[i]));
      end
      peer[8] = make_header(16'h3100 + 16'(position), 16'd8, 8'd1, position % 2);
      send_descriptor(descriptor_for(peer[8]));
      wait_cd_drained(100, "nine descriptors");
      wait_cycles(4);
      if (!model.cd_waiting)
        fail("ninth descriptor does not wait");
      victim = peer[position % 8];
      base = cycle + 2;
      plan_contribution(2'd1, victim, base, 1, 0, 5);
      plan_contribution(2'd0, victim, base + 10, 1, 0, 10);
      plan_beat(beat_of(2'd0, random_line(random, victim[40], 1), 0, 0, victim), base + 30);
      plan_beat(beat_of(2'd0, random_line(random, victim[40], 1), 0, 1, victim), base + 30 + gap);
      failures = model.report_counts[KindFailed];
      commit_schedule();
      while (model.cd_waiting || model.cd_forward.size() != 0)
        @(posedge core_clk);
      plan_contribution(2'd2, peer[8], cycle + 2, 1);
      commit_schedule();
      wait_report(KindFailed, 200, "broken chunk", failures);
      wait_cycles(4);
      base = cycle + 2;
      plan_contribution(2'd1, victim, base, 1, 6, 63);
      for (int i = 0, n = 0; i < 8; i++)
        if (i != position % 8) begin
          plan_contribution(2'(n % 2 == 0 ? 0 : 3), peer[i], base + 70 + 64 * n, 1);
          n++;
        end
      commit_schedule();
      wait_quiet(3000, "failed slot reused");
    end

    // A chunk whose slot timed out never drains, so it stays in the window. A late
    // peer contribution takes its freed slot again, the local node opens the next
    // seven chunks, and a peer contribution for the chunk after them finds no slot.
    phase("late peer retakes a timed-out slot, the next chunk finds no slot");
    set_timeout(1500);
    timeouts = model.report_counts[KindTimeout];
    opens = model.report_counts[KindOpen];
    noslots = model.report_counts[KindNoSlot];
    for (int i = 0; i < 9; i++)
      peer[i] = make_header(16'h3200, 16'(i), (i == 0) ? 8'd2 : 8'd1, i % 2);
    send_descriptor(descriptor_for(peer[0]));
    wait_report(KindTimeout, 1600, "chunk 0 without contributions", timeouts);
    wait_cycles(4);
    plan_contribution(2'd0, peer[0], cycle + 2, 1);
    commit_schedule();
    wait_rx_drained(200, "late peer");
    wait_cycles(12);
    if (model.report_counts[KindOpen] - opens != 1)
      fail("the late peer contribution did not open a slot");
    for (int i = 1; i < 8; i++)
      send_descriptor(descriptor_for(peer[i]));
    wait_cd_drained(100, "descriptors of chunks 1 to 7");
    wait_cycles(8);
    if (model.free_slots() != 0 || model.cd_waiting)
      fail($sformatf("expected all eight slots taken:%s", model.state_text()));
    plan_contribution(2'd1, peer[8], cycle + 2, 1);
    commit_schedule();
    wait_rx_drained(200, "chunk 8");
    wait_cycles(20);
    if (model.report_counts[KindNoSlot] - noslots != 1)
      fail($sformatf("%0d no-slot reports for chunk 8, expected one", model.report_counts[KindNoSlot] - noslots));

    // Complete chunks 1 to 7. The late contribution's slot times out in turn.
    base = cycle + 2;
    for (int i = 1; i < 8; i++)
      plan_contribution(2'(i % 4), peer[i], base + 64 * (i - 1), 1);
    commit_schedule();
    wait_quiet(4000, "window after the late peer");
    if (model.report_counts[KindTimeout] - timeouts != 2)
      fail($sformatf("%0d timeout reports, expected 2", model.report_counts[KindTimeout] - timeouts));
  endtask

  // -----------------------------------------------------------------------
  // Header checks and framing
  // -----------------------------------------------------------------------


  // Take the slots ahead of position in the allocation order with descriptors,
  // so that the next chunk opened lands in allocation_order[position]
  task automatic hold_slots_before(int position, logic [15:0] collective);
    placeholders.delete();
    for (int i = 0; i < position; i++) begin
      placeholders.push_back(make_header(collective, 16'(i), 8'd1, i % 2));
      send_descriptor(descriptor_for(placeholders[i]));
    end
    wait_cd_drained(100, "placeholder descriptors");
    wait_cycles(4);
  endtask

  task automatic release_held_slots();
    longint base;
    base = cycle + 2;
    foreach (placeholders[i])
      plan_contribution(2'(i % 4), placeholders[i], base + 64 * i, 1);
    commit_schedule();
    placeholders.delete();
  endtask

  // Header checks and framing breaks on fresh chunks of one collective
  task automatic framing_cases(logic [15:0] collective);
    logic [63:0] header;
    logic [63:0] other;
    longint base;
    int excess;
    int framing;
    int held_cycles;

    // Headers that fail their check, then the good copy
    phase("bad CRC, zero count, reserved bit");
    header = make_header(collective, 16'd0, 8'd1, 0);
    send_descriptor(descriptor_for(header));
    wait_cd_drained(100, "descriptor");
    base = cycle + 2;
    plan_contribution(2'd0, header ^ (64'd1 << 60), base, 1);
    plan_contribution(2'd1, fresh_crc({header[63:40], 8'd0, header[31:0]}), base + 64, 1);
    plan_contribution(2'd2, fresh_crc(header | (64'd1 << 47)), base + 128, 1);
    plan_contribution(2'd3, header, base + 192, 1);
    commit_schedule();
    wait_quiet(2000, "bad headers");

    // The same failed checks on chunks that have no slot
    header = make_header(collective, 16'd27, 8'd1, 1);
    base = cycle + 2;
    plan_contribution(2'd0, header ^ (64'd1 << 58), base, 1);
    plan_contribution(2'd1, fresh_crc({header[63:40], 8'd0, header[31:0]}), base + 64, 1);
    plan_contribution(2'd2, fresh_crc(header | (64'd1 << 52)), base + 128, 1);
    commit_schedule();
    wait_quiet(2000, "bad headers without a slot");

    // Headers that disagree with their slot
    phase("format and count disagree with the slot");
    header = make_header(collective, 16'd1, 8'd2, 0);
    send_descriptor(descriptor_for(header));
    wait_cd_drained(100, "descriptor");
    base = cycle + 2;
    plan_contribution(2'd0, make_header(collective, 16'd1, 8'd2, 1), base, 1);
    plan_contribution(2'd1, make_header(collective, 16'd1, 8'd3, 0), base + 64, 1);
    plan_contribution(2'd2, header, base + 128, 2);
    plan_contribution(2'd3, header, base + 129, 2);
    commit_schedule();
    wait_quiet(2000, "disagreeing headers");

    // A descriptor and the first beat of a new chunk reach the slice a few cycles
    // apart. Taken on the same edge, their order rests on the lookup cycle, which
    // the ports do not show, so that case is left out.
    phase("descriptor and contribution of a new chunk meet");
    for (int offset = -3; offset <= 3; offset++) begin
      if (offset == 0)
        continue;
      header = make_header(collective, 16'(20 + offset + 3), 8'd2, offset % 2 != 0);
      base = cycle + 8;
      plan_contribution(2'd0, header, base, 1);
      plan_contribution(2'd1, header, base + 70, 1);
      send_descriptor(descriptor_for(header), base + offset);
      commit_schedule();
      wait_quiet(2000, "descriptor meets contribution");
    end

    // Beats on an idle flow
    phase("beats on an idle flow");
    framing = model.report_counts[KindFraming];
    base = cycle + 2;
    for (int k = 0; k < 5; k++)
      plan_beat(beat_of(2'd2, random_line(random, 0, 1), 0, k == 4, 64'd0), base + k);
    plan_beat(beat_of(2'd2, random_line(random, 0, 1), 0, 1, 64'd0), base + 10);
    commit_schedule();
    wait_quiet(500, "idle flow");
    if (model.report_counts[KindFraming] - framing != 2)
      fail($sformatf("%0d framing reports, expected 2", model.report_counts[KindFraming] - framing));

    // More contributions than the count: while collecting and once complete
    phase("excess contributions");
    excess = model.report_counts[KindExcess];
    header = make_header(collective, 16'd2, 8'd2, 1);
    send_descriptor(descriptor_for(header));
    base = cycle + 8;
    plan_contribution(2'd0, header, base, 3);
    plan_contribution(2'd1, header, base + 1, 3);
    plan_contribution(2'd2, header, base + 20, 3);
    commit_schedule();
    tx_low_until = cycle + 1000;
    wait_cycles(300);
    base = cycle + 2;
    plan_contribution(2'd3, header, base, 1);
    commit_schedule();
    wait_quiet(2000, "excess");

    // An excess contribution while the last one of counts 3 to 6 is still under way
    for (int count = 3; count <= 6; count++) begin
      phase($sformatf("excess contribution, count %0d", count));
      header = make_header(collective, 16'(count), 8'(count), count % 2);
      send_descriptor(descriptor_for(header));
      base = cycle + 8;
      for (int i = 0; i < count; i++) begin
        if (i < 3 || (count > 4 && i == 3))
          plan_contribution(2'(i), header, base + i, 4);
        else if (i == 3)
          plan_contribution(2'd3, header, base + 200, 2);
        else
          plan_contribution(2'(i - 4), header, base + 300 + 2 * (i - 4), 2);
      end
      plan_contribution((count == 4) ? 2'd2 : 2'd3, header, (count == 3) ? base + 100 : base + 310, 2);
      commit_schedule();
      wait_quiet(3000, "excess by count");
    end
    if (model.report_counts[KindExcess] - excess != 6)
      fail($sformatf("%0d excess reports, expected 6", model.report_counts[KindExcess] - excess));

    // Cut off after 30 beats by a new rx_sop, then sent again in full, then
    // the descriptor and both contributions again once the failed slot is free
    phase("contribution cut after 30 beats and resent");
    header = make_header(collective, 16'd7, 8'd2, 0);
    send_descriptor(descriptor_for(header));
    wait_cd_drained(100, "descriptor");
    base = cycle + 2;
    plan_contribution(2'd0, header, base, 1, 0, 29);
    plan_contribution(2'd0, header, base + 30, 1);
    plan_contribution(2'd1, header, base + 200, 2);
    plan_contribution(2'd2, header, base + 201, 2);
    send_descriptor(descriptor_for(header), base + 150);
    commit_schedule();
    wait_quiet(2000, "cut contribution");

    // rx_eop on beat 50, then the flow carries another chunk
    phase("rx_eop on beat 50");
    header = make_header(collective, 16'd8, 8'd1, 1);
    base = cycle + 2;
    for (int k = 0; k <= 50; k++)
      plan_beat(beat_of(2'd1, random_line(random, 1, 1), k == 0, k == 50, header), base + k);
    plan_contribution(2'd1, make_header(collective, 16'd9, 8'd1, 1), base + 150, 1);
    send_descriptor(descriptor_for(make_header(collective, 16'd9, 8'd1, 1)), base + 120);
    commit_schedule();
    wait_quiet(2000, "early eop");

    // A 64th beat without rx_eop: the flow discards up to the eop
    phase("64th beat without rx_eop");
    header = make_header(collective, 16'd10, 8'd1, 0);
    base = cycle + 2;
    for (int k = 0; k < 67; k++)
      plan_beat(beat_of(2'd2, random_line(random, 0, 1), k == 0, k == 66, header), base + k);
    plan_beat(beat_of(2'd2, random_line(random, 0, 1), 0, 0, 64'd0), base + 80);
    plan_beat(beat_of(2'd2, random_line(random, 0, 1), 0, 1, 64'd0), base + 81);
    commit_schedule();
    wait_quiet(2000, "missing eop");

    // One-beat contributions: harmless on an idle flow, a break on an open one
    phase("rx_sop with rx_eop on one beat");
    header = make_header(collective, 16'd11, 8'd2, 1);
    send_descriptor(descriptor_for(header));
    base = cycle + 8;
    plan_contribution(2'd0, header, base, 2);
    plan_contribution(2'd1, header, base + 1, 2);
    plan_beat(beat_of(2'd3, random_line(random, 1, 1), 1, 1, header), base + 61);
    other = make_header(collective, 16'd12, 8'd1, 0);
    plan_contribution(2'd2, other, base + 400, 1, 0, 19);
    plan_beat(beat_of(2'd2, random_line(random, 0, 1), 1, 1, other), base + 420);
    commit_schedule();
    wait_quiet(2000, "one-beat contributions");

    // A failed slot closes the other flow open on it
    phase("failed slot closes its other flow");
    header = make_header(collective, 16'd13, 8'd2, 0);
    base = cycle + 2;
    plan_contribution(2'd0, header, base, 2, 0, 20);
    plan_contribution(2'd1, header, base + 1, 2, 0, 19);
    for (int k = 0; k <= 20; k++)
      schedule[k].beat.eop = (k == 20);
    commit_schedule();
    wait_report(KindFailed, 200, "failed slot");
    wait_cycles(4);
    base = cycle + 2;
    plan_contribution(2'd1, header, base, 1, 20, 63);
    commit_schedule();
    wait_quiet(2000, "closed flow");

    // The closed flow's next beat comes before the slot is free, and waits
    phase("closed flow sends before its slot is free");
    header = make_header(collective, 16'd15, 8'd2, 1);
    base = cycle + 2;
    plan_contribution(2'd0, header, base, 2, 0, 20);
    plan_contribution(2'd1, header, base + 1, 2, 0, 63);
    for (int k = 0; k <= 20; k++)
      schedule[k].beat.eop = (k == 20);
    commit_schedule();
    wait_quiet(2000, "closed flow at once");

    // A closed flow goes straight on with a new contribution
    phase("closed flow starts a new contribution");
    header = make_header(collective, 16'd16, 8'd2, 0);
    other = make_header(collective, 16'd17, 8'd1, 1);
    send_descriptor(descriptor_for(other));
    base = cycle + 8;
    plan_contribution(2'd2, header, base, 2, 0, 30);
    plan_contribution(2'd3, header, base + 1, 2, 0, 30);
    for (int k = 0; k <= 30; k++)
      schedule[k].beat.eop = (k == 30);
    plan_contribution(2'd3, other, base + 63, 1);
    commit_schedule();
    wait_quiet(2000, "closed flow, new contribution");

    // A descriptor that disagrees with the slot that peers opened fails it.
    // The flows pause around the lookup, whose cycle the ports do not show.
    phase("descriptor disagrees with the slot");
    header = make_header(collective, 16'd18, 8'd2, 0);
    base = cycle + 2;
    plan_contribution(2'd0, header, base, 2, 0, 9);
    plan_contribution(2'd1, header, base + 1, 2, 0, 9);
    plan_contribution(2'd0, header, base + 80, 2, 10, 63);
    plan_contribution(2'd1, header, base + 81, 2, 10, 63);
    commit_schedule();
    send_descriptor(make_chunk_descriptor(collective, 16'd18, 8'd3, 0, 23'd5), base + 40);
    wait_quiet(2000, "disagreeing descriptor");

    // Stray beats every cycle and joining descriptors: more than one report a cycle.
    // The stray beats carry rx_eop alone, because a stream of rx_sop holds back
    // the descriptor lookup.
    phase("report queue under pressure");
    header = make_header(collective, 16'd14, 8'd1, 0);
    send_descriptor(descriptor_for(header));
    wait_cd_drained(100, "descriptor");
    wait_cycles(4);
    base = cycle + 2;
    held_cycles = 0;
    for (int k = 0; k < 240; k++)
      plan_beat(beat_of(2'(k % 4), random_line(random, 0, 1), 0, 1, 64'd0), base + k);
    plan_contribution(2'd0, header, base + 300, 1);
    commit_schedule();
    for (int i = 0; i < 60; i++)
      send_descriptor(descriptor_for(header), base + 2 * i);
    while (rx_busy()) begin
      @(posedge core_clk);
      if (rx_valid && !rx_ready)
        held_cycles++;
    end
    wait_quiet(2000, "report pressure");
    phase($sformatf("rx held by the report queue for %0d cycles", held_cycles));
  endtask

  // With a slot timeout of two cycles a slot times out while the write of its
  // only beat is still on its way, and it is not free until that write lands.
  // A header for its key in that time is an excess drop. One flow opens chunks
  // on consecutive cycles, each cutting the one before, so the last lands in
  // each slot of the allocation order in turn.
  task automatic timed_out_lookups();
    logic [63:0] header[8];
    longint base;
    int excess;
    int early_writes;

    set_timeout(2);
    early_writes = 0;
    for (int i = 0; i < 7; i++)
      early_writes += model.latency_counts[i];
    for (int opened = 1; opened <= 8; opened++) begin
      phase($sformatf("header meets timed-out slot %0d before its write lands", allocation_order[opened - 1]));
      excess = model.report_counts[KindExcess];
      base = cycle + 2;
      for (int i = 0; i < opened; i++) begin
        header[i] = make_header(16'h4A00 + 16'(opened), 16'(i), 8'd2, i % 2);
        plan_beat(beat_of(2'd0, random_line(random, header[i][40], 1), 1, 0, header[i]), base + i);
      end

      // The timeout falls at most six cycles after the last beat, and its write
      // lands eight cycles after it
      plan_beat(beat_of(2'd1, random_line(random, 0, 1), 1, 0, header[opened - 1]), base + opened + 5);
      plan_beat(beat_of(2'd1, random_line(random, 0, 1), 0, 1, 64'd0), base + opened + 40);
      plan_beat(beat_of(2'd0, random_line(random, 0, 1), 0, 1, 64'd0), base + opened + 41);
      commit_schedule();
      wait_quiet(500, "timed-out lookup");
      if (model.report_counts[KindExcess] - excess != 1)
        fail($sformatf("%0d excess reports for the header, expected one", model.report_counts[KindExcess] - excess));
    end
    for (int i = 0; i < 7; i++)
      early_writes -= model.latency_counts[i];
    if (early_writes != 0)
      fail($sformatf("%0d staging writes came sooner than 7 cycles, so the case tests nothing", -early_writes));
  endtask

  task automatic test_framing();
    logic [63:0] header;
    logic [63:0] other;
    longint base;
    int frames;

    apply_reset(4, 400);

    // A flow resumes after its slot timed out and went to another chunk
    phase("flow resumes into a reused slot");
    header = make_header(16'h4009, 16'd10, 8'd2, 1);
    other = make_header(16'h4009, 16'd11, 8'd1, 1);
    frames = model.frames_done;
    base = cycle + 2;
    plan_contribution(2'd0, header, base, 1, 0, 19);
    commit_schedule();
    wait_report(KindTimeout, 600, "silent flow");
    wait_cycles(4);
    send_descriptor(descriptor_for(other));
    base = cycle + 8;
    plan_contribution(2'd1, other, base, 2);
    plan_contribution(2'd0, header, base + 3, 2, 20, 63);
    commit_schedule();
    wait_quiet(2000, "reused slot");
    if (model.report_counts[KindClosed] != 1 || model.frames_done != frames + 1)
      fail("resumed flow: expected one closed report and the new chunk drained");

    timed_out_lookups();

    // The other cases, starting in each slot in turn. The later cases in the
    // allocation order leave one or two slots free, so no case opens a second
    // chunk before the first has drained.
    set_timeout(30000);
    for (int position = 0; position < 8; position++) begin
      phase($sformatf("framing cases from slot %0d", allocation_order[position]));
      hold_slots_before(position, 16'h4F00 + 16'(position));
      framing_cases(16'h4100 + 16'(position));
      release_held_slots();
      wait_quiet(2000, "placeholders");
    end

    failed_beside_stream();
  endtask

  // A slot that fails while the next slot in the allocation order takes a beat
  // in every cycle must still be freed, with its failed report, once its own
  // writes have landed. The stream keeps the pipeline full of the other slot
  // for 64 cycles, longer than the report may take.
  task automatic failed_beside_stream();
    logic [63:0] stream;
    logic [63:0] broken;
    logic [15:0] collective;
    longint base;
    int failures;

    for (int position = 0; position < 7; position++) begin
      for (int stream_first = 0; stream_first < 2; stream_first++) begin
        collective = 16'h4C00 + 16'(2 * position + stream_first);
        stream = make_header(collective, 16'd0, 8'd1, position % 2);
        broken = make_header(collective, 16'd1, 8'd2, stream_first);
        phase($sformatf("slot %0d fails while slot %0d streams", allocation_order[position + (stream_first ? 1 : 0)],
                        allocation_order[position + (stream_first ? 0 : 1)]));
        hold_slots_before(position, 16'h4D00 + 16'(2 * position + stream_first));
        failures = model.report_counts[KindFailed];

        // Open both chunks in the chosen order, then break one on its sixth beat
        base = cycle + 2;
        if (stream_first) begin
          plan_contribution(2'd0, stream, base, 1, 0, 0);
          plan_contribution(2'd1, broken, base + 1, 1, 0, 4);
          plan_beat(beat_of(2'd1, random_line(random, broken[40], 1), 0, 1, broken), base + 6);
          plan_contribution(2'd0, stream, base + 7, 1, 1, 63);
        end else begin
          plan_contribution(2'd1, broken, base, 1, 0, 4);
          plan_beat(beat_of(2'd1, random_line(random, broken[40], 1), 0, 1, broken), base + 5);
          plan_contribution(2'd0, stream, base + 6, 1);
        end
        commit_schedule();
        send_descriptor(descriptor_for(stream), base + 30);
        wait_report(KindFailed, 200, "slot failed beside a stream", failures);
        wait_quiet(2000, "stream beside a failed slot");
        release_held_slots();
        wait_quiet(2000, "placeholders");
      end
    end
  endtask

  // -----------------------------------------------------------------------
  // Drain: backpressure, bank sharing, enable
  // -----------------------------------------------------------------------

  // Leave a complete chunk in one slot, with the lower banks half taken, then
  // open a chunk at full rate. The new chunk belongs in another bank, so the
  // complete one drains at once. In its own bank the drain would wait.
  task automatic check_allocation(int target);
    int order[8];
    logic [63:0] header[8];
    logic [63:0] fresh;
    bit keep[8];
    int waiting_slot;
    int expected_slot;
    int frames;
    int flow;
    longint base;
    longint start;

    order = '{0, 2, 4, 6, 1, 3, 5, 7};
    phase($sformatf("allocation with a complete chunk in slot %0d", target));
    for (int i = 0; i < 8; i++) begin
      header[i] = make_header(16'h5100 + 16'(target), 16'(i), 8'd1, i % 2);
      send_descriptor(descriptor_for(header[i]));
      keep[i] = order[i] == target || (order[i] % 2 == 0 && order[i] / 2 < target / 2);
      if (order[i] == target)
        waiting_slot = i;
    end
    wait_cd_drained(100, "allocation descriptors");
    wait_cycles(4);

    // Drain every chunk but the kept ones
    base = cycle + 2;
    flow = 0;
    for (int i = 0; i < 8; i++)
      if (!keep[i]) begin
        plan_contribution(2'(flow % 4), header[i], base + 64 * flow, 1);
        flow++;
      end
    commit_schedule();
    wait_rx_drained(2000, "allocation fill");
    while (model.drain_queue.size() != 0)
      @(posedge core_clk);

    // Complete the chunk in the target slot, held at tx
    tx_low_until = cycle + 100000;
    plan_contribution(2'd0, header[waiting_slot], cycle + 2, 1);
    commit_schedule();
    wait_rx_drained(200, "allocation target");
    wait_cycles(16);

    // Open a chunk at full rate and release tx
    expected_slot = model.choose_slot();
    fresh = make_header(16'h5180 + 16'(target), 16'd0, 8'd4, 0);
    base = cycle + 2;
    for (int j = 0; j < 4; j++)
      for (int n = 0; n < 64; n++)
        plan_beat(beat_of(2'(j), random_line(random, 0, 1), n == 0, n == 63, fresh), base + 4 * (n + j) + (n % 4));
    commit_schedule();
    while (rx_queue.size() > 250)
      @(posedge core_clk);
    tx_low_until = 0;
    send_descriptor(descriptor_for(fresh));
    frames = model.frames_done;
    start = cycle;
    while (model.frames_done == frames && cycle - start < 400)
      @(posedge core_clk);
    if (cycle - start > 150)
      fail($sformatf("complete slot %0d took %0d cycles to drain beside a new chunk, which belongs in slot %0d",
                     target, cycle - start, expected_slot));

    // Complete the kept chunks
    base = cycle + 300;
    flow = 0;
    for (int i = 0; i < 8; i++)
      if (keep[i] && i != waiting_slot) begin
        plan_contribution(2'(flow % 4), header[i], base + 64 * flow, 1);
        flow++;
      end
    commit_schedule();
    wait_quiet(3000, "allocation");
  endtask

  // With all eight slots taken, drain one chunk and hold its beat 63 at tx,
  // then take a new chunk's first beat offset edges after beat 63. The slot
  // is freed one edge after beat 63 and a beat is classified one cycle after
  // rx takes it, so the new chunk opens the slot from offset 0 on and finds
  // no slot before.
  task automatic check_slot_freed(int offset);
    logic [63:0] header;
    logic [63:0] fresh;
    longint resume;
    int noslots;
    int opens;
    int done;

    phase($sformatf("first beat of a new chunk %0d edges after beat 63, all slots taken", offset));
    hold_slots_before(7, 16'h5600 + 16'(offset + 4));
    header = make_header(16'h5610 + 16'(offset + 4), 16'd0, 8'd1, 0);
    fresh = make_header(16'h5620 + 16'(offset + 4), 16'd0, 8'd1, 1);
    send_descriptor(descriptor_for(header));
    wait_cd_drained(100, "descriptor of the drained chunk");
    wait_cycles(4);
    if (model.free_slots() != 0)
      fail($sformatf("expected all eight slots taken:%s", model.state_text()));

    // Hold beat 63, then plan the first beat against its release
    tx_stall_after_beats = 63;
    tx_stall_cycles = 30;
    plan_contribution(2'd0, header, cycle + 2, 1);
    commit_schedule();
    while (tx_stall_after_beats >= 0)
      @(posedge core_clk);
    resume = tx_low_until;
    noslots = model.report_counts[KindNoSlot];
    opens = model.report_counts[KindOpen];
    done = model.report_counts[KindDone];
    plan_contribution(2'd1, fresh, resume + offset, 1);
    commit_schedule();

    // Check the edges and the done report
    while (tx_eop_cycle <= resume || rx_sop_cycle <= resume + offset)
      @(posedge core_clk);
    if (tx_eop_cycle != resume + 1 || rx_sop_cycle != resume + 1 + offset)
      fail($sformatf("beat 63 taken on edge %0d and the first beat on edge %0d, planned %0d and %0d",
                     tx_eop_cycle, rx_sop_cycle, resume + 1, resume + 1 + offset));
    while (model.report_counts[KindDone] == done && cycle - tx_eop_cycle < 40)
      @(posedge core_clk);
    if (cycle - tx_eop_cycle < 3)
      fail($sformatf("done report %0d edges after beat 63, expected 3 or more", cycle - tx_eop_cycle));

    // Check the outcome
    wait_rx_drained(200, "new chunk");
    wait_cycles(20);
    phase($sformatf("first beat %0d edges after beat 63: %0d noslot, %0d open", offset,
                    model.report_counts[KindNoSlot] - noslots, model.report_counts[KindOpen] - opens));
    if (model.report_counts[KindNoSlot] - noslots != ((offset < 0) ? 1 : 0)
        || model.report_counts[KindOpen] - opens != ((offset < 0) ? 0 : 1))
      fail($sformatf("first beat %0d edges after beat 63: expected %s", offset, (offset < 0) ? "noslot" : "open"));

    // Complete the opened chunk and the held slots
    if (offset >= 0)
      send_descriptor(descriptor_for(fresh));
    release_held_slots();
    wait_quiet(3000, "freed slot");
  endtask

  task automatic test_drain();
    logic [63:0] header;
    logic [63:0] neighbour;
    logic [63:0] fillers[3];
    longint base;
    int frames;
    int accepted;
    int descriptors;
    int stalls;

    apply_reset(4, 300);
    tx_ready_percent = 100;

    // tx_ready low for twice the timeout in the middle of a frame
    phase("tx_ready low mid-drain for twice the timeout");
    header = make_header(16'h5001, 16'd0, 8'd1, 0);
    tx_stall_after_beats = 20;
    tx_stall_cycles = 600;
    send_descriptor(descriptor_for(header));
    plan_contribution(2'd0, header, cycle + 8, 1);
    commit_schedule();
    wait_quiet(2000, "stalled drain");
    if (model.report_counts[KindStall] != 1)
      fail($sformatf("%0d stall reports, expected 1", model.report_counts[KindStall]));

    // The second frame starts while the first is held, and is held in turn
    phase("tx_ready low in each of two back-to-back frames");
    stalls = model.report_counts[KindStall];
    frames = model.frames_done;
    base = cycle + 8;
    for (int i = 0; i < 2; i++) begin
      header = make_header(16'h5006, 16'(i), 8'd1, i % 2);
      send_descriptor(descriptor_for(header));
      plan_contribution(2'(i), header, base + 64 * i, 1);
    end
    tx_stall_after_beats = 20;
    tx_stall_cycles = 600;
    commit_schedule();
    while (model.frames_done == frames)
      @(posedge core_clk);
    tx_stall_after_beats = 20;
    wait_quiet(2000, "two stalled frames");
    if (model.report_counts[KindStall] - stalls != 2)
      fail($sformatf("%0d stall reports for two held frames, expected 2", model.report_counts[KindStall] - stalls));

    // tx_ready and cd_out_ready toggling
    phase("random tx_ready and cd_out_ready");
    tx_ready_percent = 50;
    cd_out_ready_percent = 60;
    base = cycle + 2;
    for (int i = 0; i < 6; i++) begin
      header = make_header(16'h5002, 16'(i), 8'd2, i % 2);
      send_descriptor(descriptor_for(header), base + 140 * i);
      plan_contribution(2'(i % 4), header, base + 40 + 140 * i, 2);
      plan_contribution(2'((i + 1) % 4), header, base + 41 + 140 * i, 2);
    end
    commit_schedule();
    wait_quiet(4000, "random readies");
    tx_ready_percent = 100;
    cd_out_ready_percent = 100;

    // A complete slot waits while the other slot of its bank takes every read
    phase("complete slot behind its bank neighbour");
    set_timeout(3000);
    header = make_header(16'h5003, 16'd0, 8'd1, 1);
    neighbour = make_header(16'h5003, 16'd1, 8'd4, 0);
    send_descriptor(descriptor_for(header));
    for (int i = 0; i < 3; i++) begin
      fillers[i] = make_header(16'h5003, 16'(2 + i), 8'd1, i % 2);
      send_descriptor(descriptor_for(fillers[i]));
    end
    send_descriptor(descriptor_for(neighbour));
    wait_cd_drained(100, "bank descriptors");
    wait_cycles(10);
    base = cycle + 2;
    plan_contribution(2'd0, header, base, 1);
    for (int j = 0; j < 4; j++)
      for (int n = 0; n < 64; n++)
        plan_beat(beat_of(2'(j), random_line(random, 0, 1), n == 0, n == 63, neighbour),
                  base + 64 + 4 * (n + j) + (n % 4));
    for (int i = 0; i < 3; i++)
      plan_contribution(2'(i), fillers[i], base + 400 + 64 * i, 1);
    commit_schedule();
    wait_quiet(4000, "bank neighbour");

    // The edge on which a drained slot is free
    set_timeout(3000);
    check_slot_freed(-1);
    check_slot_freed(0);

    // Allocation by bank, seen through the drain of a slot that must not share its bank
    set_timeout(4000);
    for (int slot = 0; slot < 8; slot++)
      check_allocation(slot);

    // Disable: no new work is taken, a drain already under way completes
    phase("cfg_enable low during a drain");
    set_timeout(300);
    frames = model.frames_done;
    header = make_header(16'h5004, 16'd0, 8'd1, 0);
    tx_ready_percent = 30;
    send_descriptor(descriptor_for(header));
    plan_contribution(2'd3, header, cycle + 8, 1);
    commit_schedule();
    wait_tx_valid(1000);
    cfg_enable <= 1'b0;
    accepted = int'(rx_accepted);
    descriptors = cd_accepted_count;
    send_descriptor(descriptor_for(make_header(16'h5004, 16'd2, 8'd1, 0)), cycle + 4);
    plan_contribution(2'd1, make_header(16'h5004, 16'd1, 8'd1, 0), cycle + 4, 1);
    commit_schedule();
    wait_cycles(400);
    if (model.frames_done != frames + 1)
      fail("drain did not complete with cfg_enable low");
    if (rx_accepted != longint'(accepted) || cd_accepted_count != descriptors)
      fail("beat or descriptor taken with cfg_enable low");
    cfg_enable <= 1'b1;
    tx_ready_percent = 100;
    wait_cycles(100);
    send_descriptor(descriptor_for(make_header(16'h5004, 16'd1, 8'd1, 0)));
    plan_contribution(2'd2, make_header(16'h5004, 16'd2, 8'd1, 0), cycle + 2, 1);
    commit_schedule();
    wait_quiet(2000, "enable");

    // cd_out held: the input register and the two-entry buffer fill, then stop
    phase("cd_out held low");
    set_timeout(2000);
    cd_out_ready_percent = 0;
    accepted = cd_accepted_count;
    for (int i = 0; i < 5; i++)
      send_descriptor(descriptor_for(make_header(16'h5005, 16'(i), 8'd1, 0)));
    wait_cycles(40);
    if (cd_accepted_count - accepted != 3)
      fail($sformatf("%0d descriptors taken with cd_out held, expected 3", cd_accepted_count - accepted));
    cd_out_ready_percent = 100;
    wait_cd_drained(100, "held descriptors");
    base = cycle + 2;
    for (int i = 0; i < 5; i++)
      plan_contribution(2'(i % 4), make_header(16'h5005, 16'(i), 8'd1, 0), base + 64 * i, 1);
    commit_schedule();
    wait_quiet(3000, "held descriptors");
  endtask

  // -----------------------------------------------------------------------
  // Stream: chunks of one contribution, back to back
  // -----------------------------------------------------------------------

  task automatic test_stream();
    logic [63:0] header;
    longint base;
    longint window_start;
    longint window_end;
    longint beats_in_window;
    int chunks;
    int late;
    int rate;

    apply_reset(4, 4096);
    model.latency_limit = 8;
    chunks = 40;
    late = 3;

    // Send the descriptors of the first three chunks during the third
    // contribution, so that three frames are complete together and the drain
    // stays about two frames behind rx from then on. The lag keeps every
    // draining slot out of the bank that rx is writing.
    phase($sformatf("%0d chunks of one contribution, descriptors of the first %0d late", chunks, late));
    base = cycle + 8;
    for (int i = 0; i < chunks; i++) begin
      header = make_header(16'h5800, 16'(i), 8'd1, i % 2);
      send_descriptor(descriptor_for(header), (i < late) ? base + 64 * (late - 1) + 42 : 0);
      plan_contribution(2'(i % 4), header, base + 64 * i, 1);
    end
    commit_schedule();
    rx_accept_cycles.delete();

    // Check every cycle from the first beat on
    phase("one beat a cycle at rx, every ready high");
    while (cycle < base)
      @(posedge core_clk);
    require_rx_ready = 1;
    require_back_to_back = 1;
    wait_rx_drained(64 * chunks + 2000, "stream");
    require_rx_ready = 0;

    // Rate over the steady part, as in the workload
    window_start = rx_accept_cycles[64];
    window_end = rx_accept_cycles[rx_accept_cycles.size() - 65];
    beats_in_window = rx_accept_cycles.size() - 129;
    rate = int'((1000 * beats_in_window) / (window_end - window_start));
    phase($sformatf("%0d beats accepted, %0d a kilocycle over a steady window of %0d cycles",
                    rx_accept_cycles.size(), rate, window_end - window_start));

    wait_quiet(4000, "stream drain");
    require_back_to_back = 0;
    phase($sformatf("%0d frames drained, %0d of them complete when the frame before ended",
                    model.frames_done, frames_followed));
    if (model.frames_done != chunks)
      fail($sformatf("%0d chunks drained, expected %0d", model.frames_done, chunks));
    if (frames_followed != chunks - 1)
      fail($sformatf("%0d frames found complete at the end of the frame before, expected %0d",
                     frames_followed, chunks - 1));
    if (rate < 1000)
      fail($sformatf("rate %0d beats per 1000 cycles, expected 1000", rate));
  endtask

  // -----------------------------------------------------------------------
  // Reset
  // -----------------------------------------------------------------------

  // Fill all eight slots with fresh chunks and drain them
  task automatic check_after_reset(logic [15:0] collective);
    longint base;
    logic [63:0] header;
    base = cycle + 2;
    for (int i = 0; i < 8; i++) begin
      header = make_header(collective, 16'(i), 8'd1, i % 2);
      send_descriptor(descriptor_for(header));
      plan_contribution(2'(i % 4), header, base + 20 + 64 * i, 1);
    end
    commit_schedule();
    wait_quiet(4000, "after reset");
  endtask

  task automatic run_traffic(int cycles, logic [15:0] collective, int timeout);
    set_timeout(timeout);
    traffic = new(random, model, timeout, 1000, collective);
    traffic_active = 1;
    wait_cycles(cycles);
  endtask

  // Drop the bench's own queues and the random traffic before a reset
  function automatic void abandon_stimulus();
    traffic_active = 0;
    rx_queue.delete();
    schedule.delete();
    cd_queue.delete();
  endfunction

  task automatic wait_tx_valid(int limit);
    longint start;
    start = cycle;
    while (!tx_valid && cycle - start < limit)
      @(posedge core_clk);
  endtask

  // The beat planned before the reset must be taken on the third edge after it
  task automatic check_first_transfer();
    int resets;
    resets = reset_edges;
    while (reset_edges == resets || edges_since_release < 4)
      @(posedge core_clk);
    phase($sformatf("first beat after reset taken on edge %0d after release", release_accept_cycle - first_high_edge + 1));
    if (release_accept_cycle != first_high_edge + 2)
      fail($sformatf("first transfer on edge %0d after reset, expected the third", release_accept_cycle - first_high_edge + 1));
  endtask

  // Reset for one edge while the drain offers a beat: on the edge that would
  // take beat 63, or while tx_ready holds beat 20. No done or stall report may
  // follow, because no beat was taken.
  task automatic check_reset_at_tx(int beats);
    logic [63:0] header;
    int reports;
    int resets;

    phase($sformatf("one-cycle reset with beat %0d offered at tx", beats));
    header = make_header(16'h6400 + 16'(beats), 16'd0, 8'd1, 0);
    tx_stall_after_beats = beats;
    tx_stall_cycles = 40;
    send_descriptor(descriptor_for(header));
    plan_contribution(2'd0, header, cycle + 8, 1);
    commit_schedule();
    while (tx_stall_after_beats >= 0)
      @(posedge core_clk);
    reports = model.reports_seen;
    resets = reset_edges;
    reset_at = (beats == 63) ? tx_low_until : tx_low_until - 20;
    while (reset_edges == resets)
      @(posedge core_clk);
    if (!tx_ready && beats == 63 || tx_ready && beats != 63)
      fail($sformatf("tx_ready %0b on the reset edge with beat %0d offered", tx_ready, beats));
    reset_at = -1;
    wait_cycles(40);
    if (model.reports_seen != reports)
      fail($sformatf("%0d reports after a reset with no beat taken", model.reports_seen - reports));
    tx_low_until = 0;
    wait_quiet(1000, "reset at tx");
  endtask

  task automatic test_reset();
    logic [63:0] header;
    int length;

    apply_reset(4, 1000);

    // Long reset in mid-traffic, with garbage offered while in reset
    phase("reset in mid-traffic, offers held during reset");
    run_traffic(1500, 16'h6001, 1000);
    wait_tx_valid(2000);
    abandon_stimulus();
    header = make_header(16'h6002, 16'd0, 8'd1, 1);
    plan_contribution(2'd1, header, 0, 1);
    commit_schedule();
    send_descriptor(descriptor_for(make_header(16'h6002, 16'd1, 8'd1, 0)));
    reset_garbage = 1;
    reset_request = 6;

    // Offered from the first cycle after reset
    check_first_transfer();
    reset_garbage = 0;
    send_descriptor(descriptor_for(header));
    plan_contribution(2'd2, make_header(16'h6002, 16'd1, 8'd1, 0), cycle + 2, 1);
    commit_schedule();
    wait_quiet(3000, "after long reset");
    check_after_reset(16'h6003);

    // One-cycle resets from random states
    for (int trial = 0; trial < 5; trial++) begin
      length = random.range(200, 1500);
      phase($sformatf("one-cycle reset %0d after %0d cycles of random traffic", trial, length));
      run_traffic(length, 16'h6100 + 16'(trial), 600);
      if (trial % 2 == 1)
        wait_tx_valid(2000);
      abandon_stimulus();
      plan_contribution(2'(trial % 4), make_header(16'h6200 + 16'(trial), 16'd0, 8'd1, trial % 2), 0, 1);
      commit_schedule();
      reset_request = 1;
      check_first_transfer();
      send_descriptor(descriptor_for(make_header(16'h6200 + 16'(trial), 16'd0, 8'd1, trial % 2)));
      wait_quiet(3000, "after one-cycle reset");
      check_after_reset(16'h6300 + 16'(trial));
    end

    // One-cycle resets with tx_valid high and a beat not taken
    set_timeout(300);
    check_reset_at_tx(63);
    check_reset_at_tx(20);
    check_after_reset(16'h6500);
  endtask

  // -----------------------------------------------------------------------
  // Random traffic against the model
  // -----------------------------------------------------------------------

  task automatic test_random();
    int timeout;
    int stuck;
    int made;
    int drained;
    timeout = 800 + random.range(0, 400);
    apply_reset(4, timeout);
    phase($sformatf("seed %0d, slot timeout %0d", seed, timeout));
    traffic = new(random, model, timeout, 160, 16'h7000 + 16'(seed));
    traffic_active = 1;
    stuck = 0;
    while (!traffic.done() && stuck < 10) begin
      made = traffic.chunks_made;
      drained = model.frames_done;
      wait_cycles(2000);
      phase($sformatf("%0d chunks made, %0d drained, %0d live, %0d reports", traffic.chunks_made,
                      model.frames_done, traffic.live_chunks(), model.reports_seen));
      stuck = (made == traffic.chunks_made && drained == model.frames_done) ? stuck + 1 : 0;
    end
    if (stuck >= 10)
      fail($sformatf("random traffic stopped:%s%s", traffic.state_text(), model.state_text()));
    wait_quiet(20000, "random traffic");
    traffic_active = 0;
    phase($sformatf("kinds: normal %0d bad header %0d mismatch %0d excess %0d idle %0d one-beat %0d stray %0d",
                    traffic.made_by_kind[JobNormal], traffic.made_by_kind[JobBadHeader],
                    traffic.made_by_kind[JobMismatch], traffic.made_by_kind[JobExcess],
                    traffic.made_by_kind[JobIdleBeats], traffic.made_by_kind[JobSingleBeat],
                    traffic.made_by_kind[JobStray]));
    phase($sformatf("breaks %0d pauses %0d long stalls %0d", traffic.breaks_made, traffic.pauses_made,
                    traffic.long_stalls));
  endtask

  // -----------------------------------------------------------------------
  // Reference case from the Python model
  // -----------------------------------------------------------------------

  function automatic logic [7:0] word_type(logic [191:0] word);
    return word[191:184];
  endfunction

  // Apply the stimulus words in order. A beat or descriptor is held until it
  // is taken, then the port idles for the word's gap.
  function automatic void reference_step(bit rx_taken, bit cd_taken);
    logic [191:0] word;
    rx_item_t item;

    if (reference_waiting && (rx_taken || cd_taken)) begin
      reference_waiting = 0;
      reference_idle = reference_gap;
    end
    while (!reference_waiting) begin
      if (reference_idle > 0) begin
        reference_idle--;
        return;
      end
      if (reference_next > reference_last)
        return;
      word = reference_words[reference_next++];
      reference_gap = int'(word[175:160]);
      case (word_type(word))
        WordHeader:
          reference_header = word[63:0];
        WordBeat: begin
          item.beat.data = word[127:0];
          item.beat.flow = word[129:128];
          item.beat.sop = word[130];
          item.beat.eop = word[131];
          item.beat.header = reference_header;
          item.not_before = 0;
          rx_queue.push_back(item);
          reference_waiting = 1;
        end
        WordDescriptor: begin
          send_descriptor(word[63:0]);
          reference_waiting = 1;
        end
        WordTxReady: begin
          tx_ready_percent = word[128] ? 100 : 0;
          reference_idle = reference_gap + 1;
        end
        WordWait:
          reference_idle = reference_gap;
        default: begin
          fail($sformatf("reference word %0d has type %02h among the stimulus", reference_next - 1, word_type(word)));
          reference_next = reference_last + 1;
        end
      endcase
    end
  endfunction

  // Frames in drain order, every beat with its frame's header
  function automatic void reference_tx_beat(logic [127:0] data, bit sop, bit eop, logic [63:0] header);
    logic [191:0] frame_word;
    logic [191:0] beat_word;

    if (reference_frame >= reference_frames) begin
      fail($sformatf("tx beat after the %0d expected frames (header %016h)", reference_frames, header));
      return;
    end
    frame_word = reference_words[reference_frame_base + 65 * reference_frame];
    beat_word = reference_words[reference_frame_base + 65 * reference_frame + 1 + reference_beat];
    if (header !== frame_word[63:0])
      fail($sformatf("frame %0d beat %0d: tx_header %016h, expected %016h", reference_frame, reference_beat,
                     header, frame_word[63:0]));
    if (sop !== (reference_beat == 0) || eop !== (reference_beat == 63))
      fail($sformatf("frame %0d beat %0d: tx_sop %0b tx_eop %0b", reference_frame, reference_beat, sop, eop));
    if (data !== beat_word[127:0])
      fail($sformatf("frame %0d beat %0d: tx_data %032h, expected %032h", reference_frame, reference_beat,
                     data, beat_word[127:0]));
    reference_beat++;
    if (reference_beat == BeatsPerChunk) begin
      reference_beat = 0;
      reference_frame++;
    end
  endfunction

  function automatic void reference_descriptor_out(logic [63:0] descriptor);
    if (reference_descriptors.size() == 0) begin
      fail($sformatf("unexpected descriptor %016h on cd_out", descriptor));
      return;
    end
    if (descriptor !== reference_descriptors[0])
      fail($sformatf("cd_out %016h, expected %016h", descriptor, reference_descriptors[0]));
    void'(reference_descriptors.pop_front());
    cd_out_count++;
  endfunction

  // Reports in any order, each expected one taken once
  function automatic void reference_report(logic [31:0] report);
    model.reports_seen++;
    model.report_counts[report[19:16]]++;
    if (!reference_reports.exists(report) || reference_reports[report] == 0) begin
      fail($sformatf("unexpected report %s (%08h)", report_text(report), report));
      return;
    end
    reference_reports[report]--;
    reference_reports_left--;
  endfunction

  // Read the file and lay out what it expects
  function automatic int read_reference();
    logic [191:0] first;
    logic [191:0] word;
    int stimulus;
    int reports;
    int total;

    $readmemh(ReferencePath, reference_words);
    first = reference_words[0];
    if (word_type(first) !== WordConfig) begin
      fail($sformatf("%s does not start with a config word", ReferencePath));
      return -1;
    end
    stimulus = int'(first[31:16]);
    reference_frames = int'(first[47:32]);
    reports = int'(first[63:48]);
    total = int'(first[95:64]);
    if (total > ReferenceSize || total != 2 + stimulus + 65 * reference_frames + reports
        || word_type(reference_words[total - 1]) !== WordEnd) begin
      fail($sformatf("%s: %0d words do not fit %0d stimulus words, %0d frames and %0d reports",
                     ReferencePath, total, stimulus, reference_frames, reports));
      return -1;
    end
    reference_next = 1;
    reference_last = stimulus;
    reference_frame_base = 1 + stimulus;

    // Descriptors leave cd_out in the order they were given
    reference_descriptors.delete();
    for (int i = 1; i <= stimulus; i++)
      if (word_type(reference_words[i]) == WordDescriptor)
        reference_descriptors.push_back(reference_words[i][63:0]);

    for (int f = 0; f < reference_frames; f++) begin
      word = reference_words[reference_frame_base + 65 * f];
      if (word_type(word) !== WordFrame)
        fail($sformatf("%s: frame %0d has no frame word", ReferencePath, f));
      for (int k = 0; k < BeatsPerChunk; k++) begin
        word = reference_words[reference_frame_base + 65 * f + 1 + k];
        if (word_type(word) !== WordFrameBeat || int'(word[133:128]) != k)
          fail($sformatf("%s: frame %0d beat %0d is out of place", ReferencePath, f, k));
      end
    end

    reference_reports.delete();
    for (int i = 0; i < reports; i++) begin
      word = reference_words[reference_frame_base + 65 * reference_frames + i];
      if (word_type(word) !== WordReport)
        fail($sformatf("%s: report %0d is out of place", ReferencePath, i));
      if (reference_reports.exists(word[31:0]))
        reference_reports[word[31:0]]++;
      else
        reference_reports[word[31:0]] = 1;
    end
    reference_reports_left = reports;
    return int'(first[15:0]);
  endfunction

  function automatic bit reference_outputs_left();
    return reference_frame < reference_frames || reference_descriptors.size() != 0 || reference_reports_left != 0;
  endfunction

  task automatic test_reference();
    int timeout;
    int shown;
    longint start;

    timeout = read_reference();
    if (timeout <= 0)
      return;
    phase($sformatf("%s: %0d stimulus words, %0d frames, %0d descriptors, %0d reports, slot timeout %0d",
                    ReferencePath, reference_last, reference_frames, reference_descriptors.size(),
                    reference_reports_left, timeout));
    apply_reset(4, timeout);

    // Compare against the file only, with the bench's own model idle
    cre_stage_probe_pkg::active = 0;
    reference_header = '0;
    reference_idle = 0;
    reference_waiting = 0;
    reference_frame = 0;
    reference_beat = 0;
    reference_active = 1;

    shown = 0;
    while (reference_next <= reference_last || reference_waiting || reference_idle > 0) begin
      @(posedge core_clk);
      if (reference_next - shown >= 1000) begin
        shown = reference_next;
        phase($sformatf("%0d stimulus words applied, %0d frames, %0d reports left", reference_next - 1,
                        reference_frame, reference_reports_left));
      end
    end
    phase("stimulus applied");

    // Wait for what is still due, then watch for anything extra
    start = cycle;
    while (reference_outputs_left() && cycle - start < 20000)
      @(posedge core_clk);
    wait_cycles(500);
    if (reference_frame != reference_frames || reference_beat != 0)
      fail($sformatf("%0d of %0d frames drained", reference_frame, reference_frames));
    if (reference_descriptors.size() != 0)
      fail($sformatf("%0d descriptors never left cd_out, next %016h", reference_descriptors.size(),
                     reference_descriptors[0]));
    foreach (reference_reports[report])
      if (reference_reports[report] != 0)
        fail($sformatf("missing report %s, %0d times", report_text(report), reference_reports[report]));
    reference_active = 0;
    phase($sformatf("%0d frames, %0d descriptors and %0d reports seen", reference_frame, cd_out_count,
                    model.reports_seen));
  endtask

  // -----------------------------------------------------------------------
  // Run
  // -----------------------------------------------------------------------

  initial begin
    #0;
    cre_stage_probe_pkg::active = 1;
    model = new(period_ns);
    random = new(longint'(seed) * 7919 + test_name.len());
    traffic_active = 0;
    cycle = 0;
    started = 0;
    reset_request = 4;
    reset_at = -1;
    reset_edges = 0;
    reset_garbage = 0;
    edges_since_release = 0;
    enable_edges = 0;
    disable_edges = 0;
    rx_presented = 0;
    cd_presented = 0;
    tx_ready_percent = 100;
    tx_low_until = 0;
    tx_stall_after_beats = -1;
    tx_stall_cycles = 0;
    tx_frame_beats = 0;
    cd_out_ready_percent = 100;
    require_rx_ready = 0;
    require_prompt = 0;
    require_back_to_back = 0;
    frame_waiting = 0;
    frames_followed = 0;
    rx_accepted = 0;
    release_accept_cycle = -1;
    tx_eop_cycle = -1;
    rx_sop_cycle = -1;
    cd_wait_max = 0;
    cd_through_max = 0;
    cd_accepted_count = 0;
    cd_out_count = 0;
    last_tx_held = 0;
    last_cd_held = 0;
    reference_active = 0;
    watchdog_cycles = 400000;

    rst_n = 1'b0;
    rx_valid = 1'b0;
    rx_data = '0;
    rx_sop = 1'b0;
    rx_eop = 1'b0;
    rx_flow = '0;
    rx_header = '0;
    tx_ready = 1'b1;
    cd_in_valid = 1'b0;
    cd_in_data = '0;
    cd_out_ready = 1'b1;
    cfg_enable = 1'b1;
    cfg_slot_timeout = 16'd4096;
    scan_en = 1'b0;
    scan_in = '0;

    phase($sformatf("start, period %.3f ns, seed %0d", period_ns, seed));
    case (test_name)
      "workload":  test_workload();
      "spacing":   test_spacing();
      "window":    test_window();
      "arith":     test_arith();
      "framing":   test_framing();
      "drain":     test_drain();
      "stream":    test_stream();
      "reset":     test_reset();
      "random":    test_random();
      "reference": test_reference();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    // Verdict
    phase($sformatf("reports: done %0d timeout %0d failed %0d stall %0d open %0d join %0d badhdr %0d framing %0d noslot %0d excess %0d closed %0d",
                    model.report_counts[0], model.report_counts[1], model.report_counts[2], model.report_counts[3],
                    model.report_counts[4], model.report_counts[5], model.report_counts[8], model.report_counts[9],
                    model.report_counts[10], model.report_counts[11], model.report_counts[12]));
    if (test_name != "reference")
      phase($sformatf("%0d beats taken, %0d chunks drained, %0d reports, %0d staging writes, worst latency %0d",
                      model.beats_accepted, model.frames_done, model.reports_seen, model.writes_matched,
                      model.max_latency));
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", model.errors, test_name);
    end
    $finish;
  end

endmodule
