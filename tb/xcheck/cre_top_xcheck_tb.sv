// Engine top four-state testbench
`timescale 1ns/1ps

module cre_top_xcheck_tb;

  localparam real CorePeriod = 1.25;
  localparam real ApbPeriod = 10.0;
  localparam int CoreResetCycles = 48;
  localparam int ApbResetCycles = 6;
  localparam int JudgeFromCycle = 16;
  localparam int RunCycles = 200;
  localparam int Rails = 8;
  localparam int Controls = 5 * Rails + 4;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  // Rails at rest: no beats, transmitters and descriptor sinks ready
  logic         rx_valid  [Rails];
  wire          rx_ready  [Rails];
  logic [127:0] rx_data   [Rails];
  logic         rx_sop    [Rails];
  logic         rx_eop    [Rails];
  logic [1:0]   rx_flow   [Rails];
  logic [63:0]  rx_header [Rails];
  wire          tx_valid  [Rails];
  logic         tx_ready  [Rails];
  wire  [127:0] tx_data   [Rails];
  wire          tx_sop    [Rails];
  wire          tx_eop    [Rails];
  wire  [63:0]  tx_header [Rails];
  wire          cd_valid  [Rails];
  logic         cd_ready  [Rails];
  wire  [63:0]  cd_data   [Rails];

  initial begin
    for (int rail = 0; rail < Rails; rail++) begin
      rx_valid[rail] = 1'b0;
      rx_data[rail] = '0;
      rx_sop[rail] = 1'b0;
      rx_eop[rail] = 1'b0;
      rx_flow[rail] = '0;
      rx_header[rail] = '0;
      tx_ready[rail] = 1'b1;
      cd_ready[rail] = 1'b1;
    end
  end

  // Host ports at rest, scan off
  logic         desc_valid = 1'b0;
  wire          desc_ready;
  logic [127:0] desc_data = '0;
  wire          cpl_valid;
  logic         cpl_ready = 1'b1;
  wire  [63:0]  cpl_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

`define RAIL_PORTS(r) \
    .rail``r``_rx_valid(rx_valid[r]), .rail``r``_rx_ready(rx_ready[r]), .rail``r``_rx_data(rx_data[r]), \
    .rail``r``_rx_sop(rx_sop[r]), .rail``r``_rx_eop(rx_eop[r]), .rail``r``_rx_flow(rx_flow[r]), \
    .rail``r``_rx_header(rx_header[r]), \
    .rail``r``_tx_valid(tx_valid[r]), .rail``r``_tx_ready(tx_ready[r]), .rail``r``_tx_data(tx_data[r]), \
    .rail``r``_tx_sop(tx_sop[r]), .rail``r``_tx_eop(tx_eop[r]), .rail``r``_tx_header(tx_header[r]), \
    .rail``r``_cd_valid(cd_valid[r]), .rail``r``_cd_ready(cd_ready[r]), .rail``r``_cd_data(cd_data[r]),

  cre_top dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    `RAIL_PORTS(0) `RAIL_PORTS(1) `RAIL_PORTS(2) `RAIL_PORTS(3)
    `RAIL_PORTS(4) `RAIL_PORTS(5) `RAIL_PORTS(6) `RAIL_PORTS(7)
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_data(desc_data),
    .cpl_valid(cpl_valid), .cpl_ready(cpl_ready), .cpl_data(cpl_data),
    .apb_clk(apb_clk), .apb_rst_n(apb_rst_n), .apb_psel(apb_psel), .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

