// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset
);

  logic [1:0] stage;

  // assert at once, release two edges later
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // take the pin straight in scan mode so that test controls the reset
  assign reset = scan_mode ? ~reset_in_n : ~stage[1];

endmodule
