// Rail slice four-state testbench
`timescale 1ns/1ps

module cre_slice_xcheck_tb;

  localparam real CorePeriod = 1.25;
  localparam int ResetCycles = 8;
  localparam int RunCycles = 64;
  localparam int Controls = 7;

  // Inputs at rest: no traffic, readies high, enabled, scan off
  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rx_valid = 1'b0;
  logic [127:0] rx_data = '0;
  logic         rx_sop = 1'b0;
  logic         rx_eop = 1'b0;
  logic [1:0]   rx_flow = '0;
  logic [63:0]  rx_header = '0;
  logic         tx_ready = 1'b1;
  logic         cd_in_valid = 1'b0;
  logic [63:0]  cd_in_data = '0;
  logic         cd_out_ready = 1'b1;
  logic         cfg_enable = 1'b1;
  logic [15:0]  cfg_slot_timeout = 16'h1000;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;

  wire          rx_ready;
  wire          tx_valid;
  wire [127:0]  tx_data;
  wire          tx_sop;
  wire          tx_eop;
  wire [63:0]   tx_header;
  wire          cd_in_ready;
  wire          cd_out_valid;
  wire [63:0]   cd_out_data;
  wire          rpt_valid;
  wire [31:0]   rpt_data;
  wire [3:0]    scan_out;

  cre_slice dut (
    .core_clk(core_clk), .rst_n(rst_n),
    .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data), .rx_sop(rx_sop), .rx_eop(rx_eop),
    .rx_flow(rx_flow), .rx_header(rx_header),
    .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data), .tx_sop(tx_sop), .tx_eop(tx_eop),
    .tx_header(tx_header),
    .cd_in_valid(cd_in_valid), .cd_in_ready(cd_in_ready), .cd_in_data(cd_in_data),
    .cd_out_valid(cd_out_valid), .cd_out_ready(cd_out_ready), .cd_out_data(cd_out_data),
    .rpt_valid(rpt_valid), .rpt_data(rpt_data),
    .cfg_enable(cfg_enable), .cfg_slot_timeout(cfg_slot_timeout),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(CorePeriod / 2) core_clk = ~core_clk;

  // Judged outputs
  wire [Controls-1:0] controls = {rx_ready, tx_valid, tx_sop, tx_eop, cd_in_ready, cd_out_valid, rpt_valid};
  string names [Controls] = '{"rx_ready", "tx_valid", "tx_sop", "tx_eop", "cd_in_ready", "cd_out_valid",
                              "rpt_valid"};

  int unknown_samples [Controls];
  realtime first_unknown [Controls];
  int samples = 0;

  // Sample every judged output once a cycle, on the falling edge
  task automatic sample(string window);
    samples++;
    for (int bit_index = 0; bit_index < Controls; bit_index++) begin
      logic value = controls[Controls-1-bit_index];
      if (value !== 1'b0 && value !== 1'b1) begin
        if (unknown_samples[bit_index] == 0) begin
          first_unknown[bit_index] = $realtime;
          $display("xcheck: %s is %b %s at %0.3f ns", names[bit_index], value, window, $realtime);
        end
        unknown_samples[bit_index]++;
      end
    end
  endtask

  int unknown_at_start;
  int failed;

  initial begin
    for (int bit_index = 0; bit_index < Controls; bit_index++) unknown_samples[bit_index] = 0;
    $display("xcheck: cre_slice, func mode (scan_en 0), zero-delay cells, every register starting unknown");

    // Count the outputs that are unknown before the first edge
    #(CorePeriod / 4);
    unknown_at_start = 0;
    for (int bit_index = 0; bit_index < Controls; bit_index++)
      if (controls[bit_index] !== 1'b0 && controls[bit_index] !== 1'b1) unknown_at_start++;
    $display("xcheck: %0d of %0d judged outputs unknown before the first edge", unknown_at_start, Controls);

    // Hold rst_n low, then judge from the second edge in reset
    @(negedge core_clk);
    @(negedge core_clk);
    repeat (ResetCycles - 2) begin
      @(negedge core_clk);
      sample("in reset");
    end
    rst_n = 1'b1;
    $display("xcheck: rst_n released at %0.3f ns after %0d cycles", $realtime, ResetCycles);

    // Run at rest after the reset
    repeat (RunCycles) begin
      @(negedge core_clk);
      sample("after reset");
    end

    failed = 0;
    $display("xcheck: at the end rx_ready %b, cd_in_ready %b, tx_valid %b, cd_out_valid %b, rpt_valid %b",
             rx_ready, cd_in_ready, tx_valid, cd_out_valid, rpt_valid);
    $display("xcheck: %-14s %8s %18s", "output", "unknown", "first_unknown_ns");
    for (int bit_index = 0; bit_index < Controls; bit_index++) begin
      if (unknown_samples[bit_index] > 0) begin
        failed++;
        $display("xcheck: %-14s %8d %18.3f", names[bit_index], unknown_samples[bit_index], first_unknown[bit_index]);
      end else begin
        $display("xcheck: %-14s %8d %18s", names[bit_index], 0, "-");
      end
    end
    $display("xcheck: %0d samples of %0d outputs over %0d cycles", samples, Controls, ResetCycles - 2 + RunCycles);
    if (failed == 0 && samples > 0) $display("xcheck: PASS cre_slice");
    else $display("xcheck: FAIL cre_slice, %0d outputs unknown", failed);
    $finish;
  end

endmodule
