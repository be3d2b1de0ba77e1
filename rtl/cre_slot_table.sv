// Staging slot table

module cre_slot_table (
  input  logic            core_clk,
  input  logic            rst_n,
  input  logic [15:0]     cfg_slot_timeout,
  input  logic            report_room,

  // Contribution events from S1
  input  logic            open_valid,
  input  logic [31:0]     open_key,
  input  logic            open_bf16,
  input  logic [7:0]      open_contributions,
  input  logic            join_valid,
  input  logic [2:0]      join_slot,
  input  logic            fail_valid,
  input  logic [2:0]      fail_slot,
  input  logic            sum_valid,
  input  logic [2:0]      sum_slot,
  input  logic [7:0]      touch,

  // Descriptor allocation and joins
  input  logic            descriptor_open_valid,
  input  logic [31:0]     descriptor_key,
  input  logic            descriptor_bf16,
  input  logic [7:0]      descriptor_contributions,
  input  logic [7:0]      descriptor_join,

  // Pipeline
  input  logic            write_valid,
  input  logic [2:0]      write_slot,
  input  logic            write_last,
  input  logic [7:0]      slot_busy,

  // Drain
  input  logic            drain_start_valid,
  input  logic [2:0]      drain_start_slot,
  input  logic            drain_done_valid,
  input  logic [2:0]      drain_done_slot,
  output logic            complete_valid,
  output logic [2:0]      complete_slot,
  output logic            join_complete_valid,
  output logic [2:0]      join_complete_slot,

  // Slot view
  output logic [7:0]      slot_taken,
  output logic [7:0]      slot_collecting,
  output logic [7:0]      slot_failing,
  output logic [7:0]      slot_full,
  output logic [7:0]      slot_bf16,
  output logic [7:0][7:0] slot_contributions,
  output logic [7:0][31:0] slot_key,
  output logic            alloc_valid,
  output logic [2:0]      alloc_slot,
  output logic [7:0]      key_load,
  output logic [7:0]      slot_release,

  // Timeout and failed reports
  output logic            report_valid,
  output logic [31:0]     report_data
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] COLLECTING = 3'd1;
  localparam logic [2:0] TIMED_OUT = 3'd2;
  localparam logic [2:0] BROKEN = 3'd3;
  localparam logic [2:0] COMPLETE = 3'd4;
  localparam logic [2:0] DRAINING = 3'd5;

  logic [2:0]  state [8];
  logic [7:0]  owned;
  logic [7:0]  to_start [8];
  logic [7:0]  to_finish [8];
  logic [15:0] time_left [8];

  // Decode states
  logic [7:0] slot_free;
  logic [7:0] expired;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_free[s] = state[s] == FREE;
      slot_taken[s] = state[s] != FREE;
      slot_collecting[s] = state[s] == COLLECTING;
      slot_failing[s] = state[s] == TIMED_OUT || state[s] == BROKEN;
      slot_full[s] = to_start[s] == 8'd0;
      expired[s] = time_left[s] == 16'd0;
    end
  end

  // Choose a slot to allocate
  // Prefer a bank whose two slots are both free, so a drain is less likely
  // to share its read port with a collecting neighbour.
  logic [3:0] pair_free;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pair_free[b] = slot_free[2 * b] && slot_free[2 * b + 1];
    end
    alloc_valid = |slot_free;
    alloc_slot = 3'd0;
    if (|pair_free) begin
      for (int b = 3; b >= 0; b--) begin
        if (pair_free[b]) begin
          alloc_slot = {2'(b), 1'b0};
        end
      end
    end else begin
      for (int s = 7; s >= 0; s--) begin
        if (slot_free[s]) begin
          alloc_slot = 3'(s);
        end
      end
    end
  end

  // Write the chosen slot's key
  logic        open_any;
  logic [31:0] new_key;
  logic        new_bf16;
  logic [7:0]  new_contributions;

  assign open_any = open_valid || descriptor_open_valid;
  assign new_key = open_valid ? open_key : descriptor_key;
  assign new_bf16 = open_valid ? open_bf16 : descriptor_bf16;
  assign new_contributions = open_valid ? open_contributions : descriptor_contributions;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      key_load[s] = open_any && alloc_slot == 3'(s);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (key_load[s]) begin
        slot_key[s] <= new_key;
        slot_bf16[s] <= new_bf16;
        slot_contributions[s] <= new_contributions;
      end
    end
  end

  // Check a joining descriptor against the slot
  logic [7:0] descriptor_agrees;
  logic [7:0] descriptor_breaks;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      descriptor_agrees[s] = slot_bf16[s] == descriptor_bf16 && slot_contributions[s] == descriptor_contributions;
      descriptor_breaks[s] = descriptor_join[s] && slot_collecting[s] && !descriptor_agrees[s];
    end
  end

  // Mark slots that a descriptor opened or joined
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        owned[s] <= 1'b0;
      end else if (key_load[s]) begin
        owned[s] <= descriptor_open_valid;
      end else if (descriptor_join[s]) begin
        owned[s] <= 1'b1;
      end
    end
  end

  // Complete an owned slot at the write of its last contribution's last beat
  logic last_to_finish;

  assign last_to_finish = to_finish[write_slot] == 8'd1;
  assign complete_valid = write_valid && write_last && last_to_finish && slot_collecting[write_slot] && owned[write_slot];
  assign complete_slot = write_slot;

  // Complete a slot whose count is reached when its descriptor joins
  // The last write may land in the same cycle. Only a slot not yet owned
  // completes here, so the two completions never name the same slot.
  logic [7:0] finished;
  logic [7:0] join_completes;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      finished[s] = to_finish[s] == 8'd0 || (to_finish[s] == 8'd1 && write_valid && write_last && write_slot == 3'(s));
      join_completes[s] = descriptor_join[s] && descriptor_agrees[s] && slot_collecting[s] && !owned[s] && finished[s];
    end
  end

  assign join_complete_valid = |join_completes;

  always_comb begin
    join_complete_slot = 3'd0;
    for (int s = 0; s < 8; s++) begin
      if (descriptor_join[s]) begin
        join_complete_slot = 3'(s);
      end
    end
  end

  // Release one failing slot a cycle once its writes have landed
  logic [7:0] releasable;
  logic       release_valid;
  logic [2:0] release_slot;

  always_comb begin
    releasable = slot_failing & ~slot_busy;
    release_slot = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (releasable[s]) begin
        release_slot = 3'(s);
      end
    end
  end

  assign release_valid = report_room && |releasable;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_release[s] = (release_valid && release_slot == 3'(s)) || (drain_done_valid && drain_done_slot == 3'(s));
    end
  end

  // A descriptor that joins in the release cycle still owns the slot
  logic [26:0] release_key;
  logic        release_owned;

  assign release_key = 27'(slot_key[release_slot]);
  assign release_owned = owned[release_slot] || descriptor_join[release_slot];
  assign report_valid = release_valid;
  assign report_data = {release_owned, release_key[26:16], state[release_slot] == TIMED_OUT ? 4'd1 : 4'd2, release_key[15:0]};

  // Slot states
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        state[s] <= FREE;
      end else begin
        case (state[s])
          FREE: begin
            if (key_load[s]) begin
              state[s] <= COLLECTING;
            end
          end
          COLLECTING: begin
            if ((complete_valid && complete_slot == 3'(s)) || join_completes[s]) begin
              state[s] <= COMPLETE;
            end else if ((fail_valid && fail_slot == 3'(s)) || descriptor_breaks[s]) begin
              state[s] <= BROKEN;
            end else if (expired[s] && !touch[s]) begin
              state[s] <= TIMED_OUT;
            end
          end
          TIMED_OUT, BROKEN: begin
            if (slot_release[s]) begin
              state[s] <= FREE;
            end
          end
          COMPLETE: begin
            if (drain_start_valid && drain_start_slot == 3'(s)) begin
              state[s] <= DRAINING;
            end
          end
          DRAINING: begin
            if (slot_release[s]) begin
              state[s] <= FREE;
            end
          end
          default: begin
            state[s] <= FREE;
          end
        endcase
      end
    end
  end

  // Contributions still to start and to finish
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        to_start[s] <= 8'd0;
        to_finish[s] <= 8'd0;
      end else begin
        if (key_load[s]) begin
          to_start[s] <= new_contributions - 8'(open_valid);
        end else if (join_valid && join_slot == 3'(s)) begin
          to_start[s] <= to_start[s] - 8'd1;
        end
        if (key_load[s]) begin
          to_finish[s] <= new_contributions;
        end else if (write_valid && write_last && write_slot == 3'(s)) begin
          to_finish[s] <= to_finish[s] - 8'd1;
        end
      end
    end
  end

  // Slot timers count down only while collecting
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        time_left[s] <= 16'd0;
      end else if (key_load[s] || (sum_valid && sum_slot == 3'(s))) begin
        time_left[s] <= cfg_slot_timeout;
      end else if (slot_collecting[s] && !expired[s]) begin
        time_left[s] <= time_left[s] - 16'd1;
      end
    end
  end

endmodule
