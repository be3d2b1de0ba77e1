// Report queue

module cre_report_queue (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        drain_valid,
  input  logic [31:0] drain_data,
  input  logic        release_valid,
  input  logic [31:0] release_data,
  input  logic        ingress_valid,
  input  logic [31:0] ingress_data,
  input  logic        descriptor_valid,
  input  logic [31:0] descriptor_data,
  output logic        room,
  output logic        rpt_valid,
  output logic [31:0] rpt_data
);

  logic [31:0] entry [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        pop;
  logic [2:0]  release_position;
  logic [2:0]  ingress_position;
  logic [2:0]  descriptor_position;
  logic [2:0]  push_count;
  logic [3:0]  count_next;

  // Place the pushes of one cycle in their fixed order
  // The S1 report is the latest push, so it only selects between two
  // positions computed ahead of it.
  assign release_position = write_pointer + 3'(drain_valid);
  assign ingress_position = release_position + 3'(release_valid);
  assign descriptor_position = ingress_valid ? ingress_position + 3'd1 : ingress_position;
  assign push_count = 3'(drain_valid) + 3'(release_valid) + 3'(ingress_valid) + 3'(descriptor_valid);

  assign pop = count != 4'd0;
  assign count_next = count + 4'(push_count) - 4'(pop);

  // Store entries
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (drain_valid && write_pointer == 3'(i)) begin
        entry[i] <= drain_data;
      end else if (release_valid && release_position == 3'(i)) begin
        entry[i] <= release_data;
      end else if (ingress_valid && ingress_position == 3'(i)) begin
        entry[i] <= ingress_data;
      end else if (descriptor_valid && descriptor_position == 3'(i)) begin
        entry[i] <= descriptor_data;
      end
    end
  end

  // Pointers, count and room flag
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      room <= 1'b1;
    end else begin
      write_pointer <= write_pointer + push_count;
      read_pointer <= read_pointer + 3'(pop);
      count <= count_next;
      room <= count_next <= 4'd4;
    end
  end

  // Send one report a cycle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
    end else begin
      rpt_valid <= pop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      rpt_data <= entry[read_pointer];
    end
  end

  // Checks
  // Only the drain pushes without room, one report at most, so the queue
  // can never take more than it holds. They hold from the first reset on:
  // rst_n is synchronous, and in the engine it reaches the slice through
  // the top's reset pipeline, so the queue runs from its power-up state
  // for a few cycles before its first reset. The flag exists only for the
  // checks; synthesis drops it, since nothing reads it.
  bit checks_armed = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      assert (5'(count) + 5'(push_count) - 5'(pop) <= 5'd8);
      assert (room || !(release_valid || ingress_valid || descriptor_valid));
    end
  end

endmodule
