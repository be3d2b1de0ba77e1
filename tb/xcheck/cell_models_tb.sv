// Register model testbench
`timescale 1ns/1ps

module cell_models_tb;

  logic clk = 0;
  logic data = 0;
  logic scan_enable = 0;
  logic scan_data = 0;
  logic gate_enable = 1;
  logic reset_n = 1;
  int errors = 0;

  always #0.625 clk = ~clk;

  // Three stages, each clocked later in zero time than the one before it:
  // stage 0 on the root, stage 1 behind four buffers, stage 2 behind a
  // buffer and a clock gate
  wire [3:0] tree;
  wire gated_clk;
  wire qn0, qn1, qn2, q0, q1;
  BUFx2_ASAP7_75t_L u_tree0 (.Y(tree[0]), .A(clk));
  BUFx2_ASAP7_75t_L u_tree1 (.Y(tree[1]), .A(tree[0]));
  BUFx2_ASAP7_75t_L u_tree2 (.Y(tree[2]), .A(tree[1]));
  BUFx2_ASAP7_75t_L u_tree3 (.Y(tree[3]), .A(tree[2]));
  ICGx1_ASAP7_75t_R u_gate (.GCLK(gated_clk), .ENA(gate_enable), .SE(1'b0), .CLK(tree[0]));

  SDFHx1_ASAP7_75t_L u_stage0 (.QN(qn0), .D(data), .SE(scan_enable), .SI(scan_data), .CLK(clk));
  INVx1_ASAP7_75t_L u_inv0 (.Y(q0), .A(qn0));
  SDFHx1_ASAP7_75t_SL u_stage1 (.QN(qn1), .D(q0), .SE(1'b0), .SI(1'b0), .CLK(tree[3]));
  INVx1_ASAP7_75t_L u_inv1 (.Y(q1), .A(qn1));
  DFFHQNx1_ASAP7_75t_L u_stage2 (.QN(qn2), .D(q1), .CLK(gated_clk));

  // Asynchronous reset flop and the lockup latch
  wire reset_qn, latch_q;
  DFFASRHQNx1_ASAP7_75t_L u_reset (.QN(reset_qn), .D(1'b1), .RESETN(reset_n), .SETN(1'b1), .CLK(clk));
  DLLx1_ASAP7_75t_L u_latch (.Q(latch_q), .D(data), .CLK(clk));

  task automatic expect_bit(string what, logic actual, logic expected);
    if (actual !== expected) begin
      errors++;
      $display("cell_models: FAIL %s is %b, expected %b at %0.3f ns", what, actual, expected, $realtime);
    end
  endtask

  logic [2:0] held;

  initial begin
    // Check that registers start unknown
    #0.1;
    expect_bit("stage 0 before the first edge", qn0, 1'bx);
    expect_bit("stage 2 before the first edge", qn2, 1'bx);

    // Shift a pattern through the stages, one stage an edge
    for (int cycle = 0; cycle < 24; cycle++) begin
      @(negedge clk);
      if (cycle >= 3) begin
        expect_bit("stage 0 after the input", ~qn0, held[0]);
        expect_bit("stage 1 after stage 0", q1, held[1]);
        expect_bit("stage 2 after stage 1", ~qn2, held[2]);
      end
      data = $urandom_range(0, 1);
      held = {q1, ~qn0, data};
    end

    // Hold stage 2 behind a closed clock gate
    @(negedge clk);
    gate_enable = 0;
    held[2] = ~qn2;
    repeat (4) begin
      @(negedge clk);
      data = ~data;
      expect_bit("stage 2 behind a closed gate", ~qn2, held[2]);
    end
    gate_enable = 1;

    // Shift the scan input in
    scan_enable = 1;
    scan_data = 1;
    @(negedge clk);
    expect_bit("stage 0 from the scan input", ~qn0, 1'b1);
    scan_data = 0;
    @(negedge clk);
    expect_bit("stage 0 from the scan input", ~qn0, 1'b0);
    scan_enable = 0;

    // Clear the reset flop at once, then let it take D again
    @(posedge clk);
    #0.3 reset_n = 0;
    #0.05 expect_bit("reset flop during reset", reset_qn, 1'b1);
    @(negedge clk) reset_n = 1;
    @(negedge clk) expect_bit("reset flop after the next edge", reset_qn, 1'b0);

    // Pass data through the latch while the clock is low
    data = 1;
    #0.1 expect_bit("lockup latch, clock low", latch_q, 1'b1);
    @(posedge clk) #0.1 data = 0;
    #0.1 expect_bit("lockup latch, clock high", latch_q, 1'b1);

    if (errors == 0) $display("cell_models: PASS, registers shift one stage an edge behind a zero-delay clock tree");
    else $display("cell_models: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
