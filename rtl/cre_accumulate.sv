// Accumulate pipeline

module cre_accumulate (
  input  logic         core_clk,
  input  logic         rst_n,

  // Beat from S1
  input  logic         beat_present,
  input  logic         sum_valid,
  input  logic [2:0]   sum_slot,
  input  logic [5:0]   sum_line,
  input  logic         sum_last,
  input  logic         sum_bf16,
  input  logic [127:0] sum_data,

  // Beats in S2 and S3
  output logic         s2_valid,
  output logic [2:0]   s2_slot,
  output logic [5:0]   s2_line,
  output logic         s3_valid,
  output logic [2:0]   s3_slot,
  output logic [5:0]   s3_line,

  // Staging ports
  output logic         read_valid,
  output logic [2:0]   read_slot,
  output logic [5:0]   read_line,
  input  logic [127:0] read_data,
  output logic         write_valid,
  output logic [2:0]   write_slot,
  output logic [5:0]   write_line,
  output logic         write_last,
  output logic [127:0] write_data,

  // Slot state
  input  logic [7:0]   slot_release,
  output logic [7:0]   slot_busy
);

  // S2: staging read
  logic         s2_last;
  logic         s2_bf16;
  logic [127:0] s2_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= sum_valid;
    end
  end

  // Load the data whenever S1 holds a beat, so only the valid bit waits for
  // the late pass decision.
  always_ff @(posedge core_clk) begin
    if (beat_present) begin
      s2_slot <= sum_slot;
      s2_line <= sum_line;
      s2_last <= sum_last;
      s2_bf16 <= sum_bf16;
      s2_data <= sum_data;
    end
  end

  assign read_valid = s2_valid;
  assign read_slot = s2_slot;
  assign read_line = s2_line;

  // Written masks, one bit for each line of each slot
  logic [511:0] written;

  // S3: macro read, written bit sampled at the read edge
  logic         s3_last;
  logic         s3_bf16;
  logic [127:0] s3_data;
  logic         s3_written;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (s2_valid) begin
      s3_slot <= s2_slot;
      s3_line <= s2_line;
      s3_last <= s2_last;
      s3_bf16 <= s2_bf16;
      s3_data <= s2_data;
      s3_written <= written[{s2_slot, s2_line}];
    end
  end

  // S4: operand select
  logic         s4_valid;
  logic [2:0]   s4_slot;
  logic [5:0]   s4_line;
  logic         s4_last;
  logic         s4_bf16;
  logic [127:0] s4_data;
  logic         s4_written;
  logic [127:0] s4_stored;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (s3_valid) begin
      s4_slot <= s3_slot;
      s4_line <= s3_line;
      s4_last <= s3_last;
      s4_bf16 <= s3_bf16;
      s4_data <= s3_data;
      s4_written <= s3_written;
      s4_stored <= read_data;
    end
  end

  // Sums in S7 and the last two written
  logic         s7_valid;
  logic [2:0]   s7_slot;
  logic [5:0]   s7_line;
  logic [127:0] s7_sum;
  logic         w1_valid;
  logic [2:0]   w1_slot;
  logic [5:0]   w1_line;
  logic [127:0] w1_sum;
  logic         w2_valid;
  logic [2:0]   w2_slot;
  logic [5:0]   w2_line;
  logic [127:0] w2_sum;

  // Forward every sum whose write lands on or after the read edge
  // The macro does not return a write made on the read edge or later, so
  // the newest matching sum replaces both the macro data and the written bit.
  logic         hit_s7;
  logic         hit_w1;
  logic         hit_w2;
  logic [127:0] operand;

  assign hit_s7 = s7_valid && s7_slot == s4_slot && s7_line == s4_line;
  assign hit_w1 = w1_valid && w1_slot == s4_slot && w1_line == s4_line;
  assign hit_w2 = w2_valid && w2_slot == s4_slot && w2_line == s4_line;

  always_comb begin
    if (hit_s7) begin
      operand = s7_sum;
    end else if (hit_w1) begin
      operand = w1_sum;
    end else if (hit_w2) begin
      operand = w2_sum;
    end else if (s4_written) begin
      operand = s4_stored;
    end else begin
      // Start an unwritten line from -0 in every lane of both formats
      operand = {8{16'h8000}};
    end
  end

  // S5 and S6: adder lanes
  logic         s5_valid;
  logic [2:0]   s5_slot;
  logic [5:0]   s5_line;
  logic         s5_last;
  logic         s5_bf16;
  logic [127:0] s5_partial;
  logic [127:0] s5_beat;
  logic         s6_valid;
  logic [2:0]   s6_slot;
  logic [5:0]   s6_line;
  logic         s6_last;
  logic         s7_last;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (s4_valid) begin
      s5_slot <= s4_slot;
      s5_line <= s4_line;
      s5_last <= s4_last;
      s5_bf16 <= s4_bf16;
      s5_partial <= operand;
      s5_beat <= s4_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (s5_valid) begin
      s6_slot <= s5_slot;
      s6_line <= s5_line;
      s6_last <= s5_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (s6_valid) begin
      s7_slot <= s6_slot;
      s7_line <= s6_line;
      s7_last <= s6_last;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    cre_fp_add u_add (
      .core_clk (core_clk),
      .mid_load (s5_valid),
      .out_load (s6_valid),
      .in_bf16  (s5_bf16),
      .in_a     (s5_partial[16 * lane +: 16]),
      .in_b     (s5_beat[16 * lane +: 16]),
      .out_sum  (s7_sum[16 * lane +: 16])
    );
  end

  // S7: staging write
  assign write_valid = s7_valid;
  assign write_slot = s7_slot;
  assign write_line = s7_line;
  assign write_last = s7_last;
  assign write_data = s7_sum;

  // Write history
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
    end else begin
      w1_valid <= s7_valid;
      w2_valid <= w1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (s7_valid) begin
      w1_slot <= s7_slot;
      w1_line <= s7_line;
      w1_sum <= s7_sum;
    end
  end

  always_ff @(posedge core_clk) begin
    if (w1_valid) begin
      w2_slot <= w1_slot;
      w2_line <= w1_line;
      w2_sum <= w1_sum;
    end
  end

  // Set the written bit in S4 and clear a slot's bits when it is released
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 8; s++) begin
      for (int line = 0; line < 64; line++) begin
        if (!rst_n || slot_release[s]) begin
          written[64 * s + line] <= 1'b0;
        end else if (s4_valid && s4_slot == 3'(s) && s4_line == 6'(line)) begin
          written[64 * s + line] <= 1'b1;
        end
      end
    end
  end

  // Slots with a beat in S2 to S7 or in the write history
  // A failing slot is released only once it is clear of all of these, so a
  // new chunk in that slot can never be forwarded a sum of the old one.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_busy[s] = (s2_valid && s2_slot == 3'(s))
                  || (s3_valid && s3_slot == 3'(s))
                  || (s4_valid && s4_slot == 3'(s))
                  || (s5_valid && s5_slot == 3'(s))
                  || (s6_valid && s6_slot == 3'(s))
                  || (s7_valid && s7_slot == 3'(s))
                  || (w1_valid && w1_slot == 3'(s))
                  || (w2_valid && w2_slot == 3'(s));
    end
  end

endmodule
