// Scan flush testbench

module scan_flush_tb;

  localparam int Chains = `SCAN_CHAINS;
  localparam int Cycles = `SCAN_CYCLES;

  logic              clock = 1'b0;
  logic              scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;
  logic [Chains-1:0] pattern [Cycles];
  int                observed;

  // Design under test, with every other input held low
  `include "scan_dut.svh"

  // Shift one pattern word a cycle. scan_out is sampled just ahead of each
  // rising edge, so word n of the record holds what n edges have shifted.
  initial begin
    $readmemb(`SCAN_PATTERN, pattern);
    observed = $fopen(`SCAN_OBSERVED, "w");
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      scan_in = pattern[cycle];
      #4;
      $fdisplay(observed, "%b", scan_out);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
      if (cycle % 2000 == 0)
        $display("scan flush: cycle %0d of %0d", cycle, Cycles);
    end
    $fclose(observed);
    $finish;
  end

endmodule
