// Two-entry skid buffer

module cre_skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             head_load;

  // Ready is the registered empty flag of the spare entry
  assign in_ready = !spare_valid;
  assign take = in_valid && !spare_valid;
  assign head_load = !out_valid || out_ready;

  // Track occupancy
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_load) begin
      out_valid <= spare_valid || take;
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  // Fill the head from the spare entry first
  always_ff @(posedge core_clk) begin
    if (head_load && (spare_valid || take)) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // Park a beat that the head cannot take
  always_ff @(posedge core_clk) begin
    if (take && !head_load) begin
      spare_data <= in_data;
    end
  end

endmodule
