// Chunk descriptor path

module cre_cd_path (
  input  logic             core_clk,
  input  logic             rst_n,

  // Descriptor in, already qualified by the ready
  input  logic             in_take,
  output logic             in_empty,
  input  logic [63:0]      in_data,

  // Descriptor out
  output logic             out_valid,
  input  logic             out_ready,
  output logic [63:0]      out_data,

  // Slot view
  input  logic [7:0]       slot_taken,
  input  logic [7:0][31:0] slot_key,
  input  logic             alloc_valid,
  input  logic             alloc_pending,
  input  logic             report_room,

  // Slot allocation and joins
  output logic             open_valid,
  output logic [31:0]      open_key,
  output logic             open_bf16,
  output logic [7:0]       open_contributions,
  output logic [7:0]       join_slots,

  // Join report
  output logic             report_valid,
  output logic [31:0]      report_data
);

  logic        held_valid;
  logic [63:0] held_data;
  logic [7:0]  matched;
  logic        joins;
  logic        passes;
  logic        buffer_ready;
  logic [31:0] held_key;

  assign in_empty = !held_valid;

  // Look up the held descriptor's key
  assign held_key = held_data[31:0];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      matched[s] = slot_taken[s] && slot_key[s] == held_key;
    end
  end

  assign joins = |matched;

  // Wait while S1 holds a sop that may allocate, so a contribution that
  // takes its chunk's slot is seen here one cycle later and joined.
  assign passes = held_valid && report_room && !alloc_pending && buffer_ready && (joins || alloc_valid);

  assign open_valid = passes && !joins;
  assign join_slots = matched & {8{passes}};
  assign open_key = held_key;
  assign open_bf16 = held_data[40];
  assign open_contributions = held_data[39:32];

  assign report_valid = passes && joins;
  assign report_data = {1'b0, held_data[26:16], 4'd5, held_data[15:0]};

  // Input register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (in_take) begin
      held_valid <= 1'b1;
    end else if (passes) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_take) begin
      held_data <= in_data;
    end
  end

  // Output buffer
  cre_skid_buffer #(
    .WIDTH (64)
  ) u_out_buffer (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .in_valid  (passes),
    .in_ready  (buffer_ready),
    .in_data   (held_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

endmodule
