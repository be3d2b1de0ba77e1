// FP16/BF16 adder lane

module cre_fp_add (
  input  logic        core_clk,
  input  logic        mid_load,
  input  logic        out_load,
  input  logic        in_bf16,
  input  logic [15:0] in_a,
  input  logic [15:0] in_b,
  output logic [15:0] out_sum
);

  // Count leading zeros by halves, with a 1 padded below so an all-zero input counts 15
  function automatic logic [3:0] leading_zeros(input logic [14:0] value);
    logic [15:0] window;
    logic [3:0]  count;
    window = {value, 1'b1};
    count[3] = !(|window[15:8]);
    window = count[3] ? {window[7:0], 8'h00} : window;
    count[2] = !(|window[15:12]);
    window = count[2] ? {window[11:0], 4'h0} : window;
    count[1] = !(|window[15:14]);
    window = count[1] ? {window[13:0], 2'b00} : window;
    count[0] = !window[15];
    return count;
  endfunction

  // Unpack operands
  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [9:0]  fraction_a;
  logic [9:0]  fraction_b;

  assign sign_a = in_a[15];
  assign sign_b = in_b[15];

  assign exponent_a = in_bf16 ? in_a[14:7] : {3'b000, in_a[14:10]};
  assign exponent_b = in_bf16 ? in_b[14:7] : {3'b000, in_b[14:10]};
  assign fraction_a = in_bf16 ? {in_a[6:0], 3'b000} : in_a[9:0];
  assign fraction_b = in_bf16 ? {in_b[6:0], 3'b000} : in_b[9:0];

  // Classify operands
  logic        hidden_a;
  logic        hidden_b;
  logic        special_a;
  logic        special_b;
  logic        nan_a;
  logic        nan_b;
  logic        inf_a;
  logic        inf_b;
  logic [7:0]  scale_a;
  logic [7:0]  scale_b;

  assign hidden_a = |exponent_a;
  assign hidden_b = |exponent_b;
  assign special_a = in_bf16 ? &in_a[14:7] : &in_a[14:10];
  assign special_b = in_bf16 ? &in_b[14:7] : &in_b[14:10];
  assign nan_a = special_a && |fraction_a;
  assign nan_b = special_b && |fraction_b;
  assign inf_a = special_a && !(|fraction_a);
  assign inf_b = special_b && !(|fraction_b);

  // Give subnormals the scale of exponent 1
  assign scale_a = {exponent_a[7:1], exponent_a[0] | !hidden_a};
  assign scale_b = {exponent_b[7:1], exponent_b[0] | !hidden_b};

  // Order by magnitude
  logic        a_larger;
  logic        subtract;
  logic        cancel;
  logic [7:0]  distance_ab;
  logic [7:0]  distance_ba;
  logic [7:0]  distance;
  logic [7:0]  large_scale;
  logic [10:0] large_significand;
  logic [10:0] small_significand;

  // Compare the raw magnitude bits, which order the same way in both formats
  assign a_larger = in_a[14:0] >= in_b[14:0];
  assign subtract = sign_a ^ sign_b;
  assign cancel = subtract && (in_a[14:0] == in_b[14:0]);

  assign distance_ab = scale_a - scale_b;
  assign distance_ba = scale_b - scale_a;
  assign distance = a_larger ? distance_ab : distance_ba;
  assign large_scale = a_larger ? scale_a : scale_b;
  assign large_significand = a_larger ? {hidden_a, fraction_a} : {hidden_b, fraction_b};
  assign small_significand = a_larger ? {hidden_b, fraction_b} : {hidden_a, fraction_a};

  // Align the smaller operand
  logic        shift_out;
  logic [3:0]  shift;
  logic [12:0] aligned;
  logic [10:0] lost_bits;
  logic        sticky;

  // Clear the aligned bits after the shifter for distances of 16 or more. This keeps the upper
  // distance bits off the shift select, which is the critical path of stage 1.
  assign shift_out = |distance[7:4];
  assign shift = distance[3:0];
  assign aligned = shift_out ? 13'd0 : {small_significand, 2'b00} >> shift;

  // Build the sticky bit from the shift amount so it is ready with the aligned bits
  always_comb begin
    for (int i = 0; i < 11; i++) begin
      lost_bits[i] = small_significand[i] && (shift_out || 5'(i + 2) < {1'b0, shift});
    end
  end

  assign sticky = |lost_bits;

  // Add or subtract magnitudes
  logic [14:0] large_term;
  logic [14:0] small_term;
  logic [14:0] sum;

  assign large_term = {1'b0, large_significand, 3'b000};
  assign small_term = {1'b0, aligned, sticky} ^ {15{subtract}};
  assign sum = large_term + small_term + 15'(subtract);

  // Capture stage 1
  logic        mid_bf16;
  logic        mid_sign;
  logic        mid_nan;
  logic        mid_inf;
  logic [7:0]  mid_scale;
  logic [14:0] mid_sum;

  always_ff @(posedge core_clk) begin
    if (mid_load) begin
      mid_bf16 <= in_bf16;
      mid_sign <= cancel ? 1'b0 : (a_larger ? sign_a : sign_b);
      mid_nan <= nan_a || nan_b || (inf_a && inf_b && subtract);
      mid_inf <= inf_a || inf_b;
      mid_scale <= large_scale;
      mid_sum <= sum;
    end
  end

  // Split on cancellation depth
  logic        near;

  // Take the near path when three or more leading bits cancel. That needs exponents at most one
  // apart, so the sum is exact and needs no rounding. Scales below 3 reach the subnormal boundary
  // within two bits and stay on the far path.
  assign near = !(|mid_sum[14:12]) && mid_scale >= 8'd3;

  // Normalise the far path by at most two bits
  logic [1:0]  far_shift;
  logic [14:0] far_normalized;
  logic [7:0]  far_scale;
  logic [7:0]  far_exponent;

  assign far_shift = mid_sum[14] ? 2'd0 : (mid_sum[13] || mid_scale == 8'd1) ? 2'd1 : 2'd2;
  assign far_normalized = mid_sum << far_shift;
  assign far_scale = mid_scale + 8'd1 - 8'(far_shift);
  assign far_exponent = far_normalized[14] ? far_scale : 8'd0;

  // Round the far path to nearest even
  logic [14:0] far_packed;
  logic [14:0] far_next;
  logic [14:0] far_rounded;
  logic        round_bit;
  logic        sticky_bits;
  logic        round_up;
  logic        overflow;

  assign far_packed = mid_bf16 ? {far_exponent, far_normalized[13:7]}
                              : {far_exponent[4:0], far_normalized[13:4]};
  assign round_bit = mid_bf16 ? far_normalized[6] : far_normalized[3];
  assign sticky_bits = mid_bf16 ? |far_normalized[5:0] : |far_normalized[2:0];
  assign overflow = !near && (mid_bf16 ? &far_exponent : &far_exponent[4:0]);

  // Let the rounding carry run into the exponent field. This also takes a subnormal up to the
  // smallest normal and the largest finite value up to infinity.
  assign far_next = far_packed + 15'd1;
  assign round_up = round_bit && (sticky_bits || far_packed[0]);
  assign far_rounded = round_up ? far_next : far_packed;

  // Normalise the near path fully, stopping at the subnormal boundary
  logic [14:0] floor_marker;
  logic [14:0] normal_window;
  logic        near_normal;
  logic [3:0]  near_shift;
  logic [9:0]  near_fraction;
  logic [7:0]  near_scale;
  logic [7:0]  near_exponent;
  logic [14:0] near_packed;

  // Mark the bit that lands on exponent 1 after shifting, so the count never passes it
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      floor_marker[i] = mid_scale == 8'(14 - i);
      normal_window[i] = {1'b0, mid_scale} + 9'(i) >= 9'd14;
    end
  end

  assign near_normal = |(mid_sum & normal_window);
  assign near_shift = leading_zeros(mid_sum | floor_marker);
  assign near_fraction = 10'((mid_sum << near_shift) >> 4);
  assign near_scale = mid_scale + 8'd1 - 8'(near_shift);
  assign near_exponent = near_normal ? near_scale : 8'd0;
  assign near_packed = mid_bf16 ? {near_exponent, near_fraction[9:3]}
                               : {near_exponent[4:0], near_fraction};

  // Select special results
  logic [15:0] sum_next;

  always_comb begin
    if (mid_nan) begin
      sum_next = mid_bf16 ? 16'h7FC0 : 16'h7E00;
    end else if (mid_inf || overflow) begin
      sum_next = {mid_sign, mid_bf16 ? 15'h7F80 : 15'h7C00};
    end else begin
      sum_next = {mid_sign, near ? near_packed : far_rounded};
    end
  end

  // Capture the result
  always_ff @(posedge core_clk) begin
    if (out_load) begin
      out_sum <= sum_next;
    end
  end

endmodule
