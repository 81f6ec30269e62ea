// One register stage of the front-end's through bus.
module ttd_thru_stage (
  input  logic         clk,
  input  logic [143:0] data_in,
  output logic [143:0] data_out
);

  // No reset, so the bus keeps flowing while the core is in reset
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
