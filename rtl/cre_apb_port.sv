// APB3 slave port

module cre_apb_port (
  input  logic        apb_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // APB3 slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Request to the register bank, address and data held while it is high
  output logic        req,
  output logic [11:0] req_addr,
  output logic [23:0] req_wdata,
  output logic        req_write,

  // Acknowledge of the register bank, read data and error held while it is high
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  // Synchronize the acknowledge, high after reset until the bank shows it low
  logic ack_seen;

  cre_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(apb_clk),
    .rst_n(rst_n),
    .in_data(ack),
    .out_data(ack_seen)
  );

  // Register the core reset, whose assertion arrives at any time
  logic core_down;

  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      core_down <= 1'b0;
    end else begin
      core_down <= !core_rst_n;
    end
  end

  // Find the end of the access
  logic       busy;
  logic       ready;
  logic       error;
  logic [3:0] wait_count;
  logic       new_access;
  logic       in_access;
  logic       answer_down;
  logic       answer_ack;
  logic       answer_timeout;
  logic       answer;

  assign new_access = apb_psel && apb_penable && !busy && !ready;
  assign in_access = busy || new_access;
  assign answer_down = in_access && core_down;
  assign answer_ack = busy && req && ack_seen;
  assign answer_timeout = busy && wait_count == 4'd14 && !answer_ack;
  assign answer = answer_down || answer_ack || answer_timeout;

  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      req <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
      wait_count <= 4'd0;
    end else begin
      busy <= in_access && !answer;
      ready <= answer;
      error <= answer_down || answer_timeout || (answer_ack && ack_error);

      // Raise the request only after the acknowledge of the last one has fallen
      req <= in_access && !answer && !core_down && (req || !ack_seen);

      if (new_access) begin
        wait_count <= 4'd0;
      end else if (busy) begin
        wait_count <= wait_count + 4'd1;
      end
    end
  end

  // Hold the access for the bank
  always_ff @(posedge apb_clk) begin
    if (new_access) begin
      req_addr <= apb_paddr;
      req_wdata <= apb_pwdata[23:0];
      req_write <= apb_pwrite;
    end
  end

  // Take the read data with the acknowledge, which the bank holds while it is high
  always_ff @(posedge apb_clk) begin
    if (answer) begin
      apb_prdata <= answer_ack ? ack_rdata : 32'd0;
    end
  end

  assign apb_pready = ready && rst_n;
  assign apb_pslverr = error && rst_n;

endmodule
