// Completion tracker centre

module cre_tracker #(
  parameter int COLLECTIVES = 16,
  localparam int ENTRY_BITS = $clog2(COLLECTIVES)
) (
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic [10:0]                       age_period,

  // Entry take
  input  logic                              take_valid,
  input  logic [ENTRY_BITS-1:0]             take_entry,
  input  logic [15:0]                       take_collective,
  input  logic [15:0]                       take_length,

  // Rail shares
  input  logic [7:0][COLLECTIVES-1:0]       rail_due,
  input  logic [7:0][COLLECTIVES-1:0]       rail_held_zero,
  input  logic [7:0][COLLECTIVES-1:0]       rail_end_failed,
  input  logic [7:0][COLLECTIVES-1:0]       rail_end_silent,

  // Immediate record of the segmenter
  input  logic                              record_valid,
  input  logic [63:0]                       record_data,
  output logic                              record_taken,

  // Completion records
  output logic                              cpl_valid,
  input  logic                              cpl_ready,
  output logic [63:0]                       cpl_data,

  // Entry states
  output logic [COLLECTIVES-1:0]            entry_taken,
  output logic [COLLECTIVES-1:0]            entry_active,
  output logic [COLLECTIVES-1:0][15:0]      entry_collective,
  output logic [7:0]                        entries_taken
);

  // Entry states
  logic [COLLECTIVES-1:0] taken;
  logic [COLLECTIVES-1:0] active;
  logic [COLLECTIVES-1:0] pending;
  logic [COLLECTIVES-1:0] sent;
  logic [COLLECTIVES-1:0] retiring;

  // Entry records
  logic [COLLECTIVES-1:0][15:0] collective;
  logic [COLLECTIVES-1:0][15:0] length;
  logic [COLLECTIVES-1:0][7:0]  silent_rails;
  logic [COLLECTIVES-1:0][7:0]  failed_rails;

  assign entry_taken = taken;
  assign entry_active = active;
  assign entry_collective = collective;

  // Gather the rail flags of each entry
  logic [COLLECTIVES-1:0][7:0] due_now;
  logic [COLLECTIVES-1:0][7:0] held_zero_now;
  logic [COLLECTIVES-1:0][7:0] silent_now;
  logic [COLLECTIVES-1:0][7:0] failed_now;

  for (genvar e = 0; e < COLLECTIVES; e++) begin : g_entry
    for (genvar r = 0; r < 8; r++) begin : g_rail
      assign due_now[e][r] = rail_due[r][e];
      assign held_zero_now[e][r] = rail_held_zero[r][e];
      assign silent_now[e][r] = rail_end_silent[r][e];
      assign failed_now[e][r] = rail_end_failed[r][e];
    end
  end

  // End an active entry when nothing is due or a rail reports trouble
  logic [COLLECTIVES-1:0] take_select;
  logic [COLLECTIVES-1:0] held_clear;
  logic [COLLECTIVES-1:0] ended_clean;
  logic [COLLECTIVES-1:0] end_now;

  always_comb begin
    for (int e = 0; e < COLLECTIVES; e++) begin
      take_select[e] = take_valid && take_entry == ENTRY_BITS'(e);
      held_clear[e] = held_zero_now[e] == 8'hFF;
      ended_clean[e] = silent_rails[e] == 8'd0 && failed_rails[e] == 8'd0;
      end_now[e] = active[e] && (due_now[e] == 8'd0 || silent_now[e] != 8'd0 || failed_now[e] != 8'd0);
    end
  end

  // Pulse every 1/32 of the slot timeout to age retiring entries
  // The period is SLOT_TIMEOUT[15:5] + 1 cycles, so 33 pulses after a record
  // always span more than the slot timeout and at most about 1/32 more.
  logic [10:0] age_step;
  logic        age_pulse;

  assign age_pulse = age_step >= age_period;

  always_ff @(posedge core_clk) begin
    if (!rst_n || age_pulse) begin
      age_step <= 11'd0;
    end else begin
      age_step <= age_step + 11'd1;
    end
  end

  // Count the pulses still due for each retiring entry
  logic [COLLECTIVES-1:0][5:0] age_left;
  logic [COLLECTIVES-1:0]      aged;

  always_comb begin
    for (int e = 0; e < COLLECTIVES; e++) begin
      aged[e] = age_left[e] == 6'd0;
    end
  end

  // Choose the next record, the segmenter's first
  logic                   output_full;
  logic                   output_load;
  logic                   output_taken;
  logic [COLLECTIVES-1:0] lowest_pending;
  logic [COLLECTIVES-1:0] pick;
  logic [COLLECTIVES-1:0] release_entry;
  logic [63:0]            entry_record;

  assign output_load = !output_full || cpl_ready;
  assign output_taken = cpl_valid && cpl_ready;
  assign record_taken = output_load && record_valid;

  always_comb begin
    lowest_pending = '0;
    for (int e = COLLECTIVES - 1; e >= 0; e--) begin
      if (pending[e]) begin
        lowest_pending = '0;
        lowest_pending[e] = 1'b1;
      end
    end
  end

  assign pick = lowest_pending & {COLLECTIVES{output_load && !record_valid}};

  always_comb begin
    entry_record = 64'd0;
    for (int e = 0; e < COLLECTIVES; e++) begin
      if (lowest_pending[e]) begin
        entry_record = entry_record | {8'd0, length[e], failed_rails[e], silent_rails[e], 6'd0, failed_rails[e] != 8'd0, silent_rails[e] != 8'd0, collective[e]};
      end
    end
  end

  assign release_entry = sent & {COLLECTIVES{output_taken}};

  // Hold one record at the output
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      output_full <= 1'b0;
    end else if (output_load) begin
      output_full <= record_valid || pending != '0;
    end
  end

  // Only the record's fields are held. Its reserved bits, [23:20] and
  // [63:56], are constant 0 (Interface, completion record): as flops they
  // would start at their power-up value and read it until the first record.
  logic [51:0] cpl_fields;

  always_ff @(posedge core_clk) begin
    if (record_taken) begin
      cpl_fields <= {record_data[55:24], record_data[19:0]};
    end else if (pick != '0) begin
      cpl_fields <= {entry_record[55:24], entry_record[19:0]};
    end
  end

  assign cpl_data = {8'd0, cpl_fields[51:20], 4'd0, cpl_fields[19:0]};

  assign cpl_valid = output_full && rst_n;

  // Step the entry states
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      taken <= '0;
      active <= '0;
      pending <= '0;
      sent <= '0;
      retiring <= '0;
    end else begin
      for (int e = 0; e < COLLECTIVES; e++) begin
        if (take_select[e]) begin
          taken[e] <= 1'b1;
          active[e] <= 1'b1;
        end

        // End the entry and queue its record
        if (end_now[e]) begin
          active[e] <= 1'b0;
          pending[e] <= 1'b1;
        end

        // Move the record to the output
        if (pick[e]) begin
          pending[e] <= 1'b0;
          sent[e] <= 1'b1;
        end

        // Free a clean entry once its record is taken, and retire any other
        if (release_entry[e]) begin
          sent[e] <= 1'b0;
          if (ended_clean[e]) begin
            taken[e] <= 1'b0;
          end else begin
            retiring[e] <= 1'b1;
          end
        end

        // Free a retiring entry once it is aged and nothing on any rail holds it
        if (retiring[e] && aged[e] && held_clear[e]) begin
          taken[e] <= 1'b0;
          retiring[e] <= 1'b0;
        end
      end
    end
  end

  // Age retiring entries from the cycle in which their record is taken
  always_ff @(posedge core_clk) begin
    for (int e = 0; e < COLLECTIVES; e++) begin
      if (release_entry[e]) begin
        age_left[e] <= 6'd33;
      end else if (retiring[e] && age_pulse && !aged[e]) begin
        age_left[e] <= age_left[e] - 6'd1;
      end
    end
  end

  // Load the entry on take and its status on end
  always_ff @(posedge core_clk) begin
    for (int e = 0; e < COLLECTIVES; e++) begin
      if (take_select[e]) begin
        collective[e] <= take_collective;
        length[e] <= take_length;
      end
      if (end_now[e]) begin
        silent_rails[e] <= silent_now[e];
        failed_rails[e] <= failed_now[e];
      end
    end
  end

  // Count taken entries
  logic [7:0] taken_count;

  always_comb begin
    taken_count = 8'd0;
    for (int e = 0; e < COLLECTIVES; e++) begin
      taken_count = taken_count + 8'(taken[e]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entries_taken <= 8'd0;
    end else begin
      entries_taken <= taken_count;
    end
  end

endmodule
