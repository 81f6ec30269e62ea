// Masked four-channel beam sum with gain, rounding and saturation.
module ttd_beam (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [3:0][71:0] sample_data,    // band registers, four components of 18 bits each
  input  logic [3:0]       sample_valid,
  input  logic [15:0]      gain,           // buffered GAIN, LSB 2^-14
  input  logic             apply,          // time base's start pulse
  output logic [63:0]      beam_out_data,
  output logic             beam_out_valid
);

  logic valid_sum;
  logic valid_partial;
  logic valid_product;
  logic valid_round;

  // VALID PIPELINE
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_sum      <= 1'b0;
      valid_partial  <= 1'b0;
      valid_product  <= 1'b0;
      valid_round    <= 1'b0;
      beam_out_valid <= 1'b0;
    end else begin
      valid_sum      <= |sample_valid;
      valid_partial  <= valid_sum;
      valid_product  <= valid_partial;
      valid_round    <= valid_product;
      beam_out_valid <= valid_round;
    end
  end

  // COMPONENTS
  for (genvar component = 0; component < 4; component++) begin : g_component
    logic signed [17:0] term [4];
    logic signed [19:0] sum;
    logic signed [27:0] partial_low;
    logic signed [27:0] partial_high;
    logic signed [35:0] product;
    logic               round_up;
    logic signed [21:0] rounded;
    logic               overflow;
    logic [15:0]        saturated;
    logic [15:0]        beam_word;
    logic [15:0]        applied_gain;

    // APPLIED GAIN
    // Each component has its own copy of the time base's applied gain,
    // loaded by the same pulse, so that the gain's fan-out into the
    // multipliers starts beside each of them. The copies are separate
    // instances, which synthesis keeps apart.
    ttd_gain_copy u_gain (
      .clk          (clk),
      .reset_n      (reset_n),
      .gain         (gain),
      .apply        (apply),
      .applied_gain (applied_gain)
    );

    for (genvar channel = 0; channel < 4; channel++) begin : g_term
      assign term[channel] = sample_valid[channel] ? sample_data[channel][18*component +: 18] : '0;
    end

    // Add one above half, and at exactly half when the quotient is odd
    assign round_up = product[14] & ((|product[13:0]) | product[15]);

    assign overflow  = (|rounded[21:15]) & ~(&rounded[21:15]);
    assign saturated = overflow ? {rounded[21], {15{~rounded[21]}}} : rounded[15:0];

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        sum          <= '0;
        partial_low  <= '0;
        partial_high <= '0;
        product      <= '0;
        rounded      <= '0;
        beam_word    <= '0;
      end else begin
        sum          <= (20'(term[0]) + 20'(term[1])) + (20'(term[2]) + 20'(term[3]));
        partial_low  <= sum * signed'({1'b0, applied_gain[7:0]});
        partial_high <= sum * signed'({1'b0, applied_gain[15:8]});
        product      <= 36'(partial_low) + (36'(partial_high) <<< 8);
        rounded      <= 22'(signed'(product[35:15])) + 22'(round_up);
        beam_word    <= saturated;
      end
    end

    assign beam_out_data[16*component +: 16] = beam_word;
  end

endmodule
