// Collective-reduction engine bench package

package cre_tb_pkg;

  // Element formats
  localparam bit FormatFp16 = 1'b0;
  localparam bit FormatBf16 = 1'b1;

  localparam logic [15:0] NanFp16 = 16'h7E00;
  localparam logic [15:0] NanBf16 = 16'h7FC0;
  localparam logic [127:0] LineNegativeZero = {8{16'h8000}};

  // Report kinds
  localparam logic [3:0] KindDone    = 4'd0;
  localparam logic [3:0] KindTimeout = 4'd1;
  localparam logic [3:0] KindFailed  = 4'd2;
  localparam logic [3:0] KindStall   = 4'd3;
  localparam logic [3:0] KindOpen    = 4'd4;
  localparam logic [3:0] KindJoin    = 4'd5;
  localparam logic [3:0] KindBadHdr  = 4'd8;
  localparam logic [3:0] KindFraming = 4'd9;
  localparam logic [3:0] KindNoSlot  = 4'd10;
  localparam logic [3:0] KindExcess  = 4'd11;
  localparam logic [3:0] KindClosed  = 4'd12;

  localparam int BeatsPerChunk = 64;

  function automatic string kind_name(logic [3:0] kind);
    case (kind)
      KindDone:    return "done";
      KindTimeout: return "timeout";
      KindFailed:  return "failed";
      KindStall:   return "stall";
      KindOpen:    return "open";
      KindJoin:    return "join";
      KindBadHdr:  return "badhdr";
      KindFraming: return "framing";
      KindNoSlot:  return "noslot";
      KindExcess:  return "excess";
      KindClosed:  return "closed";
      default:     return $sformatf("unused%0d", kind);
    endcase
  endfunction

  // ---------------------------------------------------------------------
  // FP16 and BF16 addition
  // ---------------------------------------------------------------------

  function automatic int fraction_bits(bit bf16);
    return bf16 ? 7 : 10;
  endfunction

  function automatic int exponent_max(bit bf16);
    return bf16 ? 255 : 31;
  endfunction

  function automatic int exponent_bias(bit bf16);
    return bf16 ? 127 : 15;
  endfunction

  function automatic logic [15:0] canonical_nan(bit bf16);
    return bf16 ? NanBf16 : NanFp16;
  endfunction

  function automatic int exponent_of(logic [15:0] bits, bit bf16);
    return int'((bits[14:0] >> fraction_bits(bf16))) & exponent_max(bf16);
  endfunction

  function automatic int fraction_of(logic [15:0] bits, bit bf16);
    return int'(bits) & ((1 << fraction_bits(bf16)) - 1);
  endfunction

  function automatic bit is_nan(logic [15:0] bits, bit bf16);
    return exponent_of(bits, bf16) == exponent_max(bf16) && fraction_of(bits, bf16) != 0;
  endfunction

  function automatic bit is_inf(logic [15:0] bits, bit bf16);
    return exponent_of(bits, bf16) == exponent_max(bf16) && fraction_of(bits, bf16) == 0;
  endfunction

  function automatic logic [15:0] infinity(bit sign, bit bf16);
    return {sign, 15'(exponent_max(bf16) << fraction_bits(bf16))};
  endfunction

  // Round sign * significand * 2**power to the format, ties to even
  function automatic logic [15:0] encode(bit sign, longint unsigned significand, int power, bit bf16);
    int fbits;
    int length;
    int exponent;
    int quantum;
    int shift;
    int biased;
    longint unsigned rounded;
    longint unsigned remainder;
    longint unsigned half;

    if (significand == 0)
      return {sign, 15'd0};
    fbits = fraction_bits(bf16);

    // Pick the quantum, clamped at the subnormal range
    length = 0;
    for (int i = 63; i >= 0; i--)
      if (significand[i]) begin
        length = i + 1;
        break;
      end
    exponent = length - 1 + power;
    quantum = ((exponent > 1 - exponent_bias(bf16)) ? exponent : 1 - exponent_bias(bf16)) - fbits;

    // Round to that quantum
    shift = quantum - power;
    if (shift <= 0) begin
      rounded = significand << (-shift);
    end else begin
      rounded = significand >> shift;
      remainder = significand & ((64'd1 << shift) - 1);
      half = 64'd1 << (shift - 1);
      if (remainder > half || (remainder == half && rounded[0]))
        rounded++;
    end

    // Renormalise a carry out
    if ((rounded >> (fbits + 1)) != 0) begin
      rounded >>= 1;
      quantum++;
    end

    // Pack, overflowing to infinity
    if ((rounded >> fbits) == 0)
      return {sign, 15'(rounded)};
    biased = quantum + fbits + exponent_bias(bf16);
    if (biased >= exponent_max(bf16))
      return infinity(sign, bf16);
    return {sign, 15'((longint'(biased) << fbits) | (rounded & ((64'd1 << fbits) - 1)))};
  endfunction

  // IEEE sum of two elements under round to nearest even
  function automatic logic [15:0] fp_add(logic [15:0] a, logic [15:0] b, bit bf16);
    int fbits;
    int power_a;
    int power_b;
    int distance;
    longint unsigned significand_a;
    longint unsigned significand_b;
    longint total;
    logic [15:0] larger;
    logic [15:0] smaller;
    longint unsigned significand_larger;
    longint unsigned significand_smaller;
    int power_larger;

    // Handle NaN and infinity
    if (is_nan(a, bf16) || is_nan(b, bf16))
      return canonical_nan(bf16);
    if (is_inf(a, bf16) && is_inf(b, bf16))
      return (a == b) ? a : canonical_nan(bf16);
    if (is_inf(a, bf16))
      return a;
    if (is_inf(b, bf16))
      return b;

    // Decode both operands
    fbits = fraction_bits(bf16);
    significand_a = longint'(fraction_of(a, bf16));
    significand_b = longint'(fraction_of(b, bf16));
    if (exponent_of(a, bf16) != 0)
      significand_a |= 64'd1 << fbits;
    if (exponent_of(b, bf16) != 0)
      significand_b |= 64'd1 << fbits;
    power_a = ((exponent_of(a, bf16) == 0) ? 1 : exponent_of(a, bf16)) - exponent_bias(bf16) - fbits;
    power_b = ((exponent_of(b, bf16) == 0) ? 1 : exponent_of(b, bf16)) - exponent_bias(bf16) - fbits;

    // Order by power of two
    if (power_a >= power_b) begin
      larger = a;
      smaller = b;
      significand_larger = significand_a;
      significand_smaller = significand_b;
      power_larger = power_a;
      distance = power_a - power_b;
    end else begin
      larger = b;
      smaller = a;
      significand_larger = significand_b;
      significand_smaller = significand_a;
      power_larger = power_b;
      distance = power_b - power_a;
    end

    // Replace a far smaller addend by a sticky unit. Beyond 40 binades it lies
    // far below a quarter of the result's ulp, so only its sign and the fact
    // that it is not zero can change the rounding.
    if (distance > 40) begin
      if (significand_smaller != 0)
        significand_smaller = 1;
      distance = 40;
    end

    // Sum exactly on the common power of two
    total = longint'(significand_larger << distance);
    if (larger[15])
      total = -total;
    if (smaller[15])
      total -= longint'(significand_smaller);
    else
      total += longint'(significand_smaller);

    // Keep -0 only for -0 + -0
    if (total == 0)
      return {a[15] & b[15], 15'd0};
    if (total < 0)
      return encode(1'b1, longint'(-total), power_larger - distance, bf16);
    return encode(1'b0, total, power_larger - distance, bf16);
  endfunction

  // Eight-lane sum of a staging line and a beat
  function automatic logic [127:0] line_add(logic [127:0] partial, logic [127:0] beat, bit bf16);
    logic [127:0] sum;
    for (int lane = 0; lane < 8; lane++)
      sum[16*lane +: 16] = fp_add(partial[16*lane +: 16], beat[16*lane +: 16], bf16);
    return sum;
  endfunction

  // Count adder mismatches against the generated vectors
  function automatic int fp_check_vectors(string path, output int checked);
    int file;
    int failures;
    int fields;
    string text;
    logic [15:0] format;
    logic [15:0] a;
    logic [15:0] b;
    logic [15:0] expected;
    logic [15:0] result;

    checked = 0;
    failures = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("fp self-check: cannot open %s", path);
      return -1;
    end
    while ($fgets(text, file) != 0) begin
      if (text.len() < 4 || text.substr(0, 1) == "//")
        continue;
      fields = $sscanf(text, "%h %h %h %h", format, a, b, expected);
      if (fields != 4)
        continue;
      result = fp_add(a, b, format[0]);
      checked++;
      if (result !== expected) begin
        failures++;
        if (failures <= 10)
          $display("fp self-check mismatch: %s %04h + %04h = %04h, expected %04h",
                   format[0] ? "BF16" : "FP16", a, b, result, expected);
      end
    end
    $fclose(file);
    return failures;
  endfunction

  // ---------------------------------------------------------------------
  // Conversions for building test values
  // ---------------------------------------------------------------------

  // Convert a real to the format, rounding to nearest even
  function automatic logic [15:0] from_real(real value, bit bf16);
    bit sign;
    int power;
    real magnitude;
    longint unsigned significand;

    if (value != value)
      return canonical_nan(bf16);
    sign = value < 0.0;
    magnitude = sign ? -value : value;
    if (magnitude == 0.0)
      return {sign, 15'd0};
    if (magnitude > 1.0e300)
      return infinity(sign, bf16);

    // Scale to a 53-bit integer significand
    power = 0;
    while (magnitude >= 9007199254740992.0) begin
      magnitude = magnitude / 2.0;
      power++;
    end
    while (magnitude < 4503599627370496.0) begin
      magnitude = magnitude * 2.0;
      power--;
    end
    significand = longint'(magnitude);
    return encode(sign, significand, power, bf16);
  endfunction

  function automatic real to_real(logic [15:0] bits, bit bf16);
    real value;
    int exponent;
    exponent = exponent_of(bits, bf16);
    if (is_nan(bits, bf16))
      return 0.0 / 0.0;
    value = real'(fraction_of(bits, bf16) | ((exponent != 0) << fraction_bits(bf16)));
    value = value * (2.0 ** ((exponent == 0 ? 1 : exponent) - exponent_bias(bf16) - fraction_bits(bf16)));
    if (is_inf(bits, bf16))
      value = 1.0e308 * 10.0;
    return bits[15] ? -value : value;
  endfunction

  // ---------------------------------------------------------------------
  // Chunk header
  // ---------------------------------------------------------------------

  // CRC-8, polynomial 8'h07, initial 0, over bits [55:0] from the top bit down
  function automatic logic [7:0] crc8(logic [55:0] bits);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 55; i >= 0; i--) begin
      if (crc[7] ^ bits[i])
        crc = {crc[6:0], 1'b0} ^ 8'h07;
      else
        crc = {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic logic [63:0] make_header(logic [15:0] collective, logic [15:0] chunk,
                                              logic [7:0] contributions, bit bf16);
    logic [55:0] body;
    body = {15'd0, bf16, contributions, chunk, collective};
    return {crc8(body), body};
  endfunction

  function automatic logic [63:0] fresh_crc(logic [63:0] header);
    return {crc8(header[55:0]), header[55:0]};
  endfunction

  function automatic bit header_passes(logic [63:0] header);
    return header[63:56] == crc8(header[55:0]) && header[39:32] != 0 && header[55:41] == 0;
  endfunction

  function automatic logic [15:0] header_collective(logic [63:0] header);
    return header[15:0];
  endfunction

  function automatic logic [15:0] header_chunk(logic [63:0] header);
    return header[31:16];
  endfunction

  function automatic logic [7:0] header_contributions(logic [63:0] header);
    return header[39:32];
  endfunction

  function automatic bit header_format(logic [63:0] header);
    return header[40];
  endfunction

  function automatic logic [31:0] header_key(logic [63:0] header);
    return header[31:0];
  endfunction

  // ---------------------------------------------------------------------
  // Chunk and reduce descriptors
  // ---------------------------------------------------------------------

  function automatic logic [63:0] make_chunk_descriptor(logic [15:0] collective, logic [15:0] chunk,
                                                        logic [7:0] contributions, bit bf16,
                                                        logic [22:0] address);
    return {address, bf16, contributions, chunk, collective};
  endfunction

  function automatic logic [31:0] descriptor_key(logic [63:0] descriptor);
    return descriptor[31:0];
  endfunction

  function automatic logic [7:0] descriptor_contributions(logic [63:0] descriptor);
    return descriptor[39:32];
  endfunction

  function automatic bit descriptor_format(logic [63:0] descriptor);
    return descriptor[40];
  endfunction

  function automatic logic [22:0] descriptor_address(logic [63:0] descriptor);
    return descriptor[63:41];
  endfunction

  // Header that a slot drains with, from its key, count and format
  function automatic logic [63:0] drain_header(logic [31:0] key, logic [7:0] contributions, bit bf16);
    return make_header(key[15:0], key[31:16], contributions, bf16);
  endfunction

  function automatic logic [127:0] make_reduce_descriptor(logic [15:0] collective, logic [15:0] length,
                                                          logic [7:0] contributions, bit bf16,
                                                          logic [32:0] address);
    return {31'd0, address, 23'd0, bf16, contributions, length, collective};
  endfunction

  // Chunk descriptor that the segmenter issues for chunk i of a reduce descriptor
  function automatic logic [63:0] chunk_of_reduce(logic [127:0] reduce, int unsigned index);
    logic [22:0] address;
    address = reduce[96:74] + 23'(index);
    return make_chunk_descriptor(reduce[15:0], 16'(index), reduce[39:32], reduce[40], address);
  endfunction

  // ---------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------

  // The owned bit is defined for kinds 0 to 2 only, and is 0 for the others
  function automatic logic [31:0] make_report(logic [15:0] collective, logic [3:0] kind, logic [15:0] chunk,
                                              bit owned = 0);
    return {owned, chunk[10:0], kind, collective};
  endfunction

  function automatic logic [15:0] report_collective(logic [31:0] report);
    return report[15:0];
  endfunction

  function automatic logic [3:0] report_kind(logic [31:0] report);
    return report[19:16];
  endfunction

  function automatic logic [10:0] report_chunk(logic [31:0] report);
    return report[30:20];
  endfunction

  function automatic bit report_owned(logic [31:0] report);
    return report[31];
  endfunction

  function automatic string report_text(logic [31:0] report);
    return $sformatf("%s collective %04h chunk %03h%s", kind_name(report[19:16]), report[15:0], report[30:20],
                     report[31] ? " owned" : "");
  endfunction

  // ---------------------------------------------------------------------
  // Completion record
  // ---------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]  reserved_high;
    logic [15:0] length;
    logic [7:0]  failed_rails;
    logic [7:0]  silent_rails;
    logic [3:0]  reserved_low;
    logic        invalid;
    logic        busy;
    logic        failed;
    logic        silent;
    logic [15:0] collective;
  } completion_t;

  function automatic logic [63:0] make_completion(logic [15:0] collective, logic [15:0] length,
                                                  bit silent, bit failed, bit busy, bit invalid,
                                                  logic [7:0] silent_rails, logic [7:0] failed_rails);
    completion_t record;
    record = '0;
    record.collective = collective;
    record.silent = silent;
    record.failed = failed;
    record.busy = busy;
    record.invalid = invalid;
    record.silent_rails = silent_rails;
    record.failed_rails = failed_rails;
    record.length = length;
    return record;
  endfunction

  function automatic completion_t decode_completion(logic [63:0] bits);
    return completion_t'(bits);
  endfunction

  function automatic string completion_text(logic [63:0] bits);
    completion_t record;
    record = completion_t'(bits);
    return $sformatf("collective %04h length %0d silent %0b failed %0b busy %0b invalid %0b silent rails %02h failed rails %02h",
                     record.collective, record.length, record.silent, record.failed, record.busy, record.invalid,
                     record.silent_rails, record.failed_rails);
  endfunction

  // ---------------------------------------------------------------------
  // Chunk reference sum
  // ---------------------------------------------------------------------

  // Lines of one chunk, each summed in the order its beats were accepted
  class chunk_sum;
    bit bf16;
    logic [127:0] lines[BeatsPerChunk];

    function new(bit bf16);
      this.bf16 = bf16;
      clear();
    endfunction

    function void clear();
      foreach (lines[line])
        lines[line] = LineNegativeZero;
    endfunction

    function void add_beat(int line, logic [127:0] beat);
      lines[line] = line_add(lines[line], beat, bf16);
    endfunction
  endclass

  // ---------------------------------------------------------------------
  // Self-check of the arithmetic and CRC
  // ---------------------------------------------------------------------

  // Count failures among the known cases
  function automatic int self_check_basics();
    int failures;
    failures = 0;
    if (crc8(56'h00_0002_0000_0001) != 8'hC3) begin
      $display("crc self-check: %02h, expected c3", crc8(56'h00_0002_0000_0001));
      failures++;
    end
    if (fp_add(16'h3C00, 16'h3C00, 0) != 16'h4000) failures++;
    if (fp_add(16'h8000, 16'h8000, 0) != 16'h8000) failures++;
    if (fp_add(16'h8000, 16'h0000, 0) != 16'h0000) failures++;
    if (fp_add(16'h3C01, 16'h1000, 0) != 16'h3C02) failures++;
    if (fp_add(16'h7BFF, 16'h7BFF, 0) != 16'h7C00) failures++;
    if (fp_add(16'h7C00, 16'hFC00, 0) != 16'h7E00) failures++;
    if (fp_add(16'h7F7F, 16'h7F7F, 1) != 16'h7F80) failures++;
    if (fp_add(16'h3F81, 16'h3B80, 1) != 16'h3F82) failures++;
    if (fp_add(16'hFFC1, 16'h0000, 1) != 16'h7FC0) failures++;
    if (from_real(1.5, 0) != 16'h3E00 || from_real(-2.0, 1) != 16'hC000) failures++;
    return failures;
  endfunction

endpackage
