// One copy of the applied gain for the beam unit, loaded by the time base's
// start pulse from the buffered gain, as the time base loads its own.
module ttd_gain_copy (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [15:0] gain,          // buffered GAIN, LSB 2^-14
  input  logic        apply,         // time base's start pulse
  output logic [15:0] applied_gain
);

  logic apply_clk;

  ttd_clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (apply),
    .test_enable (scan_en),
    .gated_clk   (apply_clk)
  );

  always_ff @(posedge apply_clk or negedge reset_n) begin
    if (!reset_n)
      applied_gain <= '0;
    else
      applied_gain <= gain;
  end

endmodule
