// Farrow interpolation of both polyphases of a word, I and Q, from the five-sample window.
module ttd_interpolator
  import ttd_pkg::FRAC_BITS;
(
  input  logic                 clk,           // gated clock
  input  logic                 rst_n,
  input  logic [4:0][31:0]     taps,          // positions p - 1 to p + 3
  input  logic [FRAC_BITS-1:0] fraction,
  output logic [71:0]          samples        // {Q, I} of sample 2m + 1, then of sample 2m
);

  // FRACTION PIPELINE

  logic [FRAC_BITS-1:0] fraction_h2;
  logic [FRAC_BITS-1:0] fraction_h1;
  logic [FRAC_BITS-1:0] fraction_h0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_h2 <= '0;
      fraction_h1 <= '0;
      fraction_h0 <= '0;
    end else begin
      fraction_h2 <= fraction;
      fraction_h1 <= fraction_h2;
      fraction_h0 <= fraction_h1;
    end
  end

  // COEFFICIENTS AND HORNER UNITS

  // Polyphase j takes ym1, y0, y1, y2 from taps j + 3 down to j, so the tripled taps 2 and 3 serve both
  for (genvar component = 0; component < 2; component++) begin : g_component
    logic signed [15:0] value [5];
    logic signed [17:0] triple [1:4];

    for (genvar tap = 0; tap < 5; tap++) begin : g_tap
      assign value[tap] = taps[tap][16 * component +: 16];
    end

    for (genvar tap = 1; tap < 5; tap++) begin : g_triple
      assign triple[tap] = 18'(value[tap]) + (18'(value[tap]) <<< 1);
    end

    for (genvar polyphase = 0; polyphase < 2; polyphase++) begin : g_polyphase
      logic signed [18:0] c3;
      logic signed [19:0] c2;
      logic signed [19:0] c1;
      logic signed [18:0] c0;
      logic signed [17:0] sample;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          c3 <= '0;
          c2 <= '0;
          c1 <= '0;
          c0 <= '0;
        end else begin
          c3 <= 19'(value[polyphase]) - 19'(value[polyphase + 3]) + 19'(triple[polyphase + 2]) - 19'(triple[polyphase + 1]);
          c2 <= 20'(triple[polyphase + 3]) + 20'(triple[polyphase + 1]) - (20'(triple[polyphase + 2]) <<< 1);
          c1 <= (20'(triple[polyphase + 1]) <<< 1) - 20'(triple[polyphase + 2]) - (20'(value[polyphase + 3]) <<< 1) - 20'(value[polyphase]);
          c0 <= 19'(triple[polyphase + 2]) <<< 1;
        end
      end

      ttd_farrow u_farrow (
        .clk         (clk),
        .rst_n       (rst_n),
        .c3          (c3),
        .c2          (c2),
        .c1          (c1),
        .c0          (c0),
        .fraction_h2 (fraction_h2),
        .fraction_h1 (fraction_h1),
        .fraction_h0 (fraction_h0),
        .sample      (sample)
      );

      assign samples[36 * polyphase + 18 * component +: 18] = sample;
    end
  end

endmodule
