// Two-stage synchronizer

module bit_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage <= {2{RESET_VALUE}};
    end else begin
      stage <= {stage[0], data_in};
    end
  end

  assign data_out = stage[1];

endmodule
