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

  // PORT OPEN
  // The partitions raise ch_in_ready one clock after the reset releases, so the
  // epoch is taken from that cycle on as well; earlier it counts as in reset.
  logic port_open;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      port_open <= 1'b0;
    else
      port_open <= 1'b1;
  end

  // EPOCH REGISTER
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      start <= 1'b0;
    else
      start <= epoch & port_open;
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
