// Adder lane testbench

module fp_add_tb;

  localparam int MaxVectors = 65536;
  localparam int MaxReports = 20;

  logic        core_clk;
  logic        mid_load;
  logic        out_load;
  logic        in_bf16;
  logic [15:0] in_a;
  logic [15:0] in_b;
  logic [15:0] out_sum;

  cre_fp_add dut (
    .core_clk(core_clk),
    .mid_load(mid_load),
    .out_load(out_load),
    .in_bf16 (in_bf16),
    .in_a    (in_a),
    .in_b    (in_b),
    .out_sum (out_sum)
  );

  initial begin
    core_clk = 1'b0;
    forever #5 core_clk = !core_clk;
  end

  logic [15:0] vectors [0:4*MaxVectors-1];
  int          count;
  int          passed;
  int          failed;
  logic [31:0] random_state;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic check(input int index, input string phase);
    logic [15:0] expected;
    expected = vectors[4*index+3];
    if (out_sum === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= MaxReports) begin
        $display("MISMATCH %s vector %0d: fmt %0h a %04h b %04h expected %04h got %04h",
                 phase, index, vectors[4*index], vectors[4*index+1], vectors[4*index+2], expected, out_sum);
      end
    end
  endtask

  // Drive the operand and load registers in front of the lane
  int   feed_index;
  logic feed_mid_load;
  logic feed_out_load;

  always @(posedge core_clk) begin
    in_bf16 <= vectors[4*feed_index][0];
    in_a <= vectors[4*feed_index+1];
    in_b <= vectors[4*feed_index+2];
    mid_load <= feed_mid_load;
    out_load <= feed_out_load;
  end

  // Track which vector each register holds, updated once a cycle at the falling edge
  int          in_index;
  int          mid_index;
  int          out_index;
  logic        in_mid_load;
  logic        in_out_load;
  logic        out_held;
  logic [15:0] held_sum;

  task automatic run_phase(input string phase, input bit random_loads);
    for (int step = 0; step < count + 3; step++) begin
      @(negedge core_clk);

      // Replay the rising edge that just passed
      out_held = !in_out_load;
      if (in_out_load) begin
        out_index = mid_index;
      end
      if (in_mid_load) begin
        mid_index = in_index;
      end
      in_index = feed_index;
      in_mid_load = feed_mid_load;
      in_out_load = feed_out_load;

      // Check the held or the loaded output once it holds a known vector
      if (out_index >= 0 && out_held) begin
        if (out_sum === held_sum) begin
          passed++;
        end else begin
          failed++;
          if (failed <= MaxReports) begin
            $display("MISMATCH %s hold at step %0d: out_sum changed from %04h to %04h",
                     phase, step, held_sum, out_sum);
          end
        end
      end else if (out_index >= 0) begin
        check(out_index, phase);
      end
      held_sum = out_sum;

      // Queue the next operands and loads
      if (step < count) begin
        feed_index = step;
      end
      if (random_loads) begin
        random_state = next_random(random_state);
        feed_mid_load = random_state[0];
        feed_out_load = random_state[1];
      end else begin
        feed_mid_load = 1'b1;
        feed_out_load = 1'b1;
      end
    end
  endtask

  string path;

  initial begin
    passed = 0;
    failed = 0;
    random_state = 32'h2545f491;
    feed_index = 0;
    feed_mid_load = 1'b0;
    feed_out_load = 1'b0;
    in_index = -1;
    mid_index = -1;
    out_index = -1;
    in_mid_load = 1'b0;
    in_out_load = 1'b0;
    held_sum = 16'h0000;

    // Load vectors, counting up to the first unused slot
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/fp_add_vectors.hex";
    end
    for (int i = 0; i < 4*MaxVectors; i++) begin
      vectors[i] = 16'hffff;
    end
    $readmemh(path, vectors);
    count = 0;
    while (count < MaxVectors && vectors[4*count] != 16'hffff) begin
      count++;
    end
    $display("loaded %0d vectors from %s", count, path);
    if (count == 0) begin
      $fatal(1, "no vectors");
    end

    // Stream one vector a cycle with both loads asserted
    $display("phase 1: streaming with both loads asserted");
    run_phase("stream", 1'b0);
    $display("phase 1: %0d passed, %0d failed", passed, failed);

    // Toggle the loads at random, which also checks that held registers keep their value
    $display("phase 2: random loads");
    run_phase("random-load", 1'b1);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "adder lane test failed");
    end
    $finish;
  end

endmodule
