// Engine top testbench

`timescale 1ns / 1ps

module cre_top_tb;

  import cre_tb_pkg::*;
  import cre_top_bench_pkg::*;

  // Register map
  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrCtrl = 12'h004;
  localparam logic [11:0] AddrSlotTimeout = 12'h008;
  localparam logic [11:0] AddrRailTimeout = 12'h00C;
  localparam logic [11:0] AddrStatus = 12'h010;
  localparam logic [11:0] AddrRailChunks = 12'h100;
  localparam logic [11:0] AddrRailDrops = 12'h104;
  localparam logic [11:0] AddrRailFails = 12'h108;
  localparam logic [11:0] AddrRailUnmatched = 12'h10C;
  localparam logic [31:0] IdValue = 32'h4352_4500;
  localparam logic [31:0] SlotTimeoutReset = 32'h0000_1000;
  localparam logic [31:0] RailTimeoutReset = 32'h0001_0000;

  typedef enum int {
    ApbOkay,
    ApbError,
    ApbAbandoned
  } apb_result_e;

  // Run settings
  string test_name;
  int seed;
  real core_period_ns;
  real apb_period_ns;
  real core_reset_min_ns;
  real apb_reset_min_ns;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  // Rail ports
  logic         rx_valid  [8];
  logic         rx_ready  [8];
  logic [127:0] rx_data   [8];
  logic         rx_sop    [8];
  logic         rx_eop    [8];
  logic [1:0]   rx_flow   [8];
  logic [63:0]  rx_header [8];
  logic         tx_valid  [8];
  logic         tx_ready  [8];
  logic [127:0] tx_data   [8];
  logic         tx_sop    [8];
  logic         tx_eop    [8];
  logic [63:0]  tx_header [8];
  logic         cd_valid  [8];
  logic         cd_ready  [8];
  logic [63:0]  cd_data   [8];

  // Host ports
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [127:0] desc_data = '0;
  logic         cpl_valid;
  logic         cpl_ready = 1'b0;
  logic [63:0]  cpl_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  initial begin
    for (int r = 0; r < 8; r++) begin
      rx_valid[r] = 1'b0;
      rx_sop[r] = 1'b0;
      rx_eop[r] = 1'b0;
      rx_flow[r] = '0;
      rx_data[r] = '0;
      rx_header[r] = '0;
      tx_ready[r] = 1'b0;
      cd_ready[r] = 1'b0;
    end
  end

  // Design under test
`define CRE_RAIL_PORTS(r) \
    .rail``r``_rx_valid (rx_valid[r]), \
    .rail``r``_rx_ready (rx_ready[r]), \
    .rail``r``_rx_data  (rx_data[r]), \
    .rail``r``_rx_sop   (rx_sop[r]), \
    .rail``r``_rx_eop   (rx_eop[r]), \
    .rail``r``_rx_flow  (rx_flow[r]), \
    .rail``r``_rx_header(rx_header[r]), \
    .rail``r``_tx_valid (tx_valid[r]), \
    .rail``r``_tx_ready (tx_ready[r]), \
    .rail``r``_tx_data  (tx_data[r]), \
    .rail``r``_tx_sop   (tx_sop[r]), \
    .rail``r``_tx_eop   (tx_eop[r]), \
    .rail``r``_tx_header(tx_header[r]), \
    .rail``r``_cd_valid (cd_valid[r]), \
    .rail``r``_cd_ready (cd_ready[r]), \
    .rail``r``_cd_data  (cd_data[r]),

  cre_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    `CRE_RAIL_PORTS(0)
    `CRE_RAIL_PORTS(1)
    `CRE_RAIL_PORTS(2)
    `CRE_RAIL_PORTS(3)
    `CRE_RAIL_PORTS(4)
    `CRE_RAIL_PORTS(5)
    `CRE_RAIL_PORTS(6)
    `CRE_RAIL_PORTS(7)
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

