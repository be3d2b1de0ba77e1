// Slice descriptor ownership

module cre_slice_owner (
  input logic        core_clk,
  input logic        rst_n,
  input logic        cd_in_valid,
  input logic        cd_in_ready,
  input logic [63:0] cd_in_data,
  input logic        rpt_valid,
  input logic [31:0] rpt_data
);

  localparam logic [2:0] COMPLETE = 3'd4;
  localparam logic [2:0] DRAINING = 3'd5;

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

  // Pick any collective and keep it
  // The register has no reset and loads itself, so the solver chooses its
  // value once and every collective is covered.
  logic [15:0] collective;

  always_ff @(posedge core_clk) begin
    collective <= collective;
  end

  // Count the collective's descriptors taken and not yet reported released
  logic        accepted;
  logic        released;
  logic [5:0]  outstanding;
  logic [15:0] last_chunk;
  logic        last_done;

  assign accepted = cd_in_valid && cd_in_ready && cd_in_data[15:0] == collective;
  assign released = rpt_valid && rpt_data[31] && rpt_data[19:16] <= 4'd2 && rpt_data[15:0] == collective;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      outstanding <= 6'd0;
      last_done <= 1'b0;
    end else begin
      outstanding <= outstanding + 6'(accepted) - 6'(released);
      last_done <= rpt_valid && rpt_data[19:16] == 4'd0;
    end
  end

  // Keep the chunk of the collective's last descriptor
  always_ff @(posedge core_clk) begin
    if (accepted) begin
      last_chunk <= cd_in_data[31:16];
    end
  end

  // Assume that the top offers the collective's chunks in rising order
  // while any of its descriptors is outstanding
