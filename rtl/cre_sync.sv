// Two-flop synchronizer

module cre_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_data,
  output logic out_data
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= RESET_VALUE;
      second_stage <= RESET_VALUE;
    end else begin
      first_stage <= in_data;
      second_stage <= first_stage;
    end
  end

  assign out_data = second_stage;

endmodule
