// Reduce descriptor segmenter

module cre_segmenter #(
  parameter int COLLECTIVES = 16,
  localparam int ENTRY_BITS = $clog2(COLLECTIVES)
) (
  input  logic                         core_clk,
  input  logic                         rst_n,

  // Reduce descriptors
  input  logic                         desc_valid,
  output logic                         desc_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]                 desc_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                         cfg_enable,

  // Tracker entries
  input  logic [COLLECTIVES-1:0]       entry_taken,
  input  logic [COLLECTIVES-1:0]       entry_active,
  input  logic [COLLECTIVES-1:0][15:0] entry_collective,

  // Entry take
  output logic                         take_valid,
  output logic [ENTRY_BITS-1:0]        take_entry,
  output logic [15:0]                  take_collective,
  output logic [15:0]                  take_length,

  // Rail queues
  input  logic [7:0]                   queue_full,
  output logic [7:0]                   push_valid,
  output logic [63:0]                  push_data,
  output logic [ENTRY_BITS-1:0]        push_entry,

  // Immediate completion record
  output logic                         record_valid,
  output logic [63:0]                  record_data,
  input  logic                         record_taken
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    TAKE,
    ISSUE,
    RECORD
  } state_t;

  state_t state;
  state_t state_next;
  logic   ready;

  // Descriptor fields
  logic [15:0] collective;
  logic [15:0] length;
  logic [7:0]  contributions;
  logic        format;
  logic [22:0] address;
  logic [15:0] chunk;
  logic        desc_taken;

  assign desc_ready = ready && rst_n;
  assign desc_taken = desc_valid && desc_ready;

  // Check the descriptor
  logic                   invalid;
  logic                   busy;
  logic [COLLECTIVES-1:0] collective_match;
  logic [ENTRY_BITS-1:0]  free_entry;

  assign invalid = length == 16'd0 || contributions == 8'd0;

  always_comb begin
    for (int e = 0; e < COLLECTIVES; e++) begin
      collective_match[e] = entry_taken[e] && entry_collective[e] == collective;
    end
  end

  assign busy = |collective_match;

  always_comb begin
    free_entry = '0;
    for (int e = COLLECTIVES - 1; e >= 0; e--) begin
      if (!entry_taken[e]) begin
        free_entry = ENTRY_BITS'(e);
      end
    end
  end

  // Issue one chunk a cycle
  logic [2:0]  rail;
  logic        entry_live;
  logic        push;
  logic [15:0] chunk_next;
  logic        last_chunk;

  assign rail = chunk[2:0];
  assign entry_live = entry_active[take_entry];
  assign push = state == ISSUE && entry_live && !queue_full[rail];
  assign chunk_next = chunk + 16'd1;
  assign last_chunk = chunk_next == length;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      push_valid[r] = push && rail == 3'(r);
    end
  end

  assign push_data = {address, format, contributions, chunk, collective};
  assign push_entry = take_entry;

  // Step the state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (desc_taken) begin
          state_next = CHECK;
        end
      end
      CHECK: begin
        if (invalid || busy) begin
          state_next = RECORD;
        end else begin
          state_next = TAKE;
        end
      end
      TAKE: begin
        state_next = ISSUE;
      end
      ISSUE: begin
        if (!entry_live || (push && last_chunk)) begin
          state_next = IDLE;
        end
      end
      RECORD: begin
        if (record_taken) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ready <= 1'b0;
    end else begin
      state <= state_next;
      ready <= state_next == IDLE && cfg_enable && !(&entry_taken);
    end
  end

  // Capture the descriptor
  always_ff @(posedge core_clk) begin
    if (desc_taken) begin
      collective <= desc_data[15:0];
      length <= desc_data[31:16];
      contributions <= desc_data[39:32];
      format <= desc_data[40];
    end
  end

  // Load the first chunk on capture and advance on each push
  always_ff @(posedge core_clk) begin
    if (desc_taken) begin
      address <= desc_data[96:74];
      chunk <= 16'd0;
    end else if (push) begin
      address <= address + 23'd1;
      chunk <= chunk_next;
    end
  end

  // Hold the check result
  logic record_invalid;
  logic record_busy;

  always_ff @(posedge core_clk) begin
    if (state == CHECK) begin
      take_entry <= free_entry;
      record_invalid <= invalid;
      record_busy <= busy && !invalid;
    end
  end

  assign take_valid = state == TAKE;
  assign take_collective = collective;
  assign take_length = length;

  assign record_valid = state == RECORD;
  assign record_data = {8'd0, length, 16'd0, 4'd0, record_invalid, record_busy, 2'b00, collective};

endmodule
