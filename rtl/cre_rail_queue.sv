// Rail chunk descriptor queue

module cre_rail_queue #(
  parameter int COLLECTIVES = 16,
  localparam int ENTRY_BITS = $clog2(COLLECTIVES)
) (
  input  logic                   core_clk,
  input  logic                   rst_n,

  // From the segmenter
  input  logic                   push_valid,
  input  logic [63:0]            push_data,
  input  logic [ENTRY_BITS-1:0]  push_entry,
  output logic                   full,

  // Tracker entry states
  input  logic [COLLECTIVES-1:0] entry_active,

  // Towards the slice
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [63:0]            out_data,

  // Dropped heads of ended entries
  output logic                   discard_valid,
  output logic [ENTRY_BITS-1:0]  discard_entry
);

  logic [3:0][63:0]           slot_data;
  logic [3:0][ENTRY_BITS-1:0] slot_entry;
  logic [1:0]                 write_pointer;
  logic [1:0]                 read_pointer;
  logic [2:0]                 count;

  // Inspect the head
  logic head_valid;
  logic head_live;
  logic pop;

  assign head_valid = count != 3'd0;
  assign out_valid = head_valid && head_live;
  assign out_data = slot_data[read_pointer];
  assign discard_valid = head_valid && !head_live;
  assign discard_entry = slot_entry[read_pointer];
  assign pop = discard_valid || (out_valid && out_ready);

  assign full = count[2];

  // Look up the entry of the next head a cycle ahead, to keep the lookup off the path to the
  // first strip stage. A descriptor whose entry ends can still leave in the cycle after.
  logic [1:0] next_pointer;
  logic       next_pushed;

  assign next_pointer = pop ? read_pointer + 2'd1 : read_pointer;
  assign next_pushed = push_valid && write_pointer == next_pointer;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_live <= 1'b0;
    end else begin
      head_live <= next_pushed || entry_active[slot_entry[next_pointer]];
    end
  end

  // Store pushed descriptors
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push_valid && write_pointer == 2'(i)) begin
        slot_data[i] <= push_data;
        slot_entry[i] <= push_entry;
      end
    end
  end

  // Move the pointers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push_valid && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push_valid) begin
        count <= count - 3'd1;
      end
    end
  end

endmodule
