// Epoch strobe, applied enables and gain, and the start pulse.
module ttd_time_base (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        epoch,
  input  logic [3:0]  enable,          // buffered ENABLE
  input  logic [15:0] gain,            // buffered GAIN
  output logic        start,
  output logic [3:0]  applied_enable,
  output logic [15:0] applied_gain
);

  // EPOCH REGISTER
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      start <= 1'b0;
    else
      start <= epoch;
  end

  // APPLIED REGISTERS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      applied_enable <= '0;
      applied_gain   <= '0;
    end else if (start) begin
      applied_enable <= enable;
      applied_gain   <= gain;
    end
  end

endmodule
