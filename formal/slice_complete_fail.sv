// Slice completion against failure

module cre_slice_complete_fail (
  input logic core_clk,
  input logic rst_n
);

  localparam logic [2:0] COLLECTING = 3'd1;
  localparam logic [2:0] TIMED_OUT = 3'd2;
  localparam logic [2:0] BROKEN = 3'd3;
  localparam logic [2:0] COMPLETE = 3'd4;
  localparam logic [2:0] DRAINING = 3'd5;
  localparam logic [1:0] FLOW_OPEN = 2'd1;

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

  // Count open flows and last beats in S2 to S7 for each slot
  logic [2:0] slot_state [8];
  logic [7:0] slot_live;
  logic [3:0] open_flows [8];
  logic [3:0] last_beats [8];
  logic [3:0] complete_slots;

  always_comb begin
    complete_slots = 4'd0;
    for (int s = 0; s < 8; s++) begin
      slot_state[s] = u_slot_table.state[s];
      slot_live[s] = slot_state[s] == COLLECTING || slot_state[s] == TIMED_OUT || slot_state[s] == BROKEN;
      complete_slots = complete_slots + 4'(slot_state[s] == COMPLETE);
      open_flows[s] = 4'd0;
      for (int f = 0; f < 4; f++) begin
        open_flows[s] = open_flows[s] + 4'(u_ingress.flow_state[f] == FLOW_OPEN && u_ingress.flow_slot[f] == 3'(s));
      end
      last_beats[s] = 4'(u_accumulate.s2_valid && u_accumulate.s2_slot == 3'(s) && u_accumulate.s2_last)
                    + 4'(u_accumulate.s3_valid && u_accumulate.s3_slot == 3'(s) && u_accumulate.s3_last)
                    + 4'(u_accumulate.s4_valid && u_accumulate.s4_slot == 3'(s) && u_accumulate.s4_last)
                    + 4'(u_accumulate.s5_valid && u_accumulate.s5_slot == 3'(s) && u_accumulate.s5_last)
                    + 4'(u_accumulate.s6_valid && u_accumulate.s6_slot == 3'(s) && u_accumulate.s6_last)
                    + 4'(u_accumulate.s7_valid && u_accumulate.s7_slot == 3'(s) && u_accumulate.s7_last);
    end
  end

  // Assume that no second descriptor joins an owned collecting slot
  // The top's tracker ensures this. The slice's descriptor port alone does not.
  always_comb begin
    if (started && rst_n) begin
      for (int s = 0; s < 8; s++) begin
        if (u_slot_table.descriptor_join[s] && u_slot_table.slot_collecting[s]) begin
          assume (!u_slot_table.owned[s]);
        end
      end
    end
  end

  // Check that no slot completes and fails in one cycle
  always_comb begin
    if (started && rst_n) begin
      for (int s = 0; s < 8; s++) begin
        if (slot_state[s] == COLLECTING) begin
          assert (!(((u_slot_table.complete_valid && u_slot_table.complete_slot == 3'(s)) || u_slot_table.join_completes[s])
                    && ((u_slot_table.fail_valid && u_slot_table.fail_slot == 3'(s)) || u_slot_table.descriptor_breaks[s])));
        end
      end
    end
  end

  // Check the counts that carry the induction
  always_comb begin
    if (started && rst_n) begin
      for (int s = 0; s < 8; s++) begin
        assert (slot_state[s] <= DRAINING);
        if (slot_state[s] == COLLECTING) begin
          assert (10'(u_slot_table.to_finish[s]) == 10'(u_slot_table.to_start[s]) + 10'(open_flows[s]) + 10'(last_beats[s]));
        end
        if (!slot_live[s]) begin
          assert (open_flows[s] == 4'd0 && last_beats[s] == 4'd0);
        end
      end
    end
  end

  // Check the keys and the S1 key match
  always_comb begin
    if (started && rst_n) begin
      for (int s = 0; s < 8; s++) begin
        if (u_ingress.s1_valid) begin
          assert (u_ingress.s1_key_match[s] == (u_slot_table.slot_key[s] == u_ingress.s1_key));
        end
        for (int t = s + 1; t < 8; t++) begin
          if (u_slot_table.slot_taken[s] && u_slot_table.slot_taken[t]) begin
            assert (u_slot_table.slot_key[s] != u_slot_table.slot_key[t]);
          end
        end
      end
      if (u_ingress.s1_valid && u_ingress.s1_header_ok) begin
        assert (u_ingress.s1_contributions != 8'd0);
      end
    end
  end

  // List the drain's open frames in send order
  logic       frame_open [2];
  logic       frame_index [2];
  logic [2:0] open_slot [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      frame_open[i] = 2'(i) < u_drain.frames_open;
      frame_index[i] = u_drain.frame_sent ^ 1'(i);
      open_slot[i] = u_drain.frame_slot[frame_index[i]];
    end
  end

  // Check the drain queue against the completed slots
  always_comb begin
    if (started && rst_n) begin
      assert (u_drain.queue_count == complete_slots);
      assert (u_drain.queue_write == u_drain.queue_read + 3'(u_drain.queue_count));
      for (int i = 0; i < 8; i++) begin
        if (4'(i) < u_drain.queue_count) begin
          assert (slot_state[u_drain.queue[3'(u_drain.queue_read + 3'(i))]] == COMPLETE);
          for (int j = i + 1; j < 8; j++) begin
            if (4'(j) < u_drain.queue_count) begin
              assert (u_drain.queue[3'(u_drain.queue_read + 3'(i))] != u_drain.queue[3'(u_drain.queue_read + 3'(j))]);
            end
          end
        end
      end
      for (int s = 0; s < 8; s++) begin
        if (slot_state[s] == DRAINING) begin
          assert ((frame_open[0] && open_slot[0] == 3'(s)) || (frame_open[1] && open_slot[1] == 3'(s)));
        end
      end
    end
  end

  // Check the drain's frames and transmit buffer
  // A frame stays open until the registered done in the cycle after its
  // last beat, when the wrapped beat count is already 0 again, so the beats
  // of the frame are counted in seven bits. The next frame's reads may start
  // once the current frame's last line is read, and its lines then count 64
  // above those of the current frame.
  logic [6:0] frame_beats;
  logic [6:0] lines_issued;

  assign frame_beats = {u_drain.last_taken, u_drain.sent};
  assign lines_issued = 7'(u_drain.lines_read) + ((u_drain.frames_open != u_drain.frames_unread) ? 7'd64 : 7'd0);

  always_comb begin
    if (started && rst_n) begin
      assert (u_drain.frames_open <= 2'd2);
      assert (u_drain.frames_unread <= u_drain.frames_open && u_drain.frames_open <= u_drain.frames_unread + 2'd1);
      assert (u_drain.frame_write == (u_drain.frame_sent ^ u_drain.frames_open[0]));
      assert (u_drain.frame_write == (u_drain.frame_read ^ u_drain.frames_unread[0]));
      for (int i = 0; i < 2; i++) begin
        if (frame_open[i]) begin
          assert (slot_state[open_slot[i]] == DRAINING);
        end
      end
      if (frame_open[1]) begin
        assert (open_slot[0] != open_slot[1]);
      end
      if (u_drain.last_taken) begin
        assert (u_drain.sent == 6'd0);
      end
      if (u_drain.frames_unread == 2'd0) begin
        assert (u_drain.lines_read == 6'd0);
      end
      if (u_drain.held) begin
        assert (u_drain.buffer_count != 3'd0);
      end
      assert (frame_beats + 7'(u_drain.buffer_count) + 7'(u_drain.read_pending) == lines_issued);
      assert (4'(u_drain.buffer_count) + 4'(u_drain.read_pending) <= 4'd4);
    end
  end

  // Check the report queue's room flag
  always_comb begin
    if (started && rst_n) begin
      assert (u_report_queue.count <= 4'd8);
      assert (u_report_queue.room == (u_report_queue.count <= 4'd4));
    end
  end

endmodule

bind cre_slice cre_slice_complete_fail u_complete_fail (
  .core_clk (core_clk),
  .rst_n    (rst_n)
);
