// Rail slice

module cre_slice (
  input  logic         core_clk,
  input  logic         rst_n,

  // Receive
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [127:0] rx_data,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [1:0]   rx_flow,
  input  logic [63:0]  rx_header,

  // Transmit
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [127:0] tx_data,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic [63:0]  tx_header,

  // Chunk descriptors
  input  logic         cd_in_valid,
  output logic         cd_in_ready,
  input  logic [63:0]  cd_in_data,
  output logic         cd_out_valid,
  input  logic         cd_out_ready,
  output logic [63:0]  cd_out_data,

  // Reports
  output logic         rpt_valid,
  output logic [31:0]  rpt_data,

  // Configuration
  input  logic         cfg_enable,
  input  logic [15:0]  cfg_slot_timeout,

  // Scan, stitched after synthesis
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  assign scan_out = 4'd0;

  // Raise the readies at the second edge after reset
  logic [1:0] awake;
  logic       port_enable;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      awake <= 2'd0;
    end else begin
      awake <= {awake[0], 1'b1};
    end
  end

  assign port_enable = rst_n && cfg_enable && awake[1];

  // Shared signals
  logic             report_room;
  logic [7:0]       slot_taken;
  logic [7:0]       slot_collecting;
  logic [7:0]       slot_failing;
  logic [7:0]       slot_full;
  logic [7:0]       slot_bf16;
  logic [7:0][7:0]  slot_contributions;
  logic [7:0][31:0] slot_key;
  logic             alloc_valid;
  logic [2:0]       alloc_slot;
  logic [7:0]       key_load;
  logic [7:0]       slot_release;
  logic [7:0]       slot_busy;
  logic             descriptor_open_valid;
  logic [31:0]      descriptor_key;
  logic             descriptor_bf16;
  logic [7:0]       descriptor_contributions;
  logic [7:0]       descriptor_join;

  // S0: receive buffer
  logic         rx_buffer_ready;
  logic         head_valid;
  logic         head_ready;
  logic [127:0] head_data;
  logic         head_sop;
  logic         head_eop;
  logic [1:0]   head_flow;
  logic [63:0]  head_header;

  assign rx_ready = rx_buffer_ready && report_room && port_enable;

  cre_skid_buffer #(
    .WIDTH (196)
  ) u_rx_buffer (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .in_valid  (rx_valid && rx_ready),
    .in_ready  (rx_buffer_ready),
    .in_data   ({rx_header, rx_flow, rx_eop, rx_sop, rx_data}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  ({head_header, head_flow, head_eop, head_sop, head_data})
  );

  // S1: classification
  logic         beat_present;
  logic         sum_valid;
  logic [2:0]   sum_slot;
  logic [5:0]   sum_line;
  logic         sum_last;
  logic         sum_bf16;
  logic [127:0] sum_data;
  logic         open_valid;
  logic [31:0]  open_key;
  logic         open_bf16;
  logic [7:0]   open_contributions;
  logic         join_valid;
  logic [2:0]   join_slot;
  logic         fail_valid;
  logic [2:0]   fail_slot;
  logic [7:0]   touch;
  logic         alloc_pending;
  logic         ingress_report_valid;
  logic [31:0]  ingress_report_data;
  logic         s2_valid;
  logic [2:0]   s2_slot;
  logic [5:0]   s2_line;
  logic         s3_valid;
  logic [2:0]   s3_slot;
  logic [5:0]   s3_line;

  cre_ingress u_ingress (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .head_valid         (head_valid),
    .head_ready         (head_ready),
    .head_data          (head_data),
    .head_sop           (head_sop),
    .head_eop           (head_eop),
    .head_flow          (head_flow),
    .head_header        (head_header),
    .slot_taken         (slot_taken),
    .slot_collecting    (slot_collecting),
    .slot_failing       (slot_failing),
    .slot_full          (slot_full),
    .slot_bf16          (slot_bf16),
    .slot_contributions (slot_contributions),
    .slot_key           (slot_key),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (alloc_slot),
    .key_load           (key_load),
    .descriptor_key     (descriptor_key),
    .slot_release       (slot_release),
    .report_room        (report_room),
    .s2_valid           (s2_valid),
    .s2_slot            (s2_slot),
    .s2_line            (s2_line),
    .s3_valid           (s3_valid),
    .s3_slot            (s3_slot),
    .s3_line            (s3_line),
    .beat_present       (beat_present),
    .sum_valid          (sum_valid),
    .sum_slot           (sum_slot),
    .sum_line           (sum_line),
    .sum_last           (sum_last),
    .sum_bf16           (sum_bf16),
    .sum_data           (sum_data),
    .open_valid         (open_valid),
    .open_key           (open_key),
    .open_bf16          (open_bf16),
    .open_contributions (open_contributions),
    .join_valid         (join_valid),
    .join_slot          (join_slot),
    .fail_valid         (fail_valid),
    .fail_slot          (fail_slot),
    .touch              (touch),
    .alloc_pending        (alloc_pending),
    .report_valid       (ingress_report_valid),
    .report_data        (ingress_report_data)
  );

  // Chunk descriptor path
  logic        cd_in_empty;
  logic        cd_out_raw_valid;
  logic        descriptor_report_valid;
  logic [31:0] descriptor_report_data;

  assign cd_in_ready = cd_in_empty && port_enable;
  assign cd_out_valid = cd_out_raw_valid && rst_n;

  cre_cd_path u_cd_path (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .in_take            (cd_in_valid && cd_in_ready),
    .in_empty           (cd_in_empty),
    .in_data            (cd_in_data),
    .out_valid          (cd_out_raw_valid),
    .out_ready          (cd_out_ready),
    .out_data           (cd_out_data),
    .slot_taken         (slot_taken),
    .slot_key           (slot_key),
    .alloc_valid        (alloc_valid),
    .alloc_pending        (alloc_pending),
    .report_room        (report_room),
    .open_valid         (descriptor_open_valid),
    .open_key           (descriptor_key),
    .open_bf16          (descriptor_bf16),
    .open_contributions (descriptor_contributions),
    .join_slots         (descriptor_join),
    .report_valid       (descriptor_report_valid),
    .report_data        (descriptor_report_data)
  );

  // Slot table
  logic        write_valid;
  logic [2:0]  write_slot;
  logic [5:0]  write_line;
  logic        write_last;
  logic [127:0] write_data;
  logic        drain_start_valid;
  logic [2:0]  drain_start_slot;
  logic        drain_done_valid;
  logic [2:0]  drain_done_slot;
  logic        complete_valid;
  logic [2:0]  complete_slot;
  logic        join_complete_valid;
  logic [2:0]  join_complete_slot;
  logic        release_report_valid;
  logic [31:0] release_report_data;

  cre_slot_table u_slot_table (
    .core_clk                 (core_clk),
    .rst_n                    (rst_n),
    .cfg_slot_timeout         (cfg_slot_timeout),
    .report_room              (report_room),
    .open_valid               (open_valid),
    .open_key                 (open_key),
    .open_bf16                (open_bf16),
    .open_contributions       (open_contributions),
    .join_valid               (join_valid),
    .join_slot                (join_slot),
    .fail_valid               (fail_valid),
    .fail_slot                (fail_slot),
    .sum_valid                (sum_valid),
    .sum_slot                 (sum_slot),
    .touch                    (touch),
    .descriptor_open_valid    (descriptor_open_valid),
    .descriptor_key           (descriptor_key),
    .descriptor_bf16          (descriptor_bf16),
    .descriptor_contributions (descriptor_contributions),
    .descriptor_join          (descriptor_join),
    .write_valid              (write_valid),
    .write_slot               (write_slot),
    .write_last               (write_last),
    .slot_busy                (slot_busy),
    .drain_start_valid        (drain_start_valid),
    .drain_start_slot         (drain_start_slot),
    .drain_done_valid         (drain_done_valid),
    .drain_done_slot          (drain_done_slot),
    .complete_valid           (complete_valid),
    .complete_slot            (complete_slot),
    .join_complete_valid      (join_complete_valid),
    .join_complete_slot       (join_complete_slot),
    .slot_taken               (slot_taken),
    .slot_collecting          (slot_collecting),
    .slot_failing             (slot_failing),
    .slot_full                (slot_full),
    .slot_bf16                (slot_bf16),
    .slot_contributions       (slot_contributions),
    .slot_key                 (slot_key),
    .alloc_valid              (alloc_valid),
    .alloc_slot               (alloc_slot),
    .key_load                 (key_load),
    .slot_release             (slot_release),
    .report_valid             (release_report_valid),
    .report_data              (release_report_data)
  );

  // S2 to S7: accumulate
  logic         beat_read_valid;
  logic [2:0]   beat_read_slot;
  logic [5:0]   beat_read_line;
  logic [127:0] beat_read_data;

  cre_accumulate u_accumulate (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .beat_present (beat_present),
    .sum_valid    (sum_valid),
    .sum_slot     (sum_slot),
    .sum_line     (sum_line),
    .sum_last     (sum_last),
    .sum_bf16     (sum_bf16),
    .sum_data     (sum_data),
    .s2_valid     (s2_valid),
    .s2_slot      (s2_slot),
    .s2_line      (s2_line),
    .s3_valid     (s3_valid),
    .s3_slot      (s3_slot),
    .s3_line      (s3_line),
    .read_valid   (beat_read_valid),
    .read_slot    (beat_read_slot),
    .read_line    (beat_read_line),
    .read_data    (beat_read_data),
    .write_valid  (write_valid),
    .write_slot   (write_slot),
    .write_line   (write_line),
    .write_last   (write_last),
    .write_data   (write_data),
    .slot_release (slot_release),
    .slot_busy    (slot_busy)
  );

  // Staging
  logic         drain_read_valid;
  logic         drain_read_ready;
  logic [2:0]   drain_read_slot;
  logic [5:0]   drain_read_line;
  logic [127:0] drain_read_data;

  cre_staging u_staging (
    .core_clk         (core_clk),
    .beat_read_valid  (beat_read_valid),
    .beat_read_slot   (beat_read_slot),
    .beat_read_line   (beat_read_line),
    .beat_read_data   (beat_read_data),
    .drain_read_valid (drain_read_valid),
    .drain_read_ready (drain_read_ready),
    .drain_read_slot  (drain_read_slot),
    .drain_read_line  (drain_read_line),
    .drain_read_data  (drain_read_data),
    .write_valid      (write_valid),
    .write_slot       (write_slot),
    .write_line       (write_line),
    .write_data       (write_data)
  );

  // Drain
  logic tx_raw_valid;
  logic drain_report_valid;
  logic [31:0] drain_report_data;

  assign tx_valid = tx_raw_valid && rst_n;

  cre_drain u_drain (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .cfg_slot_timeout    (cfg_slot_timeout),
    .complete_valid      (complete_valid),
    .complete_slot       (complete_slot),
    .join_complete_valid (join_complete_valid),
    .join_complete_slot  (join_complete_slot),
    .slot_bf16           (slot_bf16),
    .slot_contributions  (slot_contributions),
    .slot_key            (slot_key),
    .start_valid         (drain_start_valid),
    .start_slot          (drain_start_slot),
    .done_valid          (drain_done_valid),
    .done_slot           (drain_done_slot),
    .read_valid          (drain_read_valid),
    .read_ready          (drain_read_ready),
    .read_slot           (drain_read_slot),
    .read_line           (drain_read_line),
    .read_data           (drain_read_data),
    .tx_valid            (tx_raw_valid),
    .tx_ready            (tx_ready),
    .tx_data             (tx_data),
    .tx_sop              (tx_sop),
    .tx_eop              (tx_eop),
    .tx_header           (tx_header),
    .report_valid        (drain_report_valid),
    .report_data         (drain_report_data)
  );

  // Reports
  logic rpt_raw_valid;

  assign rpt_valid = rpt_raw_valid && rst_n;

  cre_report_queue u_report_queue (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .drain_valid      (drain_report_valid),
    .drain_data       (drain_report_data),
    .release_valid    (release_report_valid),
    .release_data     (release_report_data),
    .ingress_valid    (ingress_report_valid),
    .ingress_data     (ingress_report_data),
    .descriptor_valid (descriptor_report_valid),
    .descriptor_data  (descriptor_report_data),
    .room             (report_room),
    .rpt_valid        (rpt_raw_valid),
    .rpt_data         (rpt_data)
  );

endmodule
