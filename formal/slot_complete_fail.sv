// Slot completion against failure

module cre_slot_table_complete_fail (
  input logic            core_clk,
  input logic            rst_n,
  input logic [7:0][2:0] slot_state,
  input logic [7:0][7:0] to_start,
  input logic [7:0][7:0] to_finish,
  input logic [7:0]      owned,
  input logic [7:0]      key_load,
  input logic [7:0]      slot_collecting,
  input logic [7:0]      slot_full,
  input logic            alloc_valid,
  input logic            open_valid,
  input logic [7:0]      open_contributions,
  input logic            descriptor_open_valid,
  input logic            join_valid,
  input logic [2:0]      join_slot,
  input logic            fail_valid,
  input logic [2:0]      fail_slot,
  input logic            write_valid,
  input logic [2:0]      write_slot,
  input logic            write_last,
  input logic [7:0]      descriptor_join,
  input logic            complete_valid,
  input logic [2:0]      complete_slot,
  input logic [7:0]      join_completes,
  input logic [7:0]      descriptor_breaks
);

  localparam logic [2:0] COLLECTING = 3'd1;

  // Hold the reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Count contributions started but not yet written to their last beat
  // The count is a model of the ingress flows and the pipeline, kept beside
  // the table so that the assumptions below can name it.
  logic [8:0] unfinished [8];
  logic [7:0] last_write;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      last_write[s] = write_valid && write_last && write_slot == 3'(s);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        unfinished[s] <= 9'd0;
      end else if (key_load[s]) begin
        unfinished[s] <= 9'(open_valid);
      end else begin
        unfinished[s] <= unfinished[s] + 9'(join_valid && join_slot == 3'(s)) - 9'(last_write[s]);
      end
    end
  end

  // Assume what the logic around the table guarantees
  always_comb begin
    if (started && rst_n) begin
      // Open only into a free slot, and from a header with a count
      if (open_valid || descriptor_open_valid) begin
        assume (alloc_valid);
      end
      if (open_valid) begin
        assume (open_contributions != 8'd0);
      end
      // Join only a collecting slot that still has room
      if (join_valid) begin
        assume (slot_collecting[join_slot] && !slot_full[join_slot]);
      end
      for (int s = 0; s < 8; s++) begin
        // Write a last beat only for a started contribution
        if (last_write[s] && slot_collecting[s]) begin
          assume (unfinished[s] != 9'd0);
        end
`ifndef UNGUARDED_FAIL
        // Fail only an open contribution, never the one written in S7
        if (fail_valid && fail_slot == 3'(s) && slot_collecting[s]) begin
          assume (unfinished[s] > 9'(last_write[s]));
        end
`endif
        // Never join a second descriptor to an owned collecting slot
        // The top's tracker ensures this, not the slice.
        if (descriptor_join[s] && slot_collecting[s]) begin
          assume (!owned[s]);
        end
      end
    end
  end

  // Check the counts and that no slot completes and fails in one cycle
  always_comb begin
    if (started && rst_n) begin
      for (int s = 0; s < 8; s++) begin
        if (slot_state[s] == COLLECTING) begin
          assert (10'(to_finish[s]) == 10'(to_start[s]) + 10'(unfinished[s]));
          assert (!(((complete_valid && complete_slot == 3'(s)) || join_completes[s])
                    && ((fail_valid && fail_slot == 3'(s)) || descriptor_breaks[s])));
        end
      end
    end
  end

endmodule

bind cre_slot_table cre_slot_table_complete_fail u_complete_fail (
  .core_clk              (core_clk),
  .rst_n                 (rst_n),
  .slot_state            ({state[7], state[6], state[5], state[4], state[3], state[2], state[1], state[0]}),
  .to_start              ({to_start[7], to_start[6], to_start[5], to_start[4], to_start[3], to_start[2], to_start[1], to_start[0]}),
  .to_finish             ({to_finish[7], to_finish[6], to_finish[5], to_finish[4], to_finish[3], to_finish[2], to_finish[1], to_finish[0]}),
  .owned                 (owned),
  .key_load              (key_load),
  .slot_collecting       (slot_collecting),
  .slot_full             (slot_full),
  .alloc_valid           (alloc_valid),
  .open_valid            (open_valid),
  .open_contributions    (open_contributions),
  .descriptor_open_valid (descriptor_open_valid),
  .join_valid            (join_valid),
  .join_slot             (join_slot),
  .fail_valid            (fail_valid),
  .fail_slot             (fail_slot),
  .write_valid           (write_valid),
  .write_slot            (write_slot),
  .write_last            (write_last),
  .descriptor_join       (descriptor_join),
  .complete_valid        (complete_valid),
  .complete_slot         (complete_slot),
  .join_completes        (join_completes),
  .descriptor_breaks     (descriptor_breaks)
);
