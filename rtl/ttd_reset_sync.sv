// Two-stage reset synchronizer with asynchronous assertion.
module ttd_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n)
      stage <= '0;
    else
      stage <= {stage[0], 1'b1};
  end

  // Scan shift takes the reset straight from the pin
  assign reset_out_n = test_mode ? reset_in_n : stage[1];

endmodule
