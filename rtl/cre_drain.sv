// Slot drain

module cre_drain (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic [15:0]      cfg_slot_timeout,

  // Completed slots
  input  logic             complete_valid,
  input  logic [2:0]       complete_slot,
  input  logic             join_complete_valid,
  input  logic [2:0]       join_complete_slot,
  input  logic [7:0]       slot_bf16,
  input  logic [7:0][7:0]  slot_contributions,
  input  logic [7:0][31:0] slot_key,
  output logic             start_valid,
  output logic [2:0]       start_slot,
  output logic             done_valid,
  output logic [2:0]       done_slot,

  // Staging read
  output logic             read_valid,
  input  logic             read_ready,
  output logic [2:0]       read_slot,
  output logic [5:0]       read_line,
  input  logic [127:0]     read_data,

  // Transmit
  output logic             tx_valid,
  input  logic             tx_ready,
  output logic [127:0]     tx_data,
  output logic             tx_sop,
  output logic             tx_eop,
  output logic [63:0]      tx_header,

  // Done and stall reports
  output logic             report_valid,
  output logic [31:0]      report_data
);

  // Completed slots wait in order
  // A write and a descriptor can each complete a slot in the same cycle, and
  // the write's slot is queued first.
  logic [2:0] queue [8];
  logic [2:0] queue_write;
  logic [2:0] join_write;
  logic [2:0] queue_read;
  logic [3:0] queue_count;
  logic [1:0] complete_count;

  // Frames started and not yet sent, at most two
  // The next frame starts while the current one is still being sent, so its
  // reads follow the current frame's last read with no gap.
  logic [2:0]  frame_slot [2];
  logic [63:0] frame_header [2];
  logic        frame_write;
  logic        frame_read;
  logic        frame_sent;
  logic [1:0]  frames_open;
  logic [1:0]  frames_unread;

  assign start_valid = queue_count != 4'd0 && frames_open != 2'd2;
  assign start_slot = queue[queue_read];
  assign join_write = queue_write + 3'(complete_valid);
  assign complete_count = 2'(complete_valid) + 2'(join_complete_valid);

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (complete_valid && queue_write == 3'(i)) begin
        queue[i] <= complete_slot;
      end else if (join_complete_valid && join_write == 3'(i)) begin
        queue[i] <= join_complete_slot;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      queue_write <= queue_write + 3'(complete_count);
      queue_read <= queue_read + 3'(start_valid);
      queue_count <= queue_count + 4'(complete_count) - 4'(start_valid);
    end
  end

  // Header with a fresh CRC
  logic [40:0] start_fields;
  logic [7:0]  start_crc;

  assign start_fields = {slot_bf16[start_slot], slot_contributions[start_slot], slot_key[start_slot]};

  cre_crc8 u_crc (
    .data ({15'd0, start_fields}),
    .crc  (start_crc)
  );

  // Store the CRC and the fields only. The reserved bits are sent as 0 from
  // no register, which keeps unset header flops out of the RTL.
  always_ff @(posedge core_clk) begin
    if (start_valid) begin
      frame_slot[frame_write] <= start_slot;
      frame_header[frame_write][63:56] <= start_crc;
      frame_header[frame_write][40:0] <= start_fields;
    end
  end

  // Transmit buffer
  logic [127:0] buffer [4];
  logic [1:0]   buffer_write;
  logic [1:0]   buffer_read;
  logic [2:0]   buffer_count;
  logic         read_pending;
  logic         give;
  logic         last_taken;
  logic [5:0]   sent;

  assign tx_valid = buffer_count != 3'd0;
  assign tx_data = buffer[buffer_read];
  assign tx_sop = sent == 6'd0;
  assign tx_eop = sent == 6'd63;
  assign give = tx_valid && tx_ready;

  // Switch tx_header on the edge that takes the last beat. The frame pointer
  // itself moves one edge later, so that tx_ready reaches no more registers.
  assign tx_header = {frame_header[frame_sent ^ last_taken][63:56], 15'd0,
                      frame_header[frame_sent ^ last_taken][40:0]};

  // Issue reads
  // Count reads in flight as taken, so every read has a buffer entry.
  logic [5:0] lines_read;
  logic       last_read;

  assign read_slot = frame_slot[frame_read];
  assign read_line = lines_read;
  assign read_valid = frames_unread != 2'd0 && buffer_count + 3'(read_pending) < 3'd4 && read_ready;
  assign last_read = read_valid && lines_read == 6'd63;

  always_ff @(posedge core_clk) begin
    if (read_pending) begin
      buffer[buffer_write] <= read_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frame_write <= 1'b0;
      frame_read <= 1'b0;
      frame_sent <= 1'b0;
      frames_open <= 2'd0;
      frames_unread <= 2'd0;
      lines_read <= 6'd0;
      read_pending <= 1'b0;
      buffer_write <= 2'd0;
      buffer_read <= 2'd0;
      buffer_count <= 3'd0;
      sent <= 6'd0;
    end else begin
      frame_write <= frame_write ^ start_valid;
      frame_read <= frame_read ^ last_read;
      frame_sent <= frame_sent ^ last_taken;
      frames_open <= frames_open + 2'(start_valid) - 2'(last_taken);
      frames_unread <= frames_unread + 2'(start_valid) - 2'(last_read);
      if (read_valid) begin
        lines_read <= lines_read + 6'd1;
      end
      read_pending <= read_valid;
      buffer_write <= buffer_write + 2'(read_pending);
      buffer_read <= buffer_read + 2'(give);
      buffer_count <= buffer_count + 3'(read_pending) - 3'(give);
      if (give) begin
        sent <= sent + 6'd1;
      end
    end
  end

  // Register the handshake events
  // Taking done and stall from flops keeps tx_ready off the report queue's
  // clock-gate enables.
  logic held;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_taken <= 1'b0;
      held <= 1'b0;
    end else begin
      last_taken <= tx_valid && tx_ready && sent == 6'd63;
      held <= tx_valid && !tx_ready;
    end
  end

  // Free the slot one cycle after its last beat is taken. The sent frame
  // keeps its entry until then, because the next start waits for it.
  logic [26:0] done_key;

  assign done_valid = last_taken;
  assign done_slot = frame_slot[frame_sent];
  assign done_key = frame_header[frame_sent][26:0];

  // Stall timer
  logic [15:0] held_left;
  logic        stall_reported;
  logic        stall_valid;

  assign stall_valid = held && !stall_reported && held_left[15:1] == 15'd0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held_left <= 16'd0;
      stall_reported <= 1'b0;
    end else begin
      if (!held) begin
        held_left <= cfg_slot_timeout;
      end else if (held_left != 16'd0) begin
        held_left <= held_left - 16'd1;
      end
      if (last_taken) begin
        stall_reported <= 1'b0;
      end else if (stall_valid) begin
        stall_reported <= 1'b1;
      end
    end
  end

  // Mark done as owned, because a slot completes only after its descriptor
  assign report_valid = done_valid || stall_valid;
  assign report_data = done_valid ? {1'b1, done_key[26:16], 4'd0, done_key[15:0]}
                                   : {1'b0, tx_header[26:16], 4'd3, tx_header[15:0]};

endmodule
