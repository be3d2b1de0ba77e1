// Engine top

module cre_top #(
  parameter int COLLECTIVES = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Rail 0
  input  logic         rail0_rx_valid,
  output logic         rail0_rx_ready,
  input  logic [127:0] rail0_rx_data,
  input  logic         rail0_rx_sop,
  input  logic         rail0_rx_eop,
  input  logic [1:0]   rail0_rx_flow,
  input  logic [63:0]  rail0_rx_header,
  output logic         rail0_tx_valid,
  input  logic         rail0_tx_ready,
  output logic [127:0] rail0_tx_data,
  output logic         rail0_tx_sop,
  output logic         rail0_tx_eop,
  output logic [63:0]  rail0_tx_header,
  output logic         rail0_cd_valid,
  input  logic         rail0_cd_ready,
  output logic [63:0]  rail0_cd_data,

  // Rail 1
  input  logic         rail1_rx_valid,
  output logic         rail1_rx_ready,
  input  logic [127:0] rail1_rx_data,
  input  logic         rail1_rx_sop,
  input  logic         rail1_rx_eop,
  input  logic [1:0]   rail1_rx_flow,
  input  logic [63:0]  rail1_rx_header,
  output logic         rail1_tx_valid,
  input  logic         rail1_tx_ready,
  output logic [127:0] rail1_tx_data,
  output logic         rail1_tx_sop,
  output logic         rail1_tx_eop,
  output logic [63:0]  rail1_tx_header,
  output logic         rail1_cd_valid,
  input  logic         rail1_cd_ready,
  output logic [63:0]  rail1_cd_data,

  // Rail 2
  input  logic         rail2_rx_valid,
  output logic         rail2_rx_ready,
  input  logic [127:0] rail2_rx_data,
  input  logic         rail2_rx_sop,
  input  logic         rail2_rx_eop,
  input  logic [1:0]   rail2_rx_flow,
  input  logic [63:0]  rail2_rx_header,
  output logic         rail2_tx_valid,
  input  logic         rail2_tx_ready,
  output logic [127:0] rail2_tx_data,
  output logic         rail2_tx_sop,
  output logic         rail2_tx_eop,
  output logic [63:0]  rail2_tx_header,
  output logic         rail2_cd_valid,
  input  logic         rail2_cd_ready,
  output logic [63:0]  rail2_cd_data,

  // Rail 3
  input  logic         rail3_rx_valid,
  output logic         rail3_rx_ready,
  input  logic [127:0] rail3_rx_data,
  input  logic         rail3_rx_sop,
  input  logic         rail3_rx_eop,
  input  logic [1:0]   rail3_rx_flow,
  input  logic [63:0]  rail3_rx_header,
  output logic         rail3_tx_valid,
  input  logic         rail3_tx_ready,
  output logic [127:0] rail3_tx_data,
  output logic         rail3_tx_sop,
  output logic         rail3_tx_eop,
  output logic [63:0]  rail3_tx_header,
  output logic         rail3_cd_valid,
  input  logic         rail3_cd_ready,
  output logic [63:0]  rail3_cd_data,

  // Rail 4
  input  logic         rail4_rx_valid,
  output logic         rail4_rx_ready,
  input  logic [127:0] rail4_rx_data,
  input  logic         rail4_rx_sop,
  input  logic         rail4_rx_eop,
  input  logic [1:0]   rail4_rx_flow,
  input  logic [63:0]  rail4_rx_header,
  output logic         rail4_tx_valid,
  input  logic         rail4_tx_ready,
  output logic [127:0] rail4_tx_data,
  output logic         rail4_tx_sop,
  output logic         rail4_tx_eop,
  output logic [63:0]  rail4_tx_header,
  output logic         rail4_cd_valid,
  input  logic         rail4_cd_ready,
  output logic [63:0]  rail4_cd_data,

  // Rail 5
  input  logic         rail5_rx_valid,
  output logic         rail5_rx_ready,
  input  logic [127:0] rail5_rx_data,
  input  logic         rail5_rx_sop,
  input  logic         rail5_rx_eop,
  input  logic [1:0]   rail5_rx_flow,
  input  logic [63:0]  rail5_rx_header,
  output logic         rail5_tx_valid,
  input  logic         rail5_tx_ready,
  output logic [127:0] rail5_tx_data,
  output logic         rail5_tx_sop,
  output logic         rail5_tx_eop,
  output logic [63:0]  rail5_tx_header,
  output logic         rail5_cd_valid,
  input  logic         rail5_cd_ready,
  output logic [63:0]  rail5_cd_data,

  // Rail 6
  input  logic         rail6_rx_valid,
  output logic         rail6_rx_ready,
  input  logic [127:0] rail6_rx_data,
  input  logic         rail6_rx_sop,
  input  logic         rail6_rx_eop,
  input  logic [1:0]   rail6_rx_flow,
  input  logic [63:0]  rail6_rx_header,
  output logic         rail6_tx_valid,
  input  logic         rail6_tx_ready,
  output logic [127:0] rail6_tx_data,
  output logic         rail6_tx_sop,
  output logic         rail6_tx_eop,
  output logic [63:0]  rail6_tx_header,
  output logic         rail6_cd_valid,
  input  logic         rail6_cd_ready,
  output logic [63:0]  rail6_cd_data,

  // Rail 7
  input  logic         rail7_rx_valid,
  output logic         rail7_rx_ready,
  input  logic [127:0] rail7_rx_data,
  input  logic         rail7_rx_sop,
  input  logic         rail7_rx_eop,
  input  logic [1:0]   rail7_rx_flow,
  input  logic [63:0]  rail7_rx_header,
  output logic         rail7_tx_valid,
  input  logic         rail7_tx_ready,
  output logic [127:0] rail7_tx_data,
  output logic         rail7_tx_sop,
  output logic         rail7_tx_eop,
  output logic [63:0]  rail7_tx_header,
  output logic         rail7_cd_valid,
  input  logic         rail7_cd_ready,
  output logic [63:0]  rail7_cd_data,

  // Reduce descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  // Completion records
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,

  // APB3 registers
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int ENTRY_BITS = $clog2(COLLECTIVES);

  // Rail port arrays
  logic [7:0]         rail_rx_valid;
  logic [7:0]         rail_rx_ready;
  logic [7:0][127:0]  rail_rx_data;
  logic [7:0]         rail_rx_sop;
  logic [7:0]         rail_rx_eop;
  logic [7:0][1:0]    rail_rx_flow;
  logic [7:0][63:0]   rail_rx_header;
  logic [7:0]         rail_tx_valid;
  logic [7:0]         rail_tx_ready;
  logic [7:0][127:0]  rail_tx_data;
  logic [7:0]         rail_tx_sop;
  logic [7:0]         rail_tx_eop;
  logic [7:0][63:0]   rail_tx_header;
  logic [7:0]         rail_cd_valid;
  logic [7:0]         rail_cd_ready;
  logic [7:0][63:0]   rail_cd_data;

  // Gather rail inputs
  assign rail_rx_valid[0] = rail0_rx_valid;
  assign rail_rx_valid[1] = rail1_rx_valid;
  assign rail_rx_valid[2] = rail2_rx_valid;
  assign rail_rx_valid[3] = rail3_rx_valid;
  assign rail_rx_valid[4] = rail4_rx_valid;
  assign rail_rx_valid[5] = rail5_rx_valid;
  assign rail_rx_valid[6] = rail6_rx_valid;
  assign rail_rx_valid[7] = rail7_rx_valid;
  assign rail_rx_data[0] = rail0_rx_data;
  assign rail_rx_data[1] = rail1_rx_data;
  assign rail_rx_data[2] = rail2_rx_data;
  assign rail_rx_data[3] = rail3_rx_data;
  assign rail_rx_data[4] = rail4_rx_data;
  assign rail_rx_data[5] = rail5_rx_data;
  assign rail_rx_data[6] = rail6_rx_data;
  assign rail_rx_data[7] = rail7_rx_data;
  assign rail_rx_sop[0] = rail0_rx_sop;
  assign rail_rx_sop[1] = rail1_rx_sop;
  assign rail_rx_sop[2] = rail2_rx_sop;
  assign rail_rx_sop[3] = rail3_rx_sop;
  assign rail_rx_sop[4] = rail4_rx_sop;
  assign rail_rx_sop[5] = rail5_rx_sop;
  assign rail_rx_sop[6] = rail6_rx_sop;
  assign rail_rx_sop[7] = rail7_rx_sop;
  assign rail_rx_eop[0] = rail0_rx_eop;
  assign rail_rx_eop[1] = rail1_rx_eop;
  assign rail_rx_eop[2] = rail2_rx_eop;
  assign rail_rx_eop[3] = rail3_rx_eop;
  assign rail_rx_eop[4] = rail4_rx_eop;
  assign rail_rx_eop[5] = rail5_rx_eop;
  assign rail_rx_eop[6] = rail6_rx_eop;
  assign rail_rx_eop[7] = rail7_rx_eop;
  assign rail_rx_flow[0] = rail0_rx_flow;
  assign rail_rx_flow[1] = rail1_rx_flow;
  assign rail_rx_flow[2] = rail2_rx_flow;
  assign rail_rx_flow[3] = rail3_rx_flow;
  assign rail_rx_flow[4] = rail4_rx_flow;
  assign rail_rx_flow[5] = rail5_rx_flow;
  assign rail_rx_flow[6] = rail6_rx_flow;
  assign rail_rx_flow[7] = rail7_rx_flow;
  assign rail_rx_header[0] = rail0_rx_header;
  assign rail_rx_header[1] = rail1_rx_header;
  assign rail_rx_header[2] = rail2_rx_header;
  assign rail_rx_header[3] = rail3_rx_header;
  assign rail_rx_header[4] = rail4_rx_header;
  assign rail_rx_header[5] = rail5_rx_header;
  assign rail_rx_header[6] = rail6_rx_header;
  assign rail_rx_header[7] = rail7_rx_header;
  assign rail_tx_ready[0] = rail0_tx_ready;
  assign rail_tx_ready[1] = rail1_tx_ready;
  assign rail_tx_ready[2] = rail2_tx_ready;
  assign rail_tx_ready[3] = rail3_tx_ready;
  assign rail_tx_ready[4] = rail4_tx_ready;
  assign rail_tx_ready[5] = rail5_tx_ready;
  assign rail_tx_ready[6] = rail6_tx_ready;
  assign rail_tx_ready[7] = rail7_tx_ready;
  assign rail_cd_ready[0] = rail0_cd_ready;
  assign rail_cd_ready[1] = rail1_cd_ready;
  assign rail_cd_ready[2] = rail2_cd_ready;
  assign rail_cd_ready[3] = rail3_cd_ready;
  assign rail_cd_ready[4] = rail4_cd_ready;
  assign rail_cd_ready[5] = rail5_cd_ready;
  assign rail_cd_ready[6] = rail6_cd_ready;
  assign rail_cd_ready[7] = rail7_cd_ready;

  // Drive rail outputs
  assign rail0_rx_ready = rail_rx_ready[0];
  assign rail1_rx_ready = rail_rx_ready[1];
  assign rail2_rx_ready = rail_rx_ready[2];
  assign rail3_rx_ready = rail_rx_ready[3];
  assign rail4_rx_ready = rail_rx_ready[4];
  assign rail5_rx_ready = rail_rx_ready[5];
  assign rail6_rx_ready = rail_rx_ready[6];
  assign rail7_rx_ready = rail_rx_ready[7];
  assign rail0_tx_valid = rail_tx_valid[0];
  assign rail1_tx_valid = rail_tx_valid[1];
  assign rail2_tx_valid = rail_tx_valid[2];
  assign rail3_tx_valid = rail_tx_valid[3];
  assign rail4_tx_valid = rail_tx_valid[4];
  assign rail5_tx_valid = rail_tx_valid[5];
  assign rail6_tx_valid = rail_tx_valid[6];
  assign rail7_tx_valid = rail_tx_valid[7];
  assign rail0_tx_data = rail_tx_data[0];
  assign rail1_tx_data = rail_tx_data[1];
  assign rail2_tx_data = rail_tx_data[2];
  assign rail3_tx_data = rail_tx_data[3];
  assign rail4_tx_data = rail_tx_data[4];
  assign rail5_tx_data = rail_tx_data[5];
  assign rail6_tx_data = rail_tx_data[6];
  assign rail7_tx_data = rail_tx_data[7];
  assign rail0_tx_sop = rail_tx_sop[0];
  assign rail1_tx_sop = rail_tx_sop[1];
  assign rail2_tx_sop = rail_tx_sop[2];
  assign rail3_tx_sop = rail_tx_sop[3];
  assign rail4_tx_sop = rail_tx_sop[4];
  assign rail5_tx_sop = rail_tx_sop[5];
  assign rail6_tx_sop = rail_tx_sop[6];
  assign rail7_tx_sop = rail_tx_sop[7];
  assign rail0_tx_eop = rail_tx_eop[0];
  assign rail1_tx_eop = rail_tx_eop[1];
  assign rail2_tx_eop = rail_tx_eop[2];
  assign rail3_tx_eop = rail_tx_eop[3];
  assign rail4_tx_eop = rail_tx_eop[4];
  assign rail5_tx_eop = rail_tx_eop[5];
  assign rail6_tx_eop = rail_tx_eop[6];
  assign rail7_tx_eop = rail_tx_eop[7];
  assign rail0_tx_header = rail_tx_header[0];
  assign rail1_tx_header = rail_tx_header[1];
  assign rail2_tx_header = rail_tx_header[2];
  assign rail3_tx_header = rail_tx_header[3];
  assign rail4_tx_header = rail_tx_header[4];
  assign rail5_tx_header = rail_tx_header[5];
  assign rail6_tx_header = rail_tx_header[6];
  assign rail7_tx_header = rail_tx_header[7];
  assign rail0_cd_valid = rail_cd_valid[0];
  assign rail1_cd_valid = rail_cd_valid[1];
  assign rail2_cd_valid = rail_cd_valid[2];
  assign rail3_cd_valid = rail_cd_valid[3];
  assign rail4_cd_valid = rail_cd_valid[4];
  assign rail5_cd_valid = rail_cd_valid[5];
  assign rail6_cd_valid = rail_cd_valid[6];
  assign rail7_cd_valid = rail_cd_valid[7];
  assign rail0_cd_data = rail_cd_data[0];
  assign rail1_cd_data = rail_cd_data[1];
  assign rail2_cd_data = rail_cd_data[2];
  assign rail3_cd_data = rail_cd_data[3];
  assign rail4_cd_data = rail_cd_data[4];
  assign rail5_cd_data = rail_cd_data[5];
  assign rail6_cd_data = rail_cd_data[6];
  assign rail7_cd_data = rail_cd_data[7];

  // Synchronize the core reset
  logic core_sync_rst_n;
  logic reset_stage1;
  logic reset_stage2;
  logic reset_stage3;

  cre_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .sync_rst_n(core_sync_rst_n)
  );

  // Pipe the reset in three stages, the centre and each rail with their own last two.
  // Mark the copies kept, because synthesis merges registers that share an input.
  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_stage1 <= core_sync_rst_n;
    reset_stage2 <= reset_stage1;
    reset_stage3 <= reset_stage2;
  end

  // Synchronize both resets into the APB domain
  logic apb_sync_rst_n;
  logic core_apb_rst_n;

  cre_reset_sync u_apb_reset_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .sync_rst_n(apb_sync_rst_n)
  );

  cre_reset_sync u_core_apb_reset_sync (
    .clk(apb_clk),
    .rst_n(core_rst_n),
    .sync_rst_n(core_apb_rst_n)
  );

  // APB port
  logic        req;
  logic [11:0] req_addr;
  logic [23:0] req_wdata;
  logic        req_write;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;

  cre_apb_port u_apb_port (
    .apb_clk(apb_clk),
    .rst_n(apb_sync_rst_n),
    .core_rst_n(core_apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .req(req),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_write(req_write),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error)
  );

  // Register bank
  logic             cfg_enable;
  logic [15:0]      cfg_slot_timeout;
  logic [23:0]      cfg_rail_timeout;
  logic [7:0]       entries_taken;
  logic             counter_capture;
  logic [1:0]       counter_select;
  logic [7:0][31:0] counter_data;

  cre_reg_bank #(
    .COLLECTIVES(COLLECTIVES)
  ) u_reg_bank (
    .core_clk(core_clk),
    .rst_n(reset_stage3),
    .req(req),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_write(req_write),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error),
    .cfg_enable(cfg_enable),
    .cfg_slot_timeout(cfg_slot_timeout),
    .cfg_rail_timeout(cfg_rail_timeout),
    .entries_taken(entries_taken),
    .counter_capture(counter_capture),
    .counter_select(counter_select),
    .counter_data(counter_data)
  );

  // Segmenter
  logic [COLLECTIVES-1:0]       entry_taken;
  logic [COLLECTIVES-1:0]       entry_active;
  logic [COLLECTIVES-1:0][15:0] entry_collective;
  logic                         take_valid;
  logic [ENTRY_BITS-1:0]        take_entry;
  logic [15:0]                  take_collective;
  logic [15:0]                  take_length;
  logic [7:0]                   queue_full;
  logic [7:0]                   push_valid;
  logic [63:0]                  push_data;
  logic [ENTRY_BITS-1:0]        push_entry;
  logic                         record_valid;
  logic [63:0]                  record_data;
  logic                         record_taken;

  cre_segmenter #(
    .COLLECTIVES(COLLECTIVES)
  ) u_segmenter (
    .core_clk(core_clk),
    .rst_n(reset_stage3),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .cfg_enable(cfg_enable),
    .entry_taken(entry_taken),
    .entry_active(entry_active),
    .entry_collective(entry_collective),
    .take_valid(take_valid),
    .take_entry(take_entry),
    .take_collective(take_collective),
    .take_length(take_length),
    .queue_full(queue_full),
    .push_valid(push_valid),
    .push_data(push_data),
    .push_entry(push_entry),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_taken(record_taken)
  );

  // Tracker centre
  logic [7:0][COLLECTIVES-1:0] rail_due;
  logic [7:0][COLLECTIVES-1:0] rail_held_zero;
  logic [7:0][COLLECTIVES-1:0] rail_end_failed;
  logic [7:0][COLLECTIVES-1:0] rail_end_silent;

  cre_tracker #(
    .COLLECTIVES(COLLECTIVES)
  ) u_tracker (
    .core_clk(core_clk),
    .rst_n(reset_stage3),
    .age_period(cfg_slot_timeout[15:5]),
    .take_valid(take_valid),
    .take_entry(take_entry),
    .take_collective(take_collective),
    .take_length(take_length),
    .rail_due(rail_due),
    .rail_held_zero(rail_held_zero),
    .rail_end_failed(rail_end_failed),
    .rail_end_silent(rail_end_silent),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_taken(record_taken),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .entry_taken(entry_taken),
    .entry_active(entry_active),
    .entry_collective(entry_collective),
    .entries_taken(entries_taken)
  );

  // Scan chains through slices 3 down to 0 and 4 up to 7, so that each
  // chain enters its first slice beside the ports in the middle of the south
  // edge and leaves its last slice at the end of the die
  logic [7:0][3:0] slice_scan_in;
  logic [7:0][3:0] slice_scan_out;

  assign slice_scan_in = {slice_scan_out[6:4], scan_in[7:4], scan_in[3:0], slice_scan_out[3:1]};
  assign scan_out = {slice_scan_out[7], slice_scan_out[0]};

  // Rail strips
  for (genvar R = 0; R < 8; R++) begin : g_rail

    // Reset stages 2 and 3 of this rail
    logic rail_reset_stage2;
    logic rail_reset_stage3;

    (* keep *)
    always_ff @(posedge core_clk) begin
      rail_reset_stage2 <= reset_stage1;
      rail_reset_stage3 <= rail_reset_stage2;
    end

    // Descriptor queue
    logic                  queue_valid;
    logic                  queue_ready;
    logic [63:0]           queue_data;
    logic                  discard_valid;
    logic [ENTRY_BITS-1:0] discard_entry;

    cre_rail_queue #(
      .COLLECTIVES(COLLECTIVES)
    ) u_queue (
      .core_clk(core_clk),
      .rst_n(reset_stage3),
      .push_valid(push_valid[R]),
      .push_data(push_data),
      .push_entry(push_entry),
      .full(queue_full[R]),
      .entry_active(entry_active),
      .out_valid(queue_valid),
      .out_ready(queue_ready),
      .out_data(queue_data),
      .discard_valid(discard_valid),
      .discard_entry(discard_entry)
    );

    // Descriptor stages
    logic        cd_stage_valid;
    logic        cd_stage_ready;
    logic [63:0] cd_stage_data;
    logic        cd_in_valid;
    logic        cd_in_ready;
    logic [63:0] cd_in_data;

    cre_skid_buffer #(
      .WIDTH(64)
    ) u_cd_stage1 (
      .core_clk(core_clk),
      .rst_n(rail_reset_stage3),
      .in_valid(queue_valid),
      .in_ready(queue_ready),
      .in_data(queue_data),
      .out_valid(cd_stage_valid),
      .out_ready(cd_stage_ready),
      .out_data(cd_stage_data)
    );

    cre_skid_buffer #(
      .WIDTH(64)
    ) u_cd_stage2 (
      .core_clk(core_clk),
      .rst_n(rail_reset_stage3),
      .in_valid(cd_stage_valid),
      .in_ready(cd_stage_ready),
      .in_data(cd_stage_data),
      .out_valid(cd_in_valid),
      .out_ready(cd_in_ready),
      .out_data(cd_in_data)
    );

    // Configuration stages
    logic        cfg_enable_stage1;
    logic        cfg_enable_stage2;
    logic [15:0] slot_timeout_stage1;
    logic [15:0] slot_timeout_stage2;

    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!rail_reset_stage3) begin
        cfg_enable_stage1 <= 1'b0;
        cfg_enable_stage2 <= 1'b0;
      end else begin
        cfg_enable_stage1 <= cfg_enable;
        cfg_enable_stage2 <= cfg_enable_stage1;
      end
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      slot_timeout_stage1 <= cfg_slot_timeout;
      slot_timeout_stage2 <= slot_timeout_stage1;
    end

    // Reserved header bits, tied here
    // The slice drives tx_header[55:41] as constant 0, so its timing model has
    // no arc to them. Tying them at the top keeps the top's ports timed.
    // verilator lint_off UNUSEDSIGNAL
    logic [63:0] slice_tx_header;
    // verilator lint_on UNUSEDSIGNAL

    assign rail_tx_header[R] = {slice_tx_header[63:56], 15'd0, slice_tx_header[40:0]};

    // Slice, whose report chunk field the tracker does not use
    logic        slice_rpt_valid;
    // verilator lint_off UNUSEDSIGNAL
    logic [31:0] slice_rpt_data;
    // verilator lint_on UNUSEDSIGNAL

    cre_slice u_slice (
      .core_clk(core_clk),
      .rst_n(rail_reset_stage3),
      .rx_valid(rail_rx_valid[R]),
      .rx_ready(rail_rx_ready[R]),
      .rx_data(rail_rx_data[R]),
      .rx_sop(rail_rx_sop[R]),
      .rx_eop(rail_rx_eop[R]),
      .rx_flow(rail_rx_flow[R]),
      .rx_header(rail_rx_header[R]),
      .tx_valid(rail_tx_valid[R]),
      .tx_ready(rail_tx_ready[R]),
      .tx_data(rail_tx_data[R]),
      .tx_sop(rail_tx_sop[R]),
      .tx_eop(rail_tx_eop[R]),
      .tx_header(slice_tx_header),
      .cd_in_valid(cd_in_valid),
      .cd_in_ready(cd_in_ready),
      .cd_in_data(cd_in_data),
      .cd_out_valid(rail_cd_valid[R]),
      .cd_out_ready(rail_cd_ready[R]),
      .cd_out_data(rail_cd_data[R]),
      .rpt_valid(slice_rpt_valid),
      .rpt_data(slice_rpt_data),
      .cfg_enable(cfg_enable_stage2),
      .cfg_slot_timeout(slot_timeout_stage2),
      .scan_en(scan_en),
      .scan_in(slice_scan_in[R]),
      .scan_out(slice_scan_out[R])
    );

    // Report stages carry the owned bit, kind and collective
    logic        rpt_stage_valid;
    logic [20:0] rpt_stage_data;
    logic        rpt_valid;
    logic [20:0] rpt_data;

    cre_pipe_stage #(
      .WIDTH(21)
    ) u_rpt_stage1 (
      .core_clk(core_clk),
      .rst_n(rail_reset_stage3),
      .in_valid(slice_rpt_valid),
      .in_data({slice_rpt_data[31], slice_rpt_data[19:0]}),
      .out_valid(rpt_stage_valid),
      .out_data(rpt_stage_data)
    );

    cre_pipe_stage #(
      .WIDTH(21)
    ) u_rpt_stage2 (
      .core_clk(core_clk),
      .rst_n(rail_reset_stage3),
      .in_valid(rpt_stage_valid),
      .in_data(rpt_stage_data),
      .out_valid(rpt_valid),
      .out_data(rpt_data)
    );

    // Tracker share
    cre_tracker_rail #(
      .COLLECTIVES(COLLECTIVES),
      .RAIL(R)
    ) u_tracker_rail (
      .core_clk(core_clk),
      .rst_n(rail_reset_stage3),
      .rpt_valid(rpt_valid),
      .rpt_owned(rpt_data[20]),
      .rpt_data(rpt_data[19:0]),
      .take_valid(take_valid),
      .take_entry(take_entry),
      .take_collective(take_collective),
      .take_length(take_length),
      .push_valid(push_valid[R]),
      .push_entry(push_entry),
      .discard_valid(discard_valid),
      .discard_entry(discard_entry),
      .entry_taken(entry_taken),
      .entry_active(entry_active),
      .cfg_rail_timeout(cfg_rail_timeout),
      .due(rail_due[R]),
      .held_zero(rail_held_zero[R]),
      .end_failed(rail_end_failed[R]),
      .end_silent(rail_end_silent[R]),
      .counter_capture(counter_capture),
      .counter_select(counter_select),
      .counter_data(counter_data[R])
    );

  end

endmodule
