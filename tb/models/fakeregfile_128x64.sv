// Staging macro simulation model

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // Read port
  // A write to the same word on this edge makes the read unknown. The check
  // samples the write pins at the read edge, so it assumes that rclk and wclk
  // are one clock, as they are in the slice.
  always @(posedge rclk) begin
    if (!ren_in) begin
      rdata_out <= 'x;
    end else if (wen_in && waddr_in == raddr_in) begin
      rdata_out <= 'x;
    end else begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Write port, replacing the bits under the mask
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Record each line write for the bench's latency probe
  always @(posedge wclk)
    if (wen_in)
      cre_stage_probe_pkg::record_write();

endmodule