`undef CRE_RAIL_PORTS

  // -----------------------------------------------------------------------
  // Clocks
  // -----------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.25;
    if (!$value$plusargs("apb_period_ns=%f", apb_period_ns))
      apb_period_ns = 10.0;
    core_reset_min_ns = (32.0 * core_period_ns > 4.0 * apb_period_ns) ? 32.0 * core_period_ns : 4.0 * apb_period_ns;
    apb_reset_min_ns = (4.0 * apb_period_ns > 4.0 * core_period_ns) ? 4.0 * apb_period_ns : 4.0 * core_period_ns;
    void'($urandom(seed));
  end

  // The core clock can be held low to test the APB timeout
  bit core_clock_stopped = 0;

  initial begin
    #0.01;
    forever begin
      #(core_period_ns / 2.0);
      if (!core_clock_stopped || core_clk)
        core_clk = !core_clk;
    end
  end

  // Start the APB clock off the core grid so that edges never coincide
  initial begin
    #0.21;
    forever #(apb_period_ns / 2.0) apb_clk = !apb_clk;
  end

  // -----------------------------------------------------------------------
  // Models
  // -----------------------------------------------------------------------

  host_model host;
  rail_model rails[8];
  int collectives_param = 0;
  int next_id = 'h0100;

  initial begin
    host = new();
    for (int r = 0; r < 8; r++) begin
      rails[r] = new(r);
      host.rails[r] = rails[r];
    end
  end

  // Expected state of CTRL.enable, when known
  bit enable_known = 0;
  bit enable_value = 0;

  // Core reset progress, counted in core_clk edges
  bit core_started = 0;
  int core_low_edges = 0;
  int core_rise_edges = 0;
  bit core_window = 0;
  bit core_active = 0;
  int core_resets = 0;

  function automatic void flush_core();
    host.flush();
    for (int r = 0; r < 8; r++)
      rails[r].flush();
    enable_known = 1;
    enable_value = 0;
    slot_timeout = SlotTimeoutReset;
    rail_timeout = RailTimeoutReset;
    core_resets++;
  endfunction

  // -----------------------------------------------------------------------
  // Core edge: reset windows, then every port model
  // -----------------------------------------------------------------------

  always @(posedge core_clk) begin
    cycle++;

    // Track the core reset
    if (!core_rst_n) begin
      if (core_low_edges == 0 && core_started)
        flush_core();
      core_low_edges++;
      core_rise_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_rise_edges < 1000)
        core_rise_edges++;
    end
    core_window = core_started && ((!core_rst_n && core_low_edges >= 4) || (core_rst_n && core_rise_edges <= 7));
    core_active = core_started && core_rst_n && core_rise_edges >= 8;

    // No transfer and no valid output while the logic is in reset
    if (core_window) begin
      if (desc_ready !== 1'b0)
        check_failed($sformatf("desc_ready %b in reset (edge %0d)", desc_ready, core_rst_n ? core_rise_edges : core_low_edges));
      if (cpl_valid !== 1'b0)
        check_failed($sformatf("cpl_valid %b in reset", cpl_valid));
      for (int r = 0; r < 8; r++) begin
        if (rx_ready[r] !== 1'b0)
          check_failed($sformatf("rail %0d: rx_ready %b in reset", r, rx_ready[r]));
        if (tx_valid[r] !== 1'b0)
          check_failed($sformatf("rail %0d: tx_valid %b in reset", r, tx_valid[r]));
        if (cd_valid[r] !== 1'b0)
          check_failed($sformatf("rail %0d: cd_valid %b in reset", r, cd_valid[r]));
      end
    end

    // Nothing is taken while the engine is disabled
    if (core_active && enable_known && !enable_value) begin
      if (desc_ready !== 1'b0)
        check_failed("desc_ready high while CTRL.enable is 0");
      for (int r = 0; r < 8; r++)
        if (rx_ready[r] !== 1'b0)
          check_failed($sformatf("rail %0d: rx_ready high while CTRL.enable is 0", r));
    end

    // Sample every port and choose the next inputs
    host.step(core_active, desc_ready, cpl_valid, cpl_data);
    for (int r = 0; r < 8; r++)
      rails[r].step(core_active, rx_ready[r], tx_valid[r], tx_sop[r], tx_eop[r], tx_data[r], tx_header[r],
                    cd_valid[r], cd_data[r]);

    desc_valid <= host.desc_valid;
    desc_data <= host.desc_data;
    cpl_ready <= host.cpl_ready;
    for (int r = 0; r < 8; r++) begin
      rx_valid[r] <= rails[r].rx_valid;
      rx_sop[r] <= rails[r].rx_sop;
      rx_eop[r] <= rails[r].rx_eop;
      rx_flow[r] <= rails[r].rx_flow;
      rx_data[r] <= rails[r].rx_data;
      rx_header[r] <= rails[r].rx_header;
      tx_ready[r] <= rails[r].tx_ready;
      cd_ready[r] <= rails[r].cd_ready;
    end
  end

  always @(negedge core_rst_n)
    core_started = 1;

  // -----------------------------------------------------------------------
  // APB reset window and master
  // -----------------------------------------------------------------------

  bit apb_started = 0;
  bit apb_fell = 0;
  bit apb_reset_hit = 0;
  int apb_rise_edges = 0;

  always @(negedge apb_rst_n) begin
    apb_started = 1;
    apb_fell = 1;
    apb_reset_hit = 1;
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n)
      apb_rise_edges = 0;
    else if (apb_rise_edges < 1000)
      apb_rise_edges++;
    if (apb_started && (apb_fell || !apb_rst_n || apb_rise_edges <= 2))
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
        check_failed($sformatf("apb_pready %b apb_pslverr %b while the APB port is in reset", apb_pready, apb_pslverr));
    apb_fell = 0;
  end

  apb_result_e apb_result;
  logic [31:0] apb_read_data;
  int apb_waits;
  realtime apb_start_time;
  realtime apb_end_time;

  // Run one access from the current apb_clk edge: setup now, access phase from the next edge
  task automatic apb_transfer(bit write, logic [11:0] addr, logic [31:0] data);
    int waits;
    apb_reset_hit = 0;
    apb_start_time = $realtime;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= write ? data : $urandom;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    apb_result = ApbAbandoned;
    waits = 0;
    while (!apb_reset_hit && apb_rst_n) begin
      @(posedge apb_clk);
      if (apb_reset_hit || !apb_rst_n)
        break;
      if (apb_pready) begin
        apb_result = apb_pslverr ? ApbError : ApbOkay;
        apb_read_data = apb_prdata;
        if (waits == 0)
          check_failed($sformatf("APB access to %03h completed without a wait state", addr));
        break;
      end
      waits++;
      if (waits > 32) begin
        check_failed($sformatf("APB access to %03h got no apb_pready in 32 cycles", addr));
        apb_result = ApbError;
        break;
      end
    end
    apb_end_time = $realtime;
    apb_waits = waits;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'($urandom);
    apb_paddr <= 12'($urandom);
    apb_pwdata <= $urandom;
  endtask

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] data);
    @(posedge apb_clk);
    apb_transfer(write, addr, data);
  endtask

  // With both clocks running and no reset, the acknowledge returns five or six cycles into the access phase
  task automatic apb_normal_access(bit write, logic [11:0] addr, logic [31:0] data);
    apb_access(write, addr, data);
    if (apb_result != ApbAbandoned && (apb_waits < 4 || apb_waits > 5))
      check_failed($sformatf("APB access to %03h took %0d wait states", addr, apb_waits));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value);
    apb_normal_access(1'b0, addr, 32'h0);
    if (apb_result != ApbOkay)
      check_failed($sformatf("read of %03h ended with %s", addr, apb_result.name()));
    value = apb_read_data;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] value);
    if (addr == AddrCtrl)
      enable_known = 0;
    apb_normal_access(1'b1, addr, value);
    if (apb_result != ApbOkay)
      check_failed($sformatf("write of %08h to %03h ended with %s", value, addr, apb_result.name()));
    if (addr == AddrCtrl && apb_result == ApbOkay) begin
      enable_known = 1;
      enable_value = value[0];
    end
    if (addr == AddrSlotTimeout)
      slot_timeout = value[15:0];
    if (addr == AddrRailTimeout)
      rail_timeout = value[23:0];
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (apb_result == ApbOkay && value !== expected)
      check_failed($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, value, expected));
  endtask

  // An access to an unlisted address or a write to a read-only register
  task automatic reg_refused(bit write, logic [11:0] addr);
    apb_normal_access(write, addr, $urandom);
    if (apb_result != ApbError)
      check_failed($sformatf("%s of %03h ended with %s, expected apb_pslverr", write ? "write" : "read", addr,
                             apb_result.name()));
  endtask

  // -----------------------------------------------------------------------
  // Scenario tasks
  // -----------------------------------------------------------------------

  task automatic core_wait(int cycles_to_wait);
    repeat (cycles_to_wait) @(posedge core_clk);
  endtask

  task automatic apb_wait(int cycles_to_wait);
    repeat (cycles_to_wait) @(posedge apb_clk);
  endtask

  function automatic void phase(string text);
    $display("%0d: %s", cycle, text);
  endfunction

  function automatic collective make_collective(int length, int contributions, bit bf16);
    collective item;
    logic [32:0] address;
    address = {1'($urandom), $urandom};
    item = new(16'(next_id), length, contributions, bf16, address);
    next_id = (next_id + 1 + $urandom_range(2)) & 'hFFFF;
    return item;
  endfunction

  function automatic bit rails_idle();
    for (int r = 0; r < 8; r++)
      if (!rails[r].idle())
        return 0;
    return 1;
  endfunction

  function automatic void dump_state();
    foreach (host.awaiting[i])
      $display("  awaiting %s accepted %0b", host.awaiting[i].name(), host.awaiting[i].accepted);
    $display("  posts %0d presenting %0b", host.posts.size(), host.presenting != null);
    for (int r = 0; r < 8; r++) begin
      int busy_flows;
      busy_flows = 0;
      foreach (rails[r].flows[f])
        if (rails[r].flows[f] != null)
          busy_flows++;
      $display("  rail %0d: flows %0d pending %0d chunks %0d complete %0d frame %0b expected %0d",
               r, busy_flows, rails[r].pending.size(), rails[r].chunks.num(), rails[r].complete_order.size(),
               rails[r].frame != null, rails[r].expected.size());
    end
  endfunction

  task automatic wait_quiet(int limit, string what);
    int waited;
    waited = 0;
    while (!(host.quiet() && rails_idle())) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        check_failed($sformatf("%s: traffic still open after %0d cycles", what, limit));
        dump_state();
        return;
      end
    end
  endtask

  task automatic wait_accepted(collective item, int limit);
    int waited;
    waited = 0;
    while (!item.accepted) begin
      @(posedge core_clk);
      if (++waited > limit) begin
        check_failed($sformatf("%s not accepted after %0d cycles", item.name(), limit));
        return;
      end
    end
  endtask

  task automatic wait_recorded(collective item, int limit);
    int waited;
    waited = 0;
    while (!item.recorded) begin
      @(posedge core_clk);
      if (++waited > limit) begin
        check_failed($sformatf("%s has no record after %0d cycles", item.name(), limit));
        dump_state();
        return;
      end
    end
  endtask

  task automatic set_rails(int spacing, int idle_pct, int flows_max, int tx_pct, int cd_pct);
    for (int r = 0; r < 8; r++) begin
      rails[r].spacing = spacing;
      rails[r].idle_pct = idle_pct;
      rails[r].flows_max = flows_max;
      rails[r].tx_ready_pct = tx_pct;
      rails[r].cd_ready_pct = cd_pct;
    end
  endtask

  task automatic check_counters(string what);
    for (int r = 0; r < 8; r++) begin
      reg_expect(AddrRailChunks + 12'(16 * r), 32'(rails[r].expect_chunks), $sformatf("%s RAIL_CHUNKS[%0d]", what, r));
      reg_expect(AddrRailDrops + 12'(16 * r), 32'(rails[r].expect_drops), $sformatf("%s RAIL_DROPS[%0d]", what, r));
      reg_expect(AddrRailFails + 12'(16 * r), 32'(rails[r].expect_fails), $sformatf("%s RAIL_FAILS[%0d]", what, r));
      reg_expect(AddrRailUnmatched + 12'(16 * r), 32'(rails[r].expect_unmatched),
                 $sformatf("%s RAIL_UNMATCHED[%0d]", what, r));
    end
  endtask

  task automatic check_counters_zero(string what);
    for (int r = 0; r < 8; r++)
      for (int k = 0; k < 4; k++)
        reg_expect(AddrRailChunks + 12'(16 * r + 4 * k), 32'h0, $sformatf("%s counter %0d of rail %0d", what, k, r));
  endtask

  task automatic check_status_entries(int entries, string what);
    reg_expect(AddrStatus, {16'h0, 8'(collectives_param), 8'(entries)}, what);
  endtask

  // Registers after a core reset, before the engine is enabled
  task automatic check_reset_values(string what);
    reg_expect(AddrId, IdValue, {what, " ID"});
    reg_expect(AddrCtrl, 32'h0, {what, " CTRL"});
    reg_expect(AddrSlotTimeout, SlotTimeoutReset, {what, " SLOT_TIMEOUT"});
    reg_expect(AddrRailTimeout, RailTimeoutReset, {what, " RAIL_TIMEOUT"});
    check_status_entries(0, {what, " STATUS"});
    check_counters_zero(what);
  endtask

  // Both resets from power-up, then the engine configured and enabled
  task automatic power_up(int slot_cycles, int rail_cycles);
    logic [31:0] value;
    #1.3;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(core_reset_min_ns + 20.0);
    apb_rst_n = 1'b1;
    #3.1;
    core_rst_n = 1'b1;
    while (!core_active)
      @(posedge core_clk);
    apb_wait(3);
    phase("power-up reset done");

    reg_read(AddrStatus, value);
    collectives_param = value[15:8];
    if (collectives_param < 8 || collectives_param > 24)
      check_failed($sformatf("STATUS reads COLLECTIVES = %0d, outside 8 to 24", collectives_param));
    reg_write(AddrSlotTimeout, 32'(slot_cycles));
    reg_write(AddrRailTimeout, 32'(rail_cycles));
    reg_write(AddrCtrl, 32'h1);
  endtask

  // A core reset pulse that starts half-way through a core cycle
  task automatic core_reset_pulse(real length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(real length_ns);
    apb_rst_n = 1'b0;
    #(length_ns);
    apb_rst_n = 1'b1;
  endtask

  // Wait until the core logic and the APB side are both out of reset
  task automatic wait_core_recovered();
    while (!core_active)
      @(posedge core_clk);
    apb_wait(3);
  endtask

  // Collectives whose record bounds follow from their acceptance
  task automatic bound_record(collective item, int low, int high);
    wait_accepted(item, 20000);
    item.earliest = item.accept_cycle + low;
    item.latest = item.accept_cycle + high;
  endtask

  // End of run: every accepted collective has its record, and nothing is left
  task automatic finish_run();
    foreach (host.history[i]) begin
      collective item;
      item = host.history[i];
      if (!item.lost && !item.recorded)
        check_failed($sformatf("%s ends the run without a record", item.name()));
    end
    for (int r = 0; r < 8; r++)
      foreach (rails[r].expected[i])
        if (!rails[r].expected[i].owner.lost && !rails[r].expected[i].owner.ended_unclean())
          check_failed($sformatf("rail %0d: chunk %0d of %s never issued", r, rails[r].expected[i].index,
                                 rails[r].expected[i].owner.name()));
    begin
      int outcomes[outcome_e];
      longint drained;
      longint beats;
      drained = 0;
      beats = 0;
      foreach (host.history[i])
        if (host.history[i].recorded)
          outcomes[host.history[i].expected]++;
      for (int r = 0; r < 8; r++) begin
        drained += rails[r].expect_chunks;
        beats += rails[r].beats_total;
      end
      $display("%0d: %0d records (%0d clean, %0d silent, %0d failed, %0d busy, %0d invalid), %0d chunks drained, %0d beats, %0d core resets",
               cycle, host.records, outcomes[OutcomeClean], outcomes[OutcomeSilent], outcomes[OutcomeFailed],
               outcomes[OutcomeBusy], outcomes[OutcomeInvalid], drained, beats, core_resets);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", errors);
    end
    $finish;
  endtask

  // -----------------------------------------------------------------------
  // Run: workload
  // -----------------------------------------------------------------------

  task automatic run_workload();
    collective items[3];
    int rate;
    int lowest;
    bit started;

    power_up(16'h1000, 24'h01_0000);
    set_rails(4, 0, 4, 100, 100);
    phase("workload: three collectives, four contributions a chunk, on all eight rails");
    items[0] = make_collective(64, 4, 1'b0);
    items[0].address = 33'h1_FFFF_B000;
    items[1] = make_collective(40, 4, 1'b1);
    items[2] = make_collective(24, 4, 1'b0);
    foreach (items[i])
      host.post(items[i]);

    // Open the window once every rail streams
    started = 0;
    while (!started) begin
      @(posedge core_clk);
      started = 1;
      for (int r = 0; r < 8; r++)
        if (rails[r].beats_total == 0)
          started = 0;
    end
    core_wait(300);
    for (int r = 0; r < 8; r++)
      rails[r].measuring = 1;
    core_wait(2500);
    for (int r = 0; r < 8; r++)
      rails[r].measuring = 0;

    wait_quiet(20000, "workload");
    lowest = 1000000;
    for (int r = 0; r < 8; r++) begin
      if (rails[r].window_valid != rails[r].window_cycles)
        check_failed($sformatf("rail %0d: the bench left rx_valid low in %0d window cycles", r,
                               rails[r].window_cycles - rails[r].window_valid));
      rate = int'(rails[r].window_beats * 1000 / rails[r].window_cycles);
      $display("rail %0d: %0d beats in %0d cycles", r, rails[r].window_beats, rails[r].window_cycles);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE rx_beats_per_kcycle %0d", lowest);
    if (lowest < 1000)
      check_failed($sformatf("a rail takes %0d beats per 1000 cycles with rx_valid held high", lowest));
    check_counters("workload");
    check_status_entries(0, "workload STATUS");
  endtask

  // -----------------------------------------------------------------------
  // Run: many collectives on busy rails, then a stopped rail
  // -----------------------------------------------------------------------

  task automatic run_collectives();
    collective items[$];
    collective short_a;
    collective long_b;
    collective short_c;
    collective long_d;
    collective last;
    longint longest;
    int rail_cycles;

    rail_cycles = 800;
    power_up(16'h1000, rail_cycles);
    set_rails(4, 0, 4, 100, 100);
    phase($sformatf("collectives: sixteen collectives of 24 chunks, rail timeout %0d", rail_cycles));
    for (int r = 0; r < 8; r++)
      rails[r].early_pct = 50;
    for (int i = 0; i < 16; i++) begin
      items.push_back(make_collective(24, 2, 1'(i % 2)));
      host.post(items[i]);
    end

    // Fill every slice's report queue with drops while the chunks drain
    core_wait(1500);
    for (int r = 0; r < 8; r++)
      rails[r].inject_burst(100);
    wait_quiet(40000, "sixteen collectives");
    for (int r = 0; r < 8; r++)
      rails[r].early_pct = 0;

    // Each later collective waits behind the earlier ones far longer than the rail timeout
    longest = 0;
    foreach (items[i])
      for (int r = 0; r < 8; r++)
        if (items[i].due[r] > 0 && items[i].first_done[r] - items[i].accept_cycle > longest)
          longest = items[i].first_done[r] - items[i].accept_cycle;
    phase($sformatf("collectives: longest wait for a first done on a rail %0d cycles", longest));
    if (longest <= rail_cycles)
      check_failed($sformatf("no collective waited longer than the rail timeout (%0d cycles)", longest));
    check_counters("sixteen collectives");

    // Stop rail 5: only the collectives with chunks there end, silent on rail 5
    phase("collectives: rail 5 stops");
    reg_write(AddrSlotTimeout, 32'd2400);
    rails[5].mute = 1;
    short_a = make_collective(3, 2, 1'b0);
    long_b = make_collective(16, 2, 1'b1);
    long_b.expected = OutcomeSilent;
    long_b.silent_mask = 8'h20;
    short_c = make_collective(5, 2, 1'b0);
    long_d = make_collective(24, 2, 1'b0);
    long_d.expected = OutcomeSilent;
    long_d.silent_mask = 8'h20;
    host.post(short_a);
    host.post(long_b);
    host.post(short_c);
    host.post(long_d);
    bound_record(long_b, rail_cycles, rail_cycles + 60);
    wait_recorded(long_d, 20000);
    if (long_d.record_cycle > long_b.accept_cycle + rail_cycles + 60)
      check_failed("collective with chunks due on the stopped rail ended late");
    wait_quiet(20000, "stopped rail");
    core_wait(slot_timeout + 200);
    check_counters("stopped rail");
    check_status_entries(0, "stopped rail STATUS");

    // The rail comes back
    phase("collectives: rail 5 back");
    rails[5].mute = 0;
    last = make_collective(16, 2, 1'b1);
    host.post(last);
    wait_quiet(20000, "rail 5 back");
    check_counters("rail 5 back");
  endtask

  // -----------------------------------------------------------------------
  // Run: identifier reuse
  // -----------------------------------------------------------------------

  task automatic run_identifier();
    collective first;
    collective copy;
    collective again;
    int rail_cycles;

    rail_cycles = 1000;
    power_up(3000, rail_cycles);
    set_rails(4, 0, 4, 100, 100);

    // A live identifier gets busy and issues nothing, with its record at once
    phase("identifier: reuse while live");
    host.immediate_limit = 10;
    first = make_collective(16, 2, 1'b0);
    copy = new(first.id, 9, 3, 1'b1, first.address + 33'h4_0000);
    copy.expected = OutcomeBusy;
    host.post(first);
    host.post(copy);
    wait_quiet(20000, "live identifier");

    // Reuse after a clean completion gives fresh sums
    phase("identifier: reuse after a clean record");
    core_wait(20);
    again = new(first.id, 24, 3, 1'b1, first.address + 33'h8_0000);
    host.post(again);
    wait_quiet(20000, "reuse after clean record");
    check_status_entries(0, "after reuse");

    // Silence ends a collective while one rail holds a complete chunk of it. Each rail in
    // turn is the only one left carrying the identifier, once the silent rail's slots timed out.
    reg_write(AddrSlotTimeout, 32'd1200);
    reg_write(AddrRailTimeout, 32'd500);
    for (int r = 0; r < 8; r++) begin
      collective held;
      collective probe;
      collective reuse;
      int silent_rail;
      logic [31:0] key;

      silent_rail = (r + 4) % 8;
      phase($sformatf("identifier: silent on rail %0d while rail %0d holds a complete chunk", silent_rail, r));
      held = make_collective(16, 1, 1'(r % 2));
      held.mute_rails = 8'(1 << silent_rail);
      held.hold_from = 8;
      held.expected = OutcomeSilent;
      held.silent_mask = 8'(1 << silent_rail);
      host.post(held);
      bound_record(held, rail_timeout, rail_timeout + 60);
      wait_recorded(held, 5000);

      // Wait for the silent rail's slots and for the stall reports of the holds
      while (cycle < held.accept_cycle + 2 * slot_timeout + 200)
        @(posedge core_clk);
      key = {16'(r + 8), held.id};
      if (!rails[r].chunks.exists(key) || !rails[r].holding)
        check_failed($sformatf("chunk %0d is not held on rail %0d as planned", r + 8, r));
      probe = new(held.id, 3, 1, 1'b0, held.address + 33'h4_0000);
      probe.expected = OutcomeBusy;
      host.post(probe);
      wait_recorded(probe, 200);

      // Release the other holds, leaving the identifier busy for rail r alone
      for (int k = 0; k < 8; k++)
        if (k != r && rails[k].holding) begin
          rails[k].holding = 0;
          rails[k].expect_fails++;
        end
      core_wait(200);
      probe = new(held.id, 4, 1, 1'b1, held.address + 33'h8_0000);
      probe.expected = OutcomeBusy;
      host.post(probe);
      wait_recorded(probe, 200);

      // Rail r lets its chunk go, and the identifier is free with fresh sums
      rails[r].holding = 0;
      rails[r].expect_fails++;
      while (rails[r].chunks.exists(key))
        @(posedge core_clk);
      core_wait(64);
      reuse = new(held.id, 16, 2, 1'b1, held.address + 33'hC_0000);
      host.post(reuse);
      wait_quiet(20000, "reuse after held chunk");
    end

    // A failed collective with nothing left on the rails stays busy for a slot timeout after its record
    phase("identifier: failed collective busy for a slot timeout after its record");
    reg_write(AddrRailTimeout, 32'd20000);
    begin
      collective failed;
      collective probe;
      collective reuse;
      failed = make_collective(8, 2, 1'b0);
      failed.plan_fault(FaultWithhold, 5);
      host.post(failed);
      wait_recorded(failed, 10000);
      while (cycle < failed.record_cycle + slot_timeout / 2)
        @(posedge core_clk);
      probe = new(failed.id, 2, 1, 1'b0, failed.address + 33'h4_0000);
      probe.expected = OutcomeBusy;
      host.post(probe);
      wait_recorded(probe, 200);
      while (cycle < failed.record_cycle + slot_timeout + 64)
        @(posedge core_clk);
      reuse = new(failed.id, 8, 2, 1'b1, failed.address + 33'h8_0000);
      host.post(reuse);
      wait_quiet(20000, "reuse a slot timeout after a failed record");
    end
    check_counters("identifier");
    check_status_entries(0, "identifier STATUS");
  endtask

  // -----------------------------------------------------------------------
  // Run: dead rails
  // -----------------------------------------------------------------------

  task automatic run_dead_rail();
    collective blocked;
    collective other;
    collective stuck;
    collective recovered;
    collective dropped;
    collective busy;
    collective late;
    collective quiet;
    logic [31:0] key;
    longint last_beat;
    int rail_cycles;
    int reach;

    rail_cycles = 1000;
    power_up(3000, rail_cycles);
    set_rails(4, 0, 4, 100, 100);

    // Rail 3's transmitter takes no chunk descriptor
    phase("dead rail: rail 3 holds cd_ready low");
    rails[3].cd_hold = 1;
    blocked = make_collective(128, 1, 1'b0);
    blocked.expected = OutcomeSilent;
    blocked.silent_mask = 8'h08;
    host.post(blocked);
    bound_record(blocked, rail_cycles, rail_cycles + 60);
    wait_recorded(blocked, 20000);

    // Rail 3's queue alone holds four chunks, so every chunk below 35 reached the other rails
    for (int r = 0; r < 8; r++) begin
      reach = (35 - r + 7) / 8;
      if (r != 3 && blocked.emitted[r] < reach)
        check_failed($sformatf("rail %0d got %0d chunks of the blocked collective, expected at least %0d",
                               r, blocked.emitted[r], reach));
    end

    // Later collectives go on without rail 3
    other = make_collective(3, 2, 1'b1);
    host.post(other);
    wait_recorded(other, 5000);
    stuck = make_collective(12, 1, 1'b0);
    stuck.expected = OutcomeSilent;
    stuck.silent_mask = 8'h08;
    host.post(stuck);
    bound_record(stuck, rail_cycles, rail_cycles + 60);
    wait_recorded(stuck, 20000);

    // Rail 3 takes its descriptors again. Their collectives are over, so their slots time out.
    // Only the descriptors past the rail queue come out: at most two in each of the two strip
    // stages and three in the slice.
    phase("dead rail: rail 3 back");
    rails[3].cd_hold = 0;
    core_wait(200);
    wait_quiet(20000, "rail 3 back");
    phase($sformatf("dead rail: %0d chunks of the ended collective left rail 3", blocked.emitted[3]));
    if (blocked.emitted[3] > 7)
      check_failed($sformatf("%0d chunks of the ended collective left rail 3, so its queue was not discarded",
                             blocked.emitted[3]));
    core_wait(slot_timeout + 200);
    check_counters("rail 3 back");
    check_status_entries(0, "rail 3 back STATUS");
    recovered = make_collective(16, 2, 1'b0);
    host.post(recovered);
    wait_quiet(20000, "after rail 3");

    // A timed-out slot ends its collective at once, while rail 0 stays busy
    phase("dead rail: slot timeout on a busy rail");
    reg_write(AddrSlotTimeout, 32'd1500);
    reg_write(AddrRailTimeout, 32'd20000);
    dropped = make_collective(8, 2, 1'b0);
    dropped.plan_fault(FaultWithhold, 0);
    busy = make_collective(160, 2, 1'b1);
    host.post(dropped);
    host.post(busy);
    wait_recorded(dropped, 20000);
    key = {16'd0, dropped.id};
    last_beat = -1;
    if (rails[0].chunks.exists(key))
      last_beat = rails[0].chunks[key].last_beat;
    if (last_beat < 0 || dropped.record_cycle < last_beat + slot_timeout ||
        dropped.record_cycle > last_beat + slot_timeout + 16 + 60)
      check_failed($sformatf("slot timeout record at %0d, last beat at %0d, slot timeout %0d",
                             dropped.record_cycle, last_beat, slot_timeout));
    if (busy.recorded || busy.done[0] >= busy.due[0])
      check_failed("rail 0 was not kept busy through the slot timeout");
    wait_quiet(30000, "busy rail");

    // After an idle time longer than the rail timeout, a collective gets the full timeout
    phase("dead rail: idle engine, then a slow rail");
    reg_write(AddrSlotTimeout, 32'd3000);
    reg_write(AddrRailTimeout, 32'(rail_cycles));
    core_wait(2 * rail_cycles + 500);
    late = make_collective(8, 1, 1'b0);
    late.delay_rail = 7;
    late.delay_cycles = rail_cycles * 6 / 10;
    host.post(late);
    wait_quiet(20000, "slow rail");
    core_wait(2 * rail_cycles + 500);
    quiet = make_collective(8, 1, 1'b1);
    quiet.mute_rails = 8'h80;
    quiet.expected = OutcomeSilent;
    quiet.silent_mask = 8'h80;
    host.post(quiet);
    bound_record(quiet, rail_cycles, rail_cycles + 60);
    wait_quiet(20000, "silent rail 7");
    core_wait(slot_timeout + 200);
    check_counters("dead rail");
    check_status_entries(0, "dead rail STATUS");

    // Every rail stops taking descriptors with eleven of them on the way: seven past
    // its queue and, in the queue, one of one collective ahead of three of another.
    // All three collectives end silent, the queues discard both back to back, and
    // each identifier is free again a slot timeout after its record.
    phase("dead rail: every rail stops with two collectives in its queue");
    for (int r = 0; r < 8; r++)
      rails[r].cd_hold = 1;
    begin
      collective ahead;
      collective first;
      collective second;
      collective reuse;
      ahead = make_collective(56, 1, 1'b0);
      first = make_collective(8, 1, 1'b1);
      second = make_collective(24, 1, 1'b0);
      ahead.expected = OutcomeEnded;
      ahead.silent_mask = 8'hFF;
      first.expected = OutcomeEnded;
      first.silent_mask = 8'hFF;
      second.expected = OutcomeEnded;
      second.silent_mask = 8'hFF;
      host.post(ahead);
      host.post(first);
      host.post(second);
      wait_recorded(second, rail_cycles + 2000);
      core_wait(50);
      for (int r = 0; r < 8; r++)
        rails[r].cd_hold = 0;
      wait_quiet(20000, "rails back");
      core_wait(slot_timeout + 200);
      reuse = new(first.id, 8, 1, 1'b0, first.address + 33'h4_0000);
      host.post(reuse);
      reuse = new(second.id, 16, 2, 1'b1, second.address + 33'h4_0000);
      host.post(reuse);
      wait_quiet(20000, "identifiers reused");
    end
    core_wait(slot_timeout + 200);
    check_counters("every rail stopped");
    check_status_entries(0, "every rail stopped STATUS");
  endtask

  // -----------------------------------------------------------------------
  // Run: registers
  // -----------------------------------------------------------------------

  task automatic run_registers();
    logic [31:0] patterns[4];
    logic [11:0] unlisted[$];
    logic [11:0] read_only[$];
    collective items[$];
    collective extra;
    collective invalid;
    collective paused;
    collective waiting;
    logic [63:0] first_record;
    bit presented;
    int log_start;

    power_up(16'h1000, 24'h01_0000);
    phase("registers: reset values");
    reg_write(AddrCtrl, 32'h0);
    reg_write(AddrSlotTimeout, SlotTimeoutReset);
    reg_write(AddrRailTimeout, RailTimeoutReset);
    check_reset_values("power-up");

    // Read and write every writable register
    phase("registers: access");
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    foreach (patterns[i]) begin
      reg_write(AddrCtrl, patterns[i]);
      reg_write(AddrSlotTimeout, patterns[i]);
      reg_write(AddrRailTimeout, patterns[i]);
      reg_expect(AddrCtrl, patterns[i] & 32'h1, "CTRL pattern");
      reg_expect(AddrSlotTimeout, patterns[i] & 32'hFFFF, "SLOT_TIMEOUT pattern");
      reg_expect(AddrRailTimeout, patterns[i] & 32'hFF_FFFF, "RAIL_TIMEOUT pattern");
    end
    reg_write(AddrCtrl, 32'h0);
    reg_write(AddrSlotTimeout, 32'd1200);
    reg_write(AddrRailTimeout, 32'd30000);

    // Unlisted addresses and read-only registers end with apb_pslverr and change nothing
    phase("registers: refused accesses");
    unlisted = '{12'h014, 12'h018, 12'h020, 12'h0FC, 12'h180, 12'h1F0, 12'h200, 12'h7FC, 12'hFFC, 12'h001, 12'h006, 12'h102};
    foreach (unlisted[i]) begin
      reg_refused(1'b0, unlisted[i]);
      reg_refused(1'b1, unlisted[i]);
    end
    read_only = '{AddrId, AddrStatus};
    for (int r = 0; r < 8; r++) begin
      read_only.push_back(AddrRailChunks + 12'(16 * r));
      read_only.push_back(AddrRailDrops + 12'(16 * r));
      read_only.push_back(AddrRailFails + 12'(16 * r));
      read_only.push_back(AddrRailUnmatched + 12'(16 * r));
    end
    foreach (read_only[i])
      reg_refused(1'b1, read_only[i]);
    reg_expect(AddrCtrl, 32'h0, "CTRL after refused writes");
    reg_expect(AddrSlotTimeout, 32'd1200, "SLOT_TIMEOUT after refused writes");
    reg_expect(AddrRailTimeout, 32'd30000, "RAIL_TIMEOUT after refused writes");
    check_reset_values_ro("after refused writes");
    reg_write(AddrCtrl, 32'h1);

    // Counters against the events that feed them
    phase("registers: counters");
    set_rails(4, 0, 4, 100, 100);
    items.push_back(make_collective(16, 2, 1'b0));
    items.push_back(make_collective(8, 2, 1'b1));
    items[1].plan_fault(FaultWithhold, 3);
    items.push_back(make_collective(8, 3, 1'b0));
    items[2].plan_fault(FaultBreak, 6);
    items.push_back(make_collective(8, 2, 1'b1));
    items[3].plan_fault(FaultStall, 7);

    // A slot that times out under an open flow, once on every rail
    for (int r = 0; r < 8; r++) begin
      collective paused_flow;
      paused_flow = make_collective(8, 2, 1'(r % 2));
      paused_flow.plan_fault(FaultPause, r);
      items.push_back(paused_flow);
    end
    foreach (items[i])
      host.post(items[i]);
    rails[1].inject_bad_header(items[0].id);
    rails[2].inject_idle_beat();
    rails[4].inject_single_beat(items[0].id);
    rails[5].inject_bad_header(16'h7777);
    rails[5].inject_bad_header(items[0].id);
    for (int r = 0; r < 8; r++)
      rails[r].inject_burst(150);
    wait_quiet(30000, "counter traffic");
    core_wait(slot_timeout + 200);

    // A contribution for an identifier that no entry holds, once rail 0 has free slots
    rails[0].inject_stray_contribution(16'hFFF0, 16'd3);
    wait_quiet(1000, "stray contribution");
    core_wait(slot_timeout + 200);
    check_counters("counters");
    check_status_entries(0, "counters STATUS");

    // A descriptor that disagrees with the slot that its peers opened fails it, on every rail
    phase("registers: descriptors against slots opened with another count");
    for (int r = 0; r < 8; r++) begin
      collective mismatch;
      mismatch = make_collective(8, 2, 1'b0);
      mismatch.plan_fault(FaultMismatch, r);
      rails[r].inject_mismatched_peer(mismatch.id, 16'(r), 3);
      while (!rails[r].idle())
        @(posedge core_clk);
      core_wait(20);
      host.post(mismatch);
      wait_quiet(20000, "mismatched descriptor");
    end

    // Complete chunks in every slot wait longer than the slot timeout behind a stalled drain,
    // without timing out
    phase("registers: complete chunks in every slot behind a stalled drain on every rail");
    begin
      collective stalled;
      longint first_offer;
      bit waiting;
      for (int r = 0; r < 8; r++)
        rails[r].tx_hold = 1;
      stalled = make_collective(64, 1, 1'b1);
      stalled.expected = OutcomeEnded;
      stalled.failed_mask = 8'hFF;
      host.post(stalled);
      waiting = 1;
      while (waiting) begin
        @(posedge core_clk);
        waiting = 0;
        for (int r = 0; r < 8; r++)
          if (rails[r].complete_order.size() < 8 || rails[r].offered_since < 0)
            waiting = 1;
      end
      first_offer = rails[0].offered_since;
      for (int r = 1; r < 8; r++)
        if (rails[r].offered_since < first_offer)
          first_offer = rails[r].offered_since;
      stalled.earliest = first_offer + slot_timeout;
      core_wait(slot_timeout + 300);
      for (int r = 0; r < 8; r++) begin
        rails[r].tx_hold = 0;
        rails[r].expect_fails++;
      end
      wait_quiet(20000, "stalled drains");
    end
    core_wait(slot_timeout + 200);
    check_counters("faults");
    check_status_entries(0, "faults STATUS");

    // Entries stay taken while their records wait, and the immediate record goes first
    phase("registers: STATUS and record order");
    host.cpl_hold = 1;
    items.delete();
    for (int i = 0; i < 3; i++) begin
      items.push_back(make_collective(2, 1, 1'b0));
      host.post(items[i]);
    end
    while (!rails_idle() || host.posts.size() > 0 || host.presenting != null)
      @(posedge core_clk);
    core_wait(50);
    check_status_entries(3, "three ended entries");
    invalid = make_collective(0, 2, 1'b0);
    host.post(invalid);
    wait_accepted(invalid, 2000);
    core_wait(20);
    @(posedge core_clk);
    presented = cpl_valid;
    first_record = cpl_data;
    log_start = host.record_log.size();
    host.cpl_hold = 0;
    wait_quiet(2000, "held records");
    if (host.record_log.size() != log_start + 4) begin
      check_failed($sformatf("%0d records after the hold, expected 4", host.record_log.size() - log_start));
    end else begin
      if (presented && host.record_log[log_start] !== first_record)
        check_failed("the record held on cpl_data was not the first one taken");
      if (!decode_completion(host.record_log[log_start + (presented ? 1 : 0)]).invalid)
        check_failed("the segmenter's immediate record did not go ahead of the tracker's waiting records");
    end
    core_wait(20);
    check_status_entries(0, "records taken");

    // All entries taken holds desc_ready low
    phase($sformatf("registers: all %0d entries taken", collectives_param));
    host.cpl_hold = 1;
    items.delete();
    for (int i = 0; i < collectives_param; i++) begin
      items.push_back(make_collective(1, 1, 1'(i % 2)));
      host.post(items[i]);
    end
    extra = make_collective(1, 1, 1'b0);
    host.post(extra);
    foreach (items[i])
      wait_accepted(items[i], 20000);
    while (!rails_idle())
      @(posedge core_clk);
    core_wait(300);
    if (extra.accepted)
      check_failed("a reduce descriptor was taken while every entry was taken");
    check_status_entries(collectives_param, "all entries taken");
    host.cpl_hold = 0;
    wait_quiet(5000, "all entries taken");
    core_wait(20);
    check_status_entries(0, "all entries free");

    // With the earlier entries held by their records, each entry in turn takes the
    // collective that drains last on every rail, so no later take or done touches the
    // tracker before it ends
    phase("registers: each entry holds the last collective to drain");
    for (int taken = 1; taken <= collectives_param; taken++) begin
      host.cpl_hold = 1;
      items.delete();
      for (int i = 0; i < taken; i++) begin
        items.push_back(make_collective(8, 1, 1'(i % 2)));
        host.post(items[i]);
      end
      foreach (items[i])
        wait_accepted(items[i], 20000);
      while (!rails_idle())
        @(posedge core_clk);
      core_wait(100);
      host.cpl_hold = 0;
      wait_quiet(2000, "last collective of each entry");
    end

    // Disable in mid-traffic: nothing is taken until the engine is enabled again
    phase("registers: CTRL.enable cleared in mid-traffic");
    paused = make_collective(32, 2, 1'b1);
    host.post(paused);
    core_wait(150);
    reg_write(AddrCtrl, 32'h0);
    waiting = make_collective(8, 2, 1'b0);
    host.post(waiting);
    core_wait(300);
    if (waiting.accepted)
      check_failed("a reduce descriptor was taken while CTRL.enable was 0");
    reg_write(AddrCtrl, 32'h1);
    wait_quiet(20000, "enabled again");
    check_counters("registers");

    // Without core_clk an access ends with apb_pslverr after 16 apb_clk cycles
    phase("registers: APB accesses while core_clk is stopped");
    reg_write(AddrSlotTimeout, 32'h0000_0321);
    core_wait(4);
    core_clock_stopped = 1;
    apb_access(1'b0, AddrSlotTimeout, 32'h0);
    if (apb_result != ApbError || apb_waits < 15 || apb_waits > 17)
      check_failed($sformatf("read without core_clk ended with %s after %0d wait states", apb_result.name(), apb_waits));
    apb_access(1'b1, AddrSlotTimeout, 32'h0000_0654);
    if (apb_result != ApbError || apb_waits < 15 || apb_waits > 17)
      check_failed($sformatf("write without core_clk ended with %s after %0d wait states", apb_result.name(), apb_waits));
    apb_wait(3);
    core_clock_stopped = 0;

    // The write may land once when the clock returns, never later than a new write
    apb_access(1'b0, AddrSlotTimeout, 32'h0);
    if (apb_result != ApbOkay || (apb_read_data !== 32'h0000_0321 && apb_read_data !== 32'h0000_0654))
      check_failed($sformatf("first read after core_clk returned: %s, %08h", apb_result.name(), apb_read_data));
    reg_write(AddrSlotTimeout, 32'h0000_0987);
    core_wait(100);
    reg_expect(AddrSlotTimeout, 32'h0000_0987, "no late write after core_clk returned");
    reg_write(AddrSlotTimeout, SlotTimeoutReset);
  endtask

  // Read-only registers while no event has reached the counters
  task automatic check_reset_values_ro(string what);
    reg_expect(AddrId, IdValue, {what, " ID"});
    check_status_entries(0, {what, " STATUS"});
    check_counters_zero(what);
  endtask

  // -----------------------------------------------------------------------
  // Run: a core reset in each core cycle of an APB access
  // -----------------------------------------------------------------------

  // One access with a minimum-length core reset starting offset core cycles after its setup
  task automatic access_with_core_reset(bit write, int offset, output apb_result_e result, output logic [31:0] data,
                                        output bit error_required);
    realtime fall_time;
    @(posedge apb_clk);
    fork
      apb_transfer(write, AddrSlotTimeout, 32'h0000_0ABC);
      begin
        @(posedge core_clk);
        repeat (offset) @(posedge core_clk);
        #(core_period_ns * 0.3);
        fall_time = $realtime;
        core_reset_pulse(core_reset_min_ns);
      end
    join
    result = apb_result;
    data = apb_read_data;

    // An error is owed once the APB side has had two apb_clk edges to see the reset. In the last
    // two cycles the access may still end with the acknowledge that the bank sent before it.
    error_required = fall_time < apb_end_time - 2.0 * apb_period_ns;
  endtask

  task automatic run_apb_core_reset();
    apb_result_e result;
    logic [31:0] data;
    bit error_required;
    int span;

    power_up(16'h1000, 24'h01_0000);

    // Measure one access in core cycles
    @(posedge apb_clk);
    apb_transfer(1'b1, AddrSlotTimeout, 32'h0000_0123);
    span = int'((apb_end_time - apb_start_time) / core_period_ns) + 1;
    phase($sformatf("apb and core reset: an access spans %0d core cycles", span));

    for (int pass = 0; pass < 2; pass++) begin
      bit write;
      write = pass == 0;
      phase($sformatf("apb and core reset: core reset in each core cycle of a %s", write ? "write" : "read"));
      for (int offset = 0; offset <= span; offset++) begin
        reg_write(AddrSlotTimeout, 32'h0000_0555);
        access_with_core_reset(write, offset, result, data, error_required);
        if (result == ApbAbandoned || (error_required && result != ApbError))
          check_failed($sformatf("%s with a core reset %0d core cycles in ended with %s",
                                 write ? "write" : "read", offset, result.name()));
        if (!write && result == ApbOkay && data !== 32'h0000_0555)
          check_failed($sformatf("read completed before the core reset returned %08h", data));
        wait_core_recovered();
        reg_expect(AddrSlotTimeout, SlotTimeoutReset, $sformatf("SLOT_TIMEOUT after core reset at %0d", offset));
        reg_write(AddrSlotTimeout, 32'(12'h100 + offset));
        reg_expect(AddrSlotTimeout, 32'(12'h100 + offset), "access after core reset");
      end
    end
    reg_expect(AddrCtrl, 32'h0, "CTRL after core resets");
    reg_expect(AddrRailTimeout, RailTimeoutReset, "RAIL_TIMEOUT after core resets");
  endtask

  // -----------------------------------------------------------------------
  // Run: resets in traffic, at minimum length, and in each cycle of an APB access
  // -----------------------------------------------------------------------

  // Random traffic that keeps every rail busy
  task automatic start_traffic(int count);
    set_rails(4, 5, 4, 90, 90);
    for (int i = 0; i < count; i++)
      host.post(make_collective($urandom_range(40, 8), $urandom_range(3, 1), 1'($urandom)));
  endtask

  // Offer a reduce descriptor and a beat on every rail through a core reset, try APB in it, then
  // access APB in the first cycle after it
  task automatic access_after_core_reset(string what);
    collective first;
    wait (!core_rst_n);
    core_wait(2);
    first = make_collective(8, 1, 1'b0);
    host.post(first);
    for (int r = 0; r < 8; r++)
      rails[r].inject_single_beat(16'h5A5A);

    // An access while the APB side sees the core reset ends at once
    if (apb_rst_n) begin
      @(posedge apb_clk);
      apb_transfer(1'b0, AddrStatus, 32'h0);
      if (apb_rst_n && core_rst_n == 1'b0 && apb_result != ApbError)
        check_failed($sformatf("%s: access in a core reset ended with %s", what, apb_result.name()));
      if (apb_rst_n && core_rst_n == 1'b0 && apb_end_time - apb_start_time > 3.5 * apb_period_ns)
        check_failed($sformatf("%s: access in a core reset took %0.1f apb_clk cycles", what,
                               (apb_end_time - apb_start_time) / apb_period_ns));
    end

    // The first access after both resets have ended
    wait (core_rst_n && apb_rst_n);
    if (apb_rise_edges < 2)
      apb_wait(2);
    @(posedge apb_clk);
    apb_transfer(1'b0, AddrCtrl, 32'h0);
    if (apb_result == ApbOkay && apb_read_data !== 32'h0)
      check_failed($sformatf("%s: CTRL reads %08h in the first access after a core reset", what, apb_read_data));
    if (apb_result == ApbAbandoned)
      check_failed($sformatf("%s: first APB access abandoned", what));

    wait_core_recovered();
    check_reset_values(what);
    if (first.accepted)
      check_failed($sformatf("%s: reduce descriptor taken before the engine was enabled", what));
    reg_write(AddrCtrl, 32'h1);
    wait_quiet(20000, what);
    check_counters(what);
  endtask

  // An APB access in the first cycle after the APB reset ends must complete normally
  task automatic access_after_apb_reset(logic [31:0] expected, string what);
    while (apb_rst_n)
      @(posedge apb_clk);
    while (!apb_rst_n)
      @(posedge apb_clk);
    @(posedge apb_clk);
    apb_transfer(1'b0, AddrRailTimeout, 32'h0);
    if (apb_result != ApbOkay || apb_read_data !== expected)
      check_failed($sformatf("%s: first access after the APB reset ended with %s, data %08h, expected %08h",
                             what, apb_result.name(), apb_read_data, expected));
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] previous;
    collective probe;
    int span;

    power_up(16'h1000, 24'h01_0000);

    // Core reset alone in mid-traffic, cutting a frame on tx
    phase("resets: core reset in mid-traffic");
    start_traffic(8);
    while (!(rails[2].frame != null && rails[2].frame_beat > 8))
      @(posedge core_clk);
    #(core_period_ns * 0.4);
    fork
      core_reset_pulse(core_reset_min_ns + 17.0);
      access_after_core_reset("core reset in traffic");
    join

    // APB reset alone in mid-traffic, in a write
    phase("resets: APB reset in mid-traffic");
    reg_write(AddrRailTimeout, 32'd30000);
    start_traffic(6);
    core_wait(400);
    fork
      begin
        @(posedge apb_clk);
        apb_transfer(1'b1, AddrRailTimeout, 32'd40000);
      end
      begin
        apb_wait(2);
        #3.3;
        apb_reset_pulse(apb_reset_min_ns + 23.0);
      end
      begin
        while (apb_rst_n)
          @(posedge apb_clk);
        while (!apb_rst_n)
          @(posedge apb_clk);
        @(posedge apb_clk);
        apb_transfer(1'b0, AddrRailTimeout, 32'h0);
        if (apb_result != ApbOkay || (apb_read_data !== 32'd30000 && apb_read_data !== 32'd40000))
          check_failed($sformatf("first access after APB reset in traffic: %s, %08h", apb_result.name(), apb_read_data));
      end
    join
    reg_write(AddrRailTimeout, 32'd50000);
    core_wait(100);
    reg_expect(AddrRailTimeout, 32'd50000, "no late write after APB reset");
    reg_expect(AddrCtrl, 32'h1, "CTRL kept through APB reset");
    reg_expect(AddrSlotTimeout, SlotTimeoutReset, "SLOT_TIMEOUT kept through APB reset");
    wait_quiet(30000, "APB reset in traffic");
    check_counters("APB reset in traffic");

    // Minimum-length resets, alone and together, from random points in traffic
    for (int round = 0; round < 4; round++) begin
      string what;
      what = round == 0 ? "core reset at minimum length" :
             round == 1 ? "APB reset at minimum length" :
             round == 2 ? "both resets at minimum length together" : "both resets at minimum length, overlapping";
      phase({"resets: ", what});
      reg_write(AddrRailTimeout, 32'd30000);
      start_traffic(4);
      core_wait($urandom_range(900, 200));
      #(core_period_ns * ($urandom_range(9, 1) / 10.0));
      if (round == 1) begin
        fork
          apb_reset_pulse(apb_reset_min_ns);
          access_after_apb_reset(32'd30000, what);
        join
        reg_expect(AddrCtrl, 32'h1, {what, " CTRL"});
        wait_quiet(30000, what);
        check_counters(what);
      end else begin
        fork
          core_reset_pulse(core_reset_min_ns);
          begin
            if (round == 3)
              #($urandom_range(30, 5) * 1.0);
            apb_reset_pulse(apb_reset_min_ns);
          end
          access_after_core_reset(what);
        join
      end
    end

    // APB reset, and both resets, in each apb_clk cycle of a write
    @(posedge apb_clk);
    apb_transfer(1'b0, AddrId, 32'h0);
    span = int'((apb_end_time - apb_start_time) / apb_period_ns) + 1;
    for (int both = 0; both < 2; both++) begin
      phase($sformatf("resets: %s in each cycle of a write", both ? "both resets" : "APB reset"));
      for (int offset = 0; offset <= span; offset++) begin
        previous = 32'(16'h0200 + offset);
        reg_write(AddrSlotTimeout, previous);
        @(posedge apb_clk);
        fork
          apb_transfer(1'b1, AddrSlotTimeout, 32'h0000_0F0F);
          begin
            repeat (offset) @(posedge apb_clk);
            #(apb_period_ns * 0.37);
            fork
              apb_reset_pulse(apb_reset_min_ns);
              if (both)
                core_reset_pulse(core_reset_min_ns);
            join
          end
        join
        if (both) begin
          wait_core_recovered();
          reg_expect(AddrSlotTimeout, SlotTimeoutReset, "SLOT_TIMEOUT after both resets in a write");
        end else begin
          apb_wait(3);
          reg_read(AddrSlotTimeout, value);
          if (value !== previous && value !== 32'h0000_0F0F)
            check_failed($sformatf("write caught by an APB reset left SLOT_TIMEOUT at %08h", value));
        end
        reg_write(AddrSlotTimeout, 32'h0000_0777);
        core_wait(60);
        reg_expect(AddrSlotTimeout, 32'h0000_0777, "access after a reset in a write");
      end
    end

    // APB reset in each apb_clk cycle of a read
    phase("resets: APB reset in each cycle of a read");
    for (int offset = 0; offset <= span; offset++) begin
      @(posedge apb_clk);
      fork
        apb_transfer(1'b0, AddrSlotTimeout, 32'h0);
        begin
          repeat (offset) @(posedge apb_clk);
          #(apb_period_ns * 0.61);
          apb_reset_pulse(apb_reset_min_ns);
        end
      join
      if (apb_result == ApbOkay && apb_read_data !== 32'h0000_0777)
        check_failed($sformatf("read with an APB reset returned %08h", apb_read_data));
      apb_wait(3);
      reg_expect(AddrSlotTimeout, 32'h0000_0777, "read after an APB reset in a read");
    end

    // The engine still works
    reg_write(AddrSlotTimeout, SlotTimeoutReset);
    reg_write(AddrCtrl, 32'h1);
    probe = make_collective(16, 2, 1'b1);
    host.post(probe);
    wait_quiet(20000, "after resets");
  endtask

  // -----------------------------------------------------------------------
  // Run: random traffic
  // -----------------------------------------------------------------------

  // Fresh rail behaviour: spacing, idle beats, flows and backpressure
  function automatic void shuffle_rail(int r);
    rails[r].spacing = $urandom_range(6, 1);
    rails[r].idle_pct = $urandom_range(15);
    rails[r].flows_max = $urandom_range(4, 1);
    rails[r].tx_ready_pct = $urandom_range(100, 60);
    rails[r].cd_ready_pct = $urandom_range(100, 60);
  endfunction

  task automatic run_random();
    collective items[$];
    collective reusable[$];
    int slot_cycles;
    int count;
    int max_contributions;
    bit done_posting;
    logic [31:0] value;
    logic [31:0] last_counts[32];

    // Seeds differ in slot timeout, contributions and whether records are taken at once
    slot_cycles = seed % 2 ? 4096 : 3000;
    max_contributions = seed % 2 ? 4 : 3;
    power_up(slot_cycles, 20000);
    for (int r = 0; r < 8; r++) begin
      shuffle_rail(r);
      rails[r].early_pct = 50;
    end
    host.cpl_ready_pct = seed % 3 == 0 ? 100 : $urandom_range(100, 60);
    host.gap_max = 40;
    foreach (last_counts[i])
      last_counts[i] = 0;
    count = 24;
    phase($sformatf("random: seed %0d, %0d collectives, slot timeout %0d", seed, count, slot_cycles));

    done_posting = 0;
    fork
      // Post collectives with faults, slow rails, busy copies, invalid ones and reused identifiers
      begin
        for (int i = 0; i < count; i++) begin
          collective item;
          int pick;
          int length;
          length = $urandom_range(40, 1);
          item = make_collective(length, $urandom_range(max_contributions, 1), 1'($urandom));
          if (reusable.size() > 0 && chance(20)) begin
            collective old;
            old = reusable.pop_front();
            item.id = old.id;
          end
          pick = $urandom_range(99);
          if (pick < 6) begin
            item.length = 0;
            item.expected = OutcomeInvalid;
          end else if (pick < 10) begin
            item.contributions = 0;
            item.expected = OutcomeInvalid;
          end else if (pick < 16) begin
            item.plan_fault(FaultWithhold, $urandom_range(length - 1));
          end else if (pick < 22) begin
            item.plan_fault(FaultBreak, $urandom_range(length - 1));
          end else if (pick < 25) begin
            item.plan_fault(FaultStall, $urandom_range(length - 1));
          end else if (pick < 31) begin
            item.plan_fault(FaultMute, $urandom_range(length < 8 ? length - 1 : 7));
          end else if (pick < 35) begin
            item.plan_fault(FaultPause, $urandom_range(length - 1));
          end else if (pick < 55) begin
            item.delay_rail = $urandom_range(length < 8 ? length - 1 : 7);
            item.delay_cycles = $urandom_range(300, 50);
          end
          host.post(item);
          items.push_back(item);

          // A copy right behind a healthy collective finds its identifier live
          if (item.expected == OutcomeClean && item.fault == FaultNone && chance(15)) begin
            collective copy;
            int copy_length;
            copy_length = $urandom_range(20, 1);
            copy = new(item.id, copy_length, 2, 1'b0, item.address + 33'h10_0000);
            copy.expected = OutcomeBusy;
            host.post(copy);
          end

          // Stray beats that the slices drop
          if (chance(10))
            rails[$urandom_range(7)].inject_bad_header(item.id);
          if (chance(10))
            rails[$urandom_range(7)].inject_idle_beat();
          if (chance(8))
            rails[$urandom_range(7)].inject_burst($urandom_range(80, 20));

          // Identifiers of clean collectives become free after their record
          foreach (items[k])
            if (items[k].recorded && items[k].expected == OutcomeClean && items[k].record_cycle + 50 < cycle) begin
              reusable.push_back(items[k]);
              items.delete(k);
              break;
            end
          core_wait($urandom_range(300));
        end
        wait_quiet(60000, "random traffic");
        done_posting = 1;
      end

      // Change rail behaviour as the traffic runs
      begin
        while (!done_posting) begin
          shuffle_rail($urandom_range(7));
          core_wait($urandom_range(600, 200));
        end
      end

      // Read registers alongside the traffic
      begin
        while (!done_posting) begin
          int rail;
          int which;
          rail = $urandom_range(7);
          which = $urandom_range(5);
          case (which)
            0: reg_expect(AddrId, IdValue, "ID in traffic");
            1: begin
              reg_read(AddrStatus, value);
              if (value[31:8] != 24'(collectives_param))
                check_failed($sformatf("STATUS reads %08h in traffic", value));
            end
            2: reg_expect(AddrSlotTimeout, 32'(slot_cycles), "SLOT_TIMEOUT in traffic");
            default: begin
              logic [11:0] addr;
              addr = AddrRailChunks + 12'(16 * rail) + 12'(4 * (which - 3));
              reg_read(addr, value);
              if (value < last_counts[4 * rail + which - 3])
                check_failed($sformatf("counter %03h went down from %0d to %0d", addr, last_counts[4 * rail + which - 3], value));
              if (which == 3 && value > 32'(rails[rail].expect_chunks))
                check_failed($sformatf("RAIL_CHUNKS[%0d] reads %0d, only %0d chunks drained", rail, value,
                                       rails[rail].expect_chunks));
              last_counts[4 * rail + which - 3] = value;
            end
          endcase
          core_wait($urandom_range(200, 20));
        end
      end
    join
    core_wait(slot_cycles + 400);
    begin
      int early;
      early = 0;
      for (int r = 0; r < 8; r++)
        early += rails[r].early_chunks;
      phase($sformatf("random: %0d chunks opened by peers ahead of their descriptor", early));
    end
    check_counters("random");
    check_status_entries(0, "random STATUS");
  endtask

  // -----------------------------------------------------------------------
  // Run: every slot of every rail
  // -----------------------------------------------------------------------

  // Nothing left to send, apart from contributions held back for later
  function automatic bit rails_sent();
    for (int r = 0; r < 8; r++) begin
      foreach (rails[r].pending[i])
        if (rails[r].pending[i].not_before <= cycle)
          return 0;
      foreach (rails[r].flows[f])
        if (rails[r].flows[f] != null)
          return 0;
    end
    return 1;
  endfunction

  task automatic wait_rails_sent(int limit, string what);
    int waited;
    waited = 0;
    while (!rails_sent()) begin
      @(posedge core_clk);
      if (++waited > limit) begin
        check_failed($sformatf("%s: contributions still unsent after %0d cycles", what, limit));
        dump_state();
        return;
      end
    end
  endtask

  // Descriptors of a collective whose contributions wait take the first held slots
  // of the allocation order on every rail. One-beat contributions for those chunks
  // must do no harm.
  task automatic hold_slots(int held, output collective holder);
    holder = null;
    if (held == 0)
      return;
    holder = make_collective(8 * held, 2, 1'($urandom));
    holder.start_after = cycle + 100000;
    host.post(holder);
    wait_accepted(holder, 2000);
    core_wait(8 * held + 40);
    for (int r = 0; r < 8; r++)
      rails[r].inject_single_beats_of(holder);
    wait_rails_sent(200, "one-beat contributions");
  endtask

  task automatic release_slots(collective holder);
    if (holder != null)
      for (int r = 0; r < 8; r++)
        rails[r].release_contributions(holder);
    wait_quiet(20000, "held slots");
  endtask

  // Peers send a one-contribution chunk on every rail before its collective is
  // posted. Its descriptor joins while the beats stream in, or once the chunk is
  // whole, and a slot must not complete before that. A contribution that streams
  // in pauses, so a slot that completed at the join would drain unwritten lines.
  task automatic peers_ahead_round(int held, bit late);
    collective holder;
    collective target;
    string join_point;

    set_rails(4, 0, 4, 100, 100);
    hold_slots(held, holder);
    target = make_collective(8, 1, late);
    join_point = late ? "after the chunk" : "mid-stream";
    phase($sformatf("slots: peers ahead of %s on every rail, behind %0d held slots, descriptor %s", target.name(),
                    held, join_point));
    for (int r = 0; r < 8; r++) begin
      rails[r].open_ahead(target, 48, late ? 0 : 60);

      // The chunk opens its slot before the collective has an entry
      rails[r].expect_unmatched++;
    end
    if (late) begin
      wait_rails_sent(200, "chunks ahead");
      core_wait(40);
    end else begin
      core_wait(24);
    end
    host.post(target);
    wait_recorded(target, 3000);
    release_slots(holder);
  endtask

  // A contribution cut by a resend of its chunk on the same flow fails its slot, and
  // the resend and a copy on another flow find the slot failing while the cut beats
  // are still being written
  task automatic cut_round(int held);
    collective holder;
    collective target;

    set_rails(4, 0, 2, 100, 100);
    hold_slots(held, holder);
    target = make_collective(8, 2, 1'(held % 2));
    target.fault = FaultCut;

    // The entry ends at the first failed report, so later rails may miss the record
    target.expected = OutcomeEnded;
    target.failed_mask = 8'hFF;
    phase($sformatf("slots: %s cut and resent on every rail, behind %0d held slots", target.name(), held));
    host.post(target);
    wait_recorded(target, 3000);
    release_slots(holder);
  endtask

  // With a slot timeout of two cycles, a chunk whose only contribution streams at
  // full rate times out after its last beat, before that beat is written, so it
  // never completes although its descriptor joined. Single beats that cut one
  // another first hold the slots ahead of it in the allocation order.
  task automatic timeout_in_flight_round(int cuts);
    collective target;

    set_rails(4, 0, 1, 100, 100);
    target = make_collective(8, 1, 1'(cuts % 2));
    target.expected = OutcomeEnded;
    target.failed_mask = 8'hFF;
    phase($sformatf("slots: %s times out with its last write in flight, behind %0d cut slots", target.name(), cuts));
    for (int r = 0; r < 8; r++)
      rails[r].cut_ahead(16'hFFC0, cuts, target);
    core_wait(cuts + 24);
    host.post(target);
    wait_recorded(target, 3000);
    wait_quiet(2000, "timeout in flight");
  endtask

  // Four slots of every rail time out on consecutive cycles while a beat is dropped
  // on every cycle, so each report queue takes two events a cycle for a while
  task automatic fill_report_queues();
    reg_write(AddrSlotTimeout, 32'd600);
    set_rails(4, 0, 4, 100, 100);
    phase("slots: four timeouts together under a burst of drops on every rail");
    for (int r = 0; r < 8; r++)
      for (int c = 0; c < 4; c++)
        rails[r].inject_stray_contribution(16'hFFE0, 16'(c));
    wait_rails_sent(2000, "stray contributions");
    core_wait(slot_timeout - 40);
    for (int r = 0; r < 8; r++)
      rails[r].inject_burst(120);
    wait_quiet(2000, "report queues");
    core_wait(100);
  endtask

  // Stray contributions that meet a full slot table, a slot that disagrees with
  // their header, and a flow closed under them
  task automatic stray_lookups();
    collective holder;

    phase("slots: a contribution outside the window while every slot is held");
    set_rails(4, 0, 4, 100, 100);
    hold_slots(8, holder);
    core_wait(50);
    for (int r = 0; r < 8; r++)
      rails[r].inject_outside_window(16'hFFB0);
    wait_rails_sent(500, "contributions outside the window");
    release_slots(holder);
    check_counters("outside the window");

    reg_write(AddrSlotTimeout, 32'd300);
    phase("slots: a header that disagrees with the slot that a stray opened");
    set_rails(4, 0, 2, 100, 100);
    for (int r = 0; r < 8; r++)
      rails[r].inject_disagreeing_copy(16'hFFB1);
    wait_quiet(2000, "disagreeing copies");
    core_wait(slot_timeout + 200);

    phase("slots: a flow closed under its contribution starts a new one");
    set_rails(4, 0, 1, 100, 100);
    for (int r = 0; r < 8; r++)
      rails[r].inject_closed_then_new(16'hFFB2, slot_timeout + 300);
    wait_quiet(3000, "closed flows");
    core_wait(slot_timeout + 200);
    reg_write(AddrSlotTimeout, 32'd8000);
    check_counters("stray lookups");
  endtask

  task automatic run_slots();
    power_up(8000, 30000);
    for (int held = 0; held < 8; held++) begin
      peers_ahead_round(held, 0);
      peers_ahead_round(held, 1);
      cut_round(held);
    end

    // Chunks completed by their descriptor, at every position of the drain queue
    for (int i = 0; i < 8; i++)
      peers_ahead_round(0, 1);
    check_counters("peers ahead");

    reg_write(AddrSlotTimeout, 32'd2);
    for (int cuts = 0; cuts < 8; cuts++)
      timeout_in_flight_round(cuts);
    reg_write(AddrSlotTimeout, 32'd8000);
    check_counters("timeouts in flight");
    stray_lookups();

    // Bad headers on every rail
    phase("slots: a bad header on every rail");
    for (int r = 0; r < 8; r++)
      rails[r].inject_bad_header(16'hFFD0);
    wait_quiet(2000, "bad headers");
    check_counters("bad headers");
    fill_report_queues();
    check_counters("report queues");
    check_status_entries(0, "slots STATUS");
  endtask

  // -----------------------------------------------------------------------
  // Run: a late peer's slot keeps the identifier of a failed collective
  // -----------------------------------------------------------------------

  localparam logic [15:0] HalfOne = 16'h3C00;
  localparam logic [15:0] HalfTwo = 16'h4000;
  localparam logic [15:0] HalfFour = 16'h4400;
  localparam logic [15:0] HalfSeven = 16'h4700;
  localparam logic [15:0] HalfHundred = 16'h5640;

  // Queue a contribution to chunk 0 on rail 0 with one value in every element
  function automatic contribution chunk_zero_contribution(collective item, int beats, int flow, logic [15:0] value,
                                                          longint not_before);
    contribution part;
    logic [63:0] header;
    header = make_header(item.id, 16'd0, 8'(item.contributions), item.bf16);
    part = new(null, header, item.bf16, beats, 1'b1, 1'b0);
    part.filled = 1;
    part.fill = value;
    part.flow = flow;
    part.not_before = not_before;
    rails[0].pending.push_back(part);
    return part;
  endfunction

  task automatic wait_emitted(collective item, int limit);
    int waited;
    waited = 0;
    while (item.emitted[0] == 0) begin
      @(posedge core_clk);
      if (++waited > limit) begin
        check_failed($sformatf("%s: no chunk descriptor on rail 0 after %0d cycles", item.name(), limit));
        return;
      end
    end
  endtask

  // A peer's contribution fails chunk 0 of collective X on rail 0. A slow peer then opens a
  // slot for the same chunk while X is retiring, and X's identifier is posted again until it
  // is taken. The slot must keep the identifier busy until it has timed out, so the new
  // chunk sums only its own three contributions.
  task automatic run_late_peer();
    collective failed;
    collective reuse;
    contribution first;
    contribution broken;
    contribution late;
    contribution part;
    longint record_cycle;
    longint late_last;
    int attempts;
    int wrong;
    int lane_value;

    power_up(300, 20000);
    set_rails(1, 0, 4, 100, 100);
    host.immediate_limit = 10;

    // Fail chunk 0 of X with a peer cut short after six beats
    phase("late peer: collective X fails on rail 0, slot timeout 300");
    failed = make_collective(1, 3, FormatFp16);
    failed.scripted = 1;
    failed.expected = OutcomeFailed;
    failed.failed_mask = 8'h01;
    host.post(failed);
    wait_emitted(failed, 500);
    first = chunk_zero_contribution(failed, BeatsPerChunk, 0, HalfOne, cycle);
    broken = chunk_zero_contribution(failed, 6, 1, HalfOne, cycle);
    broken.after = first;
    broken.after_beats = BeatsPerChunk;
    rails[0].expect_fails++;
    wait_recorded(failed, 2000);
    record_cycle = failed.record_cycle;
    phase($sformatf("late peer: record of X %s", completion_text(failed.record)));

    // The slow peer's contribution opens a slot of its own, which times out
    late = chunk_zero_contribution(failed, BeatsPerChunk, 2, HalfHundred, record_cycle + 20);
    rails[0].expect_fails++;
    while (late.sent < BeatsPerChunk) begin
      @(posedge core_clk);
      if (cycle > record_cycle + 1000) begin
        check_failed("late peer: the slow peer's contribution was not taken");
        break;
      end
    end
    late_last = cycle;
    phase($sformatf("late peer: slow peer's last beat %0d cycles after the record", late_last - record_cycle));

    // Post X's identifier again until it is not busy
    while (cycle < record_cycle + 300)
      @(posedge core_clk);
    attempts = 0;
    reuse = null;
    while (reuse == null && cycle < record_cycle + 2000) begin
      collective attempt;
      int waited;
      attempt = new(failed.id, 1, 3, FormatFp16, failed.address + 33'h4_0000);
      attempt.scripted = 1;
      attempt.may_be_busy = 1;
      host.post(attempt);
      wait_accepted(attempt, 200);
      waited = 0;
      while (!attempt.recorded && waited < 20) begin
        @(posedge core_clk);
        waited++;
      end
      if (attempt.recorded && attempt.expected == OutcomeBusy)
        attempts++;
      else
        reuse = attempt;
    end
    if (reuse == null) begin
      check_failed("late peer: X's identifier still busy 2000 cycles after its record");
      return;
    end
    phase($sformatf("late peer: reuse taken %0d cycles after the record, after %0d busy records", reuse.accept_cycle - record_cycle,
                    attempts));
    if (reuse.accept_cycle < late_last + slot_timeout)
      check_failed($sformatf("late peer: reuse taken %0d cycles after the slow peer's last beat, before its slot timed out",
                             reuse.accept_cycle - late_last));
    if (reuse.accept_cycle > late_last + slot_timeout + 100)
      check_failed($sformatf("late peer: reuse taken %0d cycles after the slow peer's last beat, 100 more than the slot timeout",
                             reuse.accept_cycle - late_last));

    // The new collective's three contributions follow its descriptor
    rails[0].capture_key = {16'd0, failed.id};
    rails[0].capture_owner = reuse;
    rails[0].captured.delete();
    rails[0].capture_armed = 1;
    wait_emitted(reuse, 500);
    first = chunk_zero_contribution(reuse, BeatsPerChunk, 0, HalfOne, cycle);
    part = chunk_zero_contribution(reuse, BeatsPerChunk, 1, HalfFour, cycle);
    part.after = first;
    part.after_beats = 1;
    late = chunk_zero_contribution(reuse, BeatsPerChunk, 2, HalfTwo, cycle);
    late.after = part;
    late.after_beats = 1;
    while (rails[0].capture_armed) begin
      @(posedge core_clk);
      if (cycle > reuse.accept_cycle + 2000) begin
        check_failed("late peer: the new chunk did not drain");
        break;
      end
    end

    // Check every element of the drained chunk
    wrong = 0;
    lane_value = -1;
    foreach (rails[0].captured[line])
      for (int lane = 0; lane < 8; lane++)
        if (rails[0].captured[line][16*lane +: 16] !== HalfSeven) begin
          if (wrong == 0)
            lane_value = int'(rails[0].captured[line][16*lane +: 16]);
          wrong++;
        end
    if (rails[0].captured.size() != BeatsPerChunk || wrong != 0)
      check_failed($sformatf("late peer: %0d of %0d elements of the new chunk differ from 16'h%04h, the first reads 16'h%04h",
                             wrong, 8 * rails[0].captured.size(), HalfSeven, lane_value));
    else
      phase($sformatf("late peer: every element of the new chunk is 16'h%04h", HalfSeven));
    wait_recorded(reuse, 2000);
    phase($sformatf("late peer: record of the reuse %s", completion_text(reuse.record)));
    wait_quiet(2000, "late peer");
    check_counters("late peer");
    check_status_entries(0, "late peer STATUS");
  endtask

  // -----------------------------------------------------------------------
  // Run selection and watchdog
  // -----------------------------------------------------------------------

  initial begin
    #100000000.0;
    $display("%0d: watchdog expired", cycle);
    dump_state();
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    #0.05;
    $display("cre_top_tb: test %s, seed %0d, core_clk %0.3f ns, apb_clk %0.3f ns", test_name, seed, core_period_ns,
             apb_period_ns);
    if (self_check_basics() != 0)
      check_failed("bench arithmetic self-check");
    case (test_name)
      "workload":       run_workload();
      "collectives":    run_collectives();
      "identifier":     run_identifier();
      "dead_rail":      run_dead_rail();
      "registers":      run_registers();
      "apb_core_reset": run_apb_core_reset();
      "resets":         run_resets();
      "slots":          run_slots();
      "late_peer":      run_late_peer();
      "random":         run_random();
      default:          check_failed($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
