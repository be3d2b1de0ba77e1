// Receive classification stage

module cre_ingress (
  input  logic             core_clk,
  input  logic             rst_n,

  // Head of the receive buffer
  input  logic             head_valid,
  output logic             head_ready,
  input  logic [127:0]     head_data,
  input  logic             head_sop,
  input  logic             head_eop,
  input  logic [1:0]       head_flow,
  input  logic [63:0]      head_header,

  // Slot view
  input  logic [7:0]       slot_taken,
  input  logic [7:0]       slot_collecting,
  input  logic [7:0]       slot_failing,
  input  logic [7:0]       slot_full,
  input  logic [7:0]       slot_bf16,
  input  logic [7:0][7:0]  slot_contributions,
  input  logic [7:0][31:0] slot_key,
  input  logic             alloc_valid,
  input  logic [2:0]       alloc_slot,
  input  logic [7:0]       key_load,
  input  logic [31:0]      descriptor_key,
  input  logic [7:0]       slot_release,
  input  logic             report_room,

  // Beats in S2 and S3
  input  logic             s2_valid,
  input  logic [2:0]       s2_slot,
  input  logic [5:0]       s2_line,
  input  logic             s3_valid,
  input  logic [2:0]       s3_slot,
  input  logic [5:0]       s3_line,

  // Beat to sum
  output logic             beat_present,
  output logic             sum_valid,
  output logic [2:0]       sum_slot,
  output logic [5:0]       sum_line,
  output logic             sum_last,
  output logic             sum_bf16,
  output logic [127:0]     sum_data,

  // Slot events
  output logic             open_valid,
  output logic [31:0]      open_key,
  output logic             open_bf16,
  output logic [7:0]       open_contributions,
  output logic             join_valid,
  output logic [2:0]       join_slot,
  output logic             fail_valid,
  output logic [2:0]       fail_slot,
  output logic [7:0]       touch,
  output logic             alloc_pending,

  // Contribution report
  output logic             report_valid,
  output logic [31:0]      report_data
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] DISCARD = 2'd2;
  localparam logic [1:0] CLOSED = 2'd3;

  localparam logic [3:0] KIND_OPEN = 4'd4;
  localparam logic [3:0] KIND_BAD_HEADER = 4'd8;
  localparam logic [3:0] KIND_FRAMING = 4'd9;
  localparam logic [3:0] KIND_NO_SLOT = 4'd10;
  localparam logic [3:0] KIND_EXCESS = 4'd11;
  localparam logic [3:0] KIND_CLOSED = 4'd12;

  // Check the header at the buffer head
  logic [7:0]  head_crc;
  logic        head_header_ok;
  logic [31:0] head_key;
  logic [7:0]  head_key_match;

  cre_crc8 u_crc (
    .data (head_header[55:0]),
    .crc  (head_crc)
  );

  assign head_header_ok = head_crc == head_header[63:56] && head_header[39:32] != 8'd0 && head_header[55:41] == 15'd0;

  assign head_key = head_header[31:0];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      head_key_match[s] = slot_key[s] == head_key;
    end
  end

  // S1 register
  logic         s1_valid;
  logic [127:0] s1_data;
  logic         s1_sop;
  logic         s1_eop;
  logic [1:0]   s1_flow;
  logic [31:0]  s1_key;
  logic         s1_bf16;
  logic [7:0]   s1_contributions;
  logic         s1_header_ok;
  logic [7:0]   s1_key_match;
  logic         s1_load;
  logic         advance;

  assign s1_load = !s1_valid || advance;
  assign head_ready = s1_load;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (s1_load) begin
      s1_valid <= head_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (s1_load && head_valid) begin
      s1_data <= head_data;
      s1_sop <= head_sop;
      s1_eop <= head_eop;
      s1_flow <= head_flow;
      s1_key <= head_key;
      s1_bf16 <= head_header[40];
      s1_contributions <= head_header[39:32];
      s1_header_ok <= head_header_ok;
    end
  end

  // Keep the key match current
  // A slot allocated in this cycle gets its key at the same edge as the
  // match register, so the new key is compared directly. S1 allocates only
  // for a sop that it passes on, and the descriptor path only while S1 holds
  // no sop that may allocate, so every compare is made ahead of the late
  // select.
  logic       s1_head_equal;
  logic       descriptor_head_equal;
  logic       descriptor_s1_equal;
  logic       new_key_match;
  logic [7:0] key_match_next;

  assign s1_head_equal = s1_key == head_key;
  assign descriptor_head_equal = descriptor_key == head_key;
  assign descriptor_s1_equal = descriptor_key == s1_key;

  always_comb begin
    if (open_valid) begin
      new_key_match = s1_head_equal;
    end else if (s1_load) begin
      new_key_match = descriptor_head_equal;
    end else begin
      new_key_match = descriptor_s1_equal;
    end
    for (int s = 0; s < 8; s++) begin
      if (key_load[s]) begin
        key_match_next[s] = new_key_match;
      end else if (s1_load) begin
        key_match_next[s] = head_key_match[s];
      end else begin
        key_match_next[s] = s1_key_match[s];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    s1_key_match <= key_match_next;
  end

  // Flow contexts
  logic [1:0]  flow_state [4];
  logic [2:0]  flow_slot [4];
  logic [5:0]  flow_beat [4];
  logic [26:0] flow_key [4];

  logic [1:0]  state_now;
  logic [2:0]  open_slot;
  logic [5:0]  beat_index;
  logic [26:0] closed_key;
  logic        is_open;
  logic        open_failing;
  logic        beat_last;
  logic [7:0]  open_onehot;

  assign state_now = flow_state[s1_flow];
  assign open_slot = flow_slot[s1_flow];
  assign beat_index = flow_beat[s1_flow];
  assign closed_key = flow_key[s1_flow];
  assign is_open = state_now == OPEN;
  assign open_failing = is_open && slot_failing[open_slot];
  assign beat_last = beat_index == 6'd63;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      open_onehot[s] = is_open && open_slot == 3'(s);
    end
  end

  // Look up the header's slot
  logic [7:0] matched;
  logic [7:0] agreeing;
  logic [7:0] joinable;
  logic       match_any;
  logic       match_agrees;
  logic       match_joinable;
  logic [2:0] match_slot;

  always_comb begin
    matched = s1_key_match & slot_taken;
    for (int s = 0; s < 8; s++) begin
      agreeing[s] = slot_bf16[s] == s1_bf16 && slot_contributions[s] == s1_contributions;
    end
    // Treat the slot that this sop breaks as no longer collecting
    joinable = slot_collecting & ~slot_full & ~open_onehot;
    match_slot = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (matched[s]) begin
        match_slot = 3'(s);
      end
    end
  end

  assign match_any = |matched;
  assign match_agrees = |(matched & agreeing);
  assign match_joinable = |(matched & joinable);

  // Same-line hazard against S2 and S3
  logic [7:0] first_line_busy;
  logic       open_line_busy;
  logic       hazard;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      first_line_busy[s] = (s2_valid && s2_slot == 3'(s) && s2_line == 6'd0)
                        || (s3_valid && s3_slot == 3'(s) && s3_line == 6'd0);
    end
  end

  assign open_line_busy = (s2_valid && s2_slot == open_slot && s2_line == beat_index)
                       || (s3_valid && s3_slot == open_slot && s3_line == beat_index);
  assign hazard = s1_sop ? |(matched & first_line_busy) : is_open && open_line_busy;

  // Decide
  // A beat on a flow whose slot is failing waits until the slot is released
  // and the flow is closed, so no beat enters the pipeline for a slot that
  // is waiting for its writes to land. A sop on a closed flow first reports
  // the closed contribution and is then taken as on a discarding flow.
  logic       stall;
  logic       closed_sop;
  logic       flow_write;
  logic [1:0] state_next;
  logic [2:0] slot_next;
  logic [5:0] beat_next;
  logic [3:0] report_kind;

  assign stall = !report_room || open_failing || hazard;
  assign closed_sop = s1_sop && state_now == CLOSED;
  assign advance = s1_valid && !stall && !closed_sop;

  // Target line of the beat, whether or not it is summed
  assign sum_slot = s1_sop ? (match_any ? match_slot : alloc_slot) : open_slot;
  assign sum_line = s1_sop ? 6'd0 : beat_index;

  always_comb begin
    sum_valid = 1'b0;
    open_valid = 1'b0;
    join_valid = 1'b0;
    fail_valid = 1'b0;
    report_valid = 1'b0;
    report_kind = KIND_FRAMING;
    flow_write = 1'b0;
    state_next = state_now;
    slot_next = open_slot;
    beat_next = beat_index + 6'd1;

    if (s1_valid && !stall) begin
      flow_write = 1'b1;
      if (closed_sop) begin
        report_valid = 1'b1;
        report_kind = KIND_CLOSED;
        state_next = DISCARD;
      end else if (!s1_sop) begin
        state_next = s1_eop ? IDLE : DISCARD;
        case (state_now)
          IDLE: begin
            report_valid = 1'b1;
            report_kind = KIND_FRAMING;
          end
          CLOSED: begin
            report_valid = 1'b1;
            report_kind = KIND_CLOSED;
          end
          OPEN: begin
            if (s1_eop != beat_last) begin
              fail_valid = 1'b1;
            end else begin
              sum_valid = 1'b1;
              if (!s1_eop) begin
                state_next = OPEN;
              end
            end
          end
          default: begin
          end
        endcase
      end else begin
        // Break the contribution still open on this flow
        fail_valid = is_open;
        state_next = DISCARD;
        slot_next = sum_slot;
        beat_next = 6'd1;
        if (s1_eop) begin
          report_valid = 1'b1;
          report_kind = KIND_FRAMING;
          state_next = IDLE;
        end else if (!s1_header_ok) begin
          report_valid = 1'b1;
          report_kind = KIND_BAD_HEADER;
        end else if (match_any) begin
          if (!match_agrees) begin
            report_valid = 1'b1;
            report_kind = KIND_BAD_HEADER;
          end else if (!match_joinable) begin
            report_valid = 1'b1;
            report_kind = KIND_EXCESS;
          end else begin
            sum_valid = 1'b1;
            join_valid = 1'b1;
            state_next = OPEN;
          end
        end else if (alloc_valid) begin
          sum_valid = 1'b1;
          open_valid = 1'b1;
          report_valid = 1'b1;
          report_kind = KIND_OPEN;
          state_next = OPEN;
        end else begin
          report_valid = 1'b1;
          report_kind = KIND_NO_SLOT;
        end
      end
    end
  end

  assign beat_present = s1_valid;
  assign sum_last = !s1_sop && s1_eop;
  assign sum_bf16 = s1_sop ? s1_bf16 : slot_bf16[open_slot];
  assign sum_data = s1_data;

  assign open_key = s1_key;
  assign open_bf16 = s1_bf16;
  assign open_contributions = s1_contributions;
  assign join_slot = match_slot;
  assign fail_slot = open_slot;

  // Flag a sop that may take a free slot in this cycle
  assign alloc_pending = s1_valid && s1_sop && !s1_eop && s1_header_ok && !match_any && alloc_valid;

  // Hold off the timeout of any slot that the S1 beat belongs to
  assign touch = s1_valid ? (open_onehot | (s1_sop ? matched : 8'd0)) : 8'd0;

  // Build the report
  // Kind 9 carries no header fields, and kind 12 those of the closed contribution.
  logic [26:0] report_key;

  assign report_key = report_kind == KIND_CLOSED ? closed_key : (report_kind == KIND_FRAMING ? 27'd0 : s1_key[26:0]);
  assign report_data = {1'b0, report_key[26:16], report_kind, report_key[15:0]};

  // Update flow contexts
  // Releasing a failing slot closes every flow still open on it. The S1 beat
  // of such a flow is stalled, so the two updates never meet on one flow.
  always_ff @(posedge core_clk) begin
    for (int f = 0; f < 4; f++) begin
      if (!rst_n) begin
        flow_state[f] <= IDLE;
        flow_slot[f] <= 3'd0;
        flow_beat[f] <= 6'd0;
      end else if (flow_write && s1_flow == 2'(f)) begin
        flow_state[f] <= state_next;
        flow_slot[f] <= slot_next;
        flow_beat[f] <= beat_next;
      end else if (flow_state[f] == OPEN && slot_release[flow_slot[f]]) begin
        flow_state[f] <= CLOSED;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int f = 0; f < 4; f++) begin
      if ((open_valid || join_valid) && s1_flow == 2'(f)) begin
        flow_key[f] <= s1_key[26:0];
      end
    end
  end

endmodule