`ifndef OWNER_UNGUARDED
  always_comb begin
    if (started && rst_n && cd_in_valid && cd_in_data[15:0] == collective && outstanding != 6'd0) begin
      assume (cd_in_data[31:16] > last_chunk);
    end
  end
`endif

  // Check the report port
  always_comb begin
    if (started) begin
      if (!rst_n) begin
        assert (!rpt_valid && !cd_in_ready);
      end else begin
        if (released) begin
          assert (outstanding != 6'd0);
        end
        if (rpt_valid && rpt_data[19:16] == 4'd0) begin
          assert (rpt_data[31]);
          assert (!last_done);
        end
        assert (outstanding <= 6'd18);
      end
    end
  end

  // Check that no descriptor joins a slot that a descriptor owns
  always_comb begin
    if (started && rst_n && u_cd_path.held_key[15:0] == collective) begin
      for (int s = 0; s < 8; s++) begin
        assert (!(u_slot_table.descriptor_join[s] && u_slot_table.owned[s] && u_slot_table.slot_taken[s]));
      end
    end
  end

  // Count owned slots and queued owned releases of the collective
  logic [2:0] slot_state [8];
  logic [3:0] owned_slots;
  logic [3:0] queued_releases;
  logic [3:0] queued_done;
  logic [3:0] complete_slots;
  logic [2:0] report_age [8];
  logic [7:0] report_live;
  logic [2:0] drain_age [8];
  logic [7:0] drain_live;

  always_comb begin
    owned_slots = 4'd0;
    complete_slots = 4'd0;
    for (int s = 0; s < 8; s++) begin
      slot_state[s] = u_slot_table.state[s];
      complete_slots = complete_slots + 4'(slot_state[s] == COMPLETE);
      owned_slots = owned_slots + 4'(u_slot_table.slot_taken[s] && u_slot_table.owned[s] && u_slot_table.slot_key[s][15:0] == collective);
    end
    queued_releases = 4'd0;
    queued_done = 4'd0;
    for (int i = 0; i < 8; i++) begin
      report_age[i] = 3'(i) - u_report_queue.read_pointer;
      report_live[i] = 4'(report_age[i]) < u_report_queue.count;
      queued_releases = queued_releases + 4'(report_live[i] && u_report_queue.entry[i][31] && u_report_queue.entry[i][19:16] <= 4'd2
                                             && u_report_queue.entry[i][15:0] == collective);
      queued_done = queued_done + 4'(report_live[i] && u_report_queue.entry[i][19:16] == 4'd0);
      drain_age[i] = 3'(i) - u_drain.queue_read;
      drain_live[i] = 4'(drain_age[i]) < u_drain.queue_count;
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

  // Check the ownership counts
  always_comb begin
    if (started && rst_n) begin
      assert (outstanding == 6'(u_cd_path.held_valid && u_cd_path.held_key[15:0] == collective) + 6'(owned_slots)
                           + 6'(queued_releases) + 6'(released));
      if (u_cd_path.held_valid && u_cd_path.held_key[15:0] == collective) begin
        assert (u_cd_path.held_key[31:16] == last_chunk);
      end
      for (int s = 0; s < 8; s++) begin
        if (u_slot_table.slot_taken[s] && u_slot_table.owned[s] && u_slot_table.slot_key[s][15:0] == collective) begin
          assert (u_slot_table.slot_key[s][31:16] <= last_chunk);
          assert (!(u_cd_path.held_valid && u_cd_path.held_key[15:0] == collective) || u_slot_table.slot_key[s][31:16] < last_chunk);
        end
      end
      assert (4'(queued_done) + 4'(rpt_valid && rpt_data[19:16] == 4'd0) + 4'(last_done) <= 4'd1);
      for (int s = 0; s < 8; s++) begin
        if (slot_state[s] == COMPLETE || slot_state[s] == DRAINING) begin
          assert (u_slot_table.owned[s]);
        end
      end
      for (int i = 0; i < 2; i++) begin
        if (frame_open[i]) begin
          assert (u_drain.frame_header[frame_index[i]][31:0] == u_slot_table.slot_key[open_slot[i]]);
        end
      end
    end
  end

  // Count the beats of the current frame
  // The beat count wraps to 0 when beat 63 is taken, and the slot stays
  // draining until the registered done in the next cycle, so the beats of
  // the frame are counted in seven bits.
  logic [6:0] frame_beats;

  assign frame_beats = {u_drain.last_taken, u_drain.sent};

  // Check the spacing of done reports
  // A done report leaves the queue within eight cycles, and the drain needs
  // 64 beats before its next one. The next frame's first beat can be taken
  // in the cycle that queues the done report, so one beat may already be
  // counted when the report enters the queue.
  always_comb begin
    if (started && rst_n) begin
      for (int i = 0; i < 8; i++) begin
        if (report_live[i] && u_report_queue.entry[i][19:16] == 4'd0) begin
          assert (u_report_queue.entry[i][31]);
          assert (frame_beats + 7'(report_age[i]) <= 7'd8);
        end
      end
      if (rpt_valid && rpt_data[19:16] == 4'd0) begin
        assert (frame_beats <= 7'd9);
      end
      if (last_done) begin
        assert (frame_beats <= 7'd10);
      end
    end
  end

  // Check the slot states
  always_comb begin
    if (started && rst_n) begin
      for (int s = 0; s < 8; s++) begin
        assert (slot_state[s] <= DRAINING);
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

  // Check the drain queue against the completed slots
  always_comb begin
    if (started && rst_n) begin
      assert (u_drain.queue_count == complete_slots);
      assert (u_drain.queue_write == u_drain.queue_read + 3'(u_drain.queue_count));
      for (int i = 0; i < 8; i++) begin
        if (drain_live[i]) begin
          assert (slot_state[u_drain.queue[i]] == COMPLETE);
          for (int j = i + 1; j < 8; j++) begin
            if (drain_live[j]) begin
              assert (u_drain.queue[i] != u_drain.queue[j]);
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
  // The next frame's reads may start once the current frame's last line is
  // read, and its lines then count 64 above those of the current frame.
  logic [6:0] lines_issued;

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
      assert (u_report_queue.write_pointer == u_report_queue.read_pointer + 3'(u_report_queue.count));
    end
  end

endmodule

bind cre_slice cre_slice_owner u_owner (
  .core_clk    (core_clk),
  .rst_n       (rst_n),
  .cd_in_valid (cd_in_valid),
  .cd_in_ready (cd_in_ready),
  .cd_in_data  (cd_in_data),
  .rpt_valid   (rpt_valid),
  .rpt_data    (rpt_data)
);
