// Staging banks

module cre_staging (
  input  logic         core_clk,

  // Beat read, data in the next cycle
  input  logic         beat_read_valid,
  input  logic [2:0]   beat_read_slot,
  input  logic [5:0]   beat_read_line,
  output logic [127:0] beat_read_data,

  // Drain read, data in the next cycle
  input  logic         drain_read_valid,
  output logic         drain_read_ready,
  input  logic [2:0]   drain_read_slot,
  input  logic [5:0]   drain_read_line,
  output logic [127:0] drain_read_data,

  // Sum write
  input  logic         write_valid,
  input  logic [2:0]   write_slot,
  input  logic [5:0]   write_line,
  input  logic [127:0] write_data
);

  logic [3:0][127:0] bank_data;
  logic [1:0]        beat_bank;
  logic [1:0]        drain_bank;

  // A beat's read wins the bank's read port
  assign drain_read_ready = !(beat_read_valid && beat_read_slot[2:1] == drain_read_slot[2:1]);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        beat_here;
    logic        drain_here;
    logic        read_enable;
    logic [6:0]  read_addr;
    logic        write_enable;
    logic [63:0] low_data;
    logic [63:0] high_data;

    assign beat_here = beat_read_valid && beat_read_slot[2:1] == 2'(bank);
    assign drain_here = drain_read_valid && drain_read_slot[2:1] == 2'(bank);
    assign read_enable = beat_here || drain_here;
    assign read_addr = beat_here ? {beat_read_slot[0], beat_read_line} : {drain_read_slot[0], drain_read_line};
    assign write_enable = write_valid && write_slot[2:1] == 2'(bank);

    cre_ram_128x64 u_lo (
      .core_clk     (core_clk),
      .read_enable  (read_enable),
      .read_addr    (read_addr),
      .read_data    (low_data),
      .write_enable (write_enable),
      .write_addr   ({write_slot[0], write_line}),
      .write_data   (write_data[63:0])
    );

    cre_ram_128x64 u_hi (
      .core_clk     (core_clk),
      .read_enable  (read_enable),
      .read_addr    (read_addr),
      .read_data    (high_data),
      .write_enable (write_enable),
      .write_addr   ({write_slot[0], write_line}),
      .write_data   (write_data[127:64])
    );

    assign bank_data[bank] = {high_data, low_data};
  end

  // Remember which bank each read went to
  always_ff @(posedge core_clk) begin
    if (beat_read_valid) begin
      beat_bank <= beat_read_slot[2:1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (drain_read_valid) begin
      drain_bank <= drain_read_slot[2:1];
    end
  end

  assign beat_read_data = bank_data[beat_bank];
  assign drain_read_data = bank_data[drain_bank];

endmodule
