// Register bank

module cre_reg_bank #(
  parameter int COLLECTIVES = 16
) (
  input  logic            core_clk,
  input  logic            rst_n,

  // Request from the APB port, address and data held while it is high
  input  logic            req,
  input  logic [11:0]     req_addr,
  input  logic [23:0]     req_wdata,
  input  logic            req_write,

  // Acknowledge, read data and error held while it is high
  output logic            ack,
  output logic [31:0]     ack_rdata,
  output logic            ack_error,

  // Configuration
  output logic            cfg_enable,
  output logic [15:0]     cfg_slot_timeout,
  output logic [23:0]     cfg_rail_timeout,

  // Status and rail counters
  input  logic [7:0]      entries_taken,
  output logic            counter_capture,
  output logic [1:0]      counter_select,
  input  logic [7:0][31:0] counter_data
);

  // Synchronize the request and find its rising edge
  logic req_seen;
  logic req_previous;
  logic start;

  cre_sync #(
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .in_data(req),
    .out_data(req_seen)
  );

  // Reset the previous value to 1, so a request held across a reset is not taken as new
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      req_previous <= 1'b1;
    end else begin
      req_previous <= req_seen;
    end
  end

  assign start = req_seen && !req_previous;

  // Capture the held access, fetch the rail counters, then serve. The address and data
  // cross without synchronizers, because the APB port holds them while the request is high.
  logic        fetch;
  logic        serve;
  logic [11:0] addr;
  logic [23:0] wdata;
  logic        write;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fetch <= 1'b0;
      serve <= 1'b0;
    end else begin
      fetch <= start;
      serve <= fetch;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      addr <= req_addr;
      wdata <= req_wdata;
      write <= req_write;
    end
  end

  // Decode the address
  logic hit_id;
  logic hit_ctrl;
  logic hit_slot_timeout;
  logic hit_rail_timeout;
  logic hit_status;
  logic hit_counter;
  logic writable;
  logic listed;

  assign hit_id = addr == 12'h000;
  assign hit_ctrl = addr == 12'h004;
  assign hit_slot_timeout = addr == 12'h008;
  assign hit_rail_timeout = addr == 12'h00C;
  assign hit_status = addr == 12'h010;
  assign hit_counter = addr[11:7] == 5'b00010 && addr[1:0] == 2'b00;
  assign writable = hit_ctrl || hit_slot_timeout || hit_rail_timeout;
  assign listed = writable || hit_id || hit_status || hit_counter;

  assign counter_capture = fetch;
  assign counter_select = addr[3:2];

  // Write configuration
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_slot_timeout <= 16'h1000;
      cfg_rail_timeout <= 24'h01_0000;
    end else if (serve && write) begin
      if (hit_ctrl) begin
        cfg_enable <= wdata[0];
      end
      if (hit_slot_timeout) begin
        cfg_slot_timeout <= wdata[15:0];
      end
      if (hit_rail_timeout) begin
        cfg_rail_timeout <= wdata[23:0];
      end
    end
  end

  // Select read data
  logic [2:0]  counter_rail;
  logic [31:0] read_value;

  assign counter_rail = addr[6:4];

  always_comb begin
    read_value = 32'd0;
    if (hit_id) begin
      read_value = 32'h4352_4500;
    end
    if (hit_ctrl) begin
      read_value = {31'd0, cfg_enable};
    end
    if (hit_slot_timeout) begin
      read_value = {16'd0, cfg_slot_timeout};
    end
    if (hit_rail_timeout) begin
      read_value = {8'd0, cfg_rail_timeout};
    end
    if (hit_status) begin
      read_value = {16'd0, 8'(COLLECTIVES), entries_taken};
    end
    if (hit_counter) begin
      read_value = counter_data[counter_rail];
    end
  end

  // Hold the answer and acknowledge until the request falls
  always_ff @(posedge core_clk) begin
    if (serve) begin
      ack_rdata <= read_value;
      ack_error <= !listed || (write && !writable);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (serve) begin
      ack <= 1'b1;
    end else if (!req_seen) begin
      ack <= 1'b0;
    end
  end

endmodule