`undef RAIL_PORTS

  // Keep the APB edges off the core grid
  always #(CorePeriod / 2) core_clk = ~core_clk;
  initial begin
    #0.21;
    forever #(ApbPeriod / 2) apb_clk = ~apb_clk;
  end

  // Judged outputs, with their names
  logic [Controls-1:0] controls;
  string names [Controls];

  always_comb begin
    for (int rail = 0; rail < Rails; rail++) begin
      controls[5 * rail + 0] = rx_ready[rail];
      controls[5 * rail + 1] = tx_valid[rail];
      controls[5 * rail + 2] = tx_sop[rail];
      controls[5 * rail + 3] = tx_eop[rail];
      controls[5 * rail + 4] = cd_valid[rail];
    end
    controls[5 * Rails + 0] = desc_ready;
    controls[5 * Rails + 1] = cpl_valid;
    controls[5 * Rails + 2] = apb_pready;
    controls[5 * Rails + 3] = apb_pslverr;
  end

  initial begin
    for (int rail = 0; rail < Rails; rail++) begin
      names[5 * rail + 0] = $sformatf("rail%0d_rx_ready", rail);
      names[5 * rail + 1] = $sformatf("rail%0d_tx_valid", rail);
      names[5 * rail + 2] = $sformatf("rail%0d_tx_sop", rail);
      names[5 * rail + 3] = $sformatf("rail%0d_tx_eop", rail);
      names[5 * rail + 4] = $sformatf("rail%0d_cd_valid", rail);
    end
    names[5 * Rails + 0] = "desc_ready";
    names[5 * Rails + 1] = "cpl_valid";
    names[5 * Rails + 2] = "apb_pready";
    names[5 * Rails + 3] = "apb_pslverr";
  end

  int unknown_samples [Controls];
  realtime first_unknown [Controls];
  int samples = 0;
  bit judging = 0;
  string window = "in reset";

  // Sample every judged output once a core cycle, on the falling edge
  always @(negedge core_clk) begin
    if (judging) begin
      samples++;
      for (int index = 0; index < Controls; index++) begin
        if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
          if (unknown_samples[index] == 0) begin
            first_unknown[index] = $realtime;
            $display("xcheck: %s is %b %s at %0.3f ns", names[index], controls[index], window, $realtime);
          end
          unknown_samples[index]++;
        end
      end
    end
  end

  // Release apb_rst_n after its minimum of 4 APB and 4 core cycles, with margin
  initial begin
    #(ApbResetCycles * ApbPeriod + 0.37);
    apb_rst_n = 1'b1;
    $display("xcheck: apb_rst_n released at %0.3f ns", $realtime);
  end

  // Access one register over APB
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] data, output logic error);
    int waits = 0;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write_data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    do begin
      @(posedge apb_clk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 32);
    data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (write) $display("xcheck: APB write to 12'h%03h, pslverr %b, after %0d APB cycles", address, error, waits);
    else $display("xcheck: APB read of 12'h%03h gave %h, pslverr %b, after %0d APB cycles", address, data, error, waits);
  endtask

  int unknown_at_start;
  int failed;
  logic [31:0] read_data;
  logic read_error;

  initial begin
    for (int index = 0; index < Controls; index++) unknown_samples[index] = 0;
    $display("xcheck: cre_top with cre_slice, func mode (scan_en 0), zero-delay cells, every register starting unknown");

    // Count the outputs that are unknown before the first edge
    #(CorePeriod / 4);
    unknown_at_start = 0;
    for (int index = 0; index < Controls; index++)
      if (controls[index] !== 1'b0 && controls[index] !== 1'b1) unknown_at_start++;
    $display("xcheck: %0d of %0d judged outputs unknown before the first edge", unknown_at_start, Controls);

    // Judge from well after both resets have reached every register
    repeat (JudgeFromCycle) @(posedge core_clk);
    judging = 1;
    repeat (CoreResetCycles - JudgeFromCycle) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    $display("xcheck: core_rst_n released at %0.3f ns after %0d core cycles", $realtime, CoreResetCycles);
    window = "after reset";

    // Run at rest, read the ID register, enable the engine and run on
    repeat (RunCycles) @(posedge core_clk);
    apb_access(1'b0, 12'h000, '0, read_data, read_error);
    apb_access(1'b1, 12'h004, 32'h1, read_data, read_error);
    repeat (32) @(posedge core_clk);

    failed = 0;
    $display("xcheck: at the end desc_ready %b, cpl_valid %b, rail0_rx_ready %b, rail7_rx_ready %b, rail0_cd_valid %b",
             desc_ready, cpl_valid, rx_ready[0], rx_ready[7], cd_valid[0]);
    $display("xcheck: %-18s %8s %18s", "output", "unknown", "first_unknown_ns");
    for (int index = 0; index < Controls; index++) begin
      if (unknown_samples[index] > 0) begin
        failed++;
        $display("xcheck: %-18s %8d %18.3f", names[index], unknown_samples[index], first_unknown[index]);
      end
    end
    $display("xcheck: %0d other outputs never unknown", Controls - failed);
    $display("xcheck: %0d samples of %0d outputs", samples, Controls);
    if (failed == 0 && samples > 0) $display("xcheck: PASS cre_top");
    else $display("xcheck: FAIL cre_top, %0d outputs unknown", failed);
    $finish;
  end

endmodule
