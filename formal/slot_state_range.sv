// Slot state range check

module cre_slot_table_state_range #(
  parameter logic [2:0] HIGHEST = 3'd5
) (
  input logic             core_clk,
  input logic             rst_n,
  input logic [7:0][2:0]  slot_state
);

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

  // Check every slot after the first edge
  always_comb begin
    if (started) begin
      for (int s = 0; s < 8; s++) begin
        assert (slot_state[s] <= HIGHEST);
      end
    end
  end

endmodule

bind cre_slot_table cre_slot_table_state_range #(
  .HIGHEST (`SLOT_STATE_HIGHEST)
) u_state_range (
  .core_clk   (core_clk),
  .rst_n      (rst_n),
  .slot_state ({state[7], state[6], state[5], state[4], state[3], state[2], state[1], state[0]})
);
