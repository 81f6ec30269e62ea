// One copy of the applied gain for the beam unit, loaded by the time base's
// start pulse from the buffered gain, as the time base loads its own.
module ttd_gain_copy (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [15:0] gain,          // buffered GAIN, LSB 2^-14
  input  logic        apply,         // time base's start pulse
  output logic [15:0] applied_gain
);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      applied_gain <= '0;
    else if (apply)
      applied_gain <= gain;
  end

endmodule
