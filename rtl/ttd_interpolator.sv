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

  // Polyphase j takes ym1, y0, y1, y2 from taps j + 3 down to j
  for (genvar component = 0; component < 2; component++) begin : g_component
    logic signed [15:0] value [5];

    for (genvar tap = 0; tap < 5; tap++) begin : g_tap
      assign value[tap] = taps[tap][16 * component +: 16];
    end

    for (genvar polyphase = 0; polyphase < 2; polyphase++) begin : g_polyphase
      logic signed [18:0] c3;
      logic signed [19:0] c2;
      logic signed [19:0] c1;
      logic signed [18:0] c0;
      logic signed [17:0] sample;

      logic signed [19:0] ym1;
      logic signed [19:0] y0;
      logic signed [19:0] y1;
      logic signed [19:0] y2;

      assign ym1 = 20'(value[polyphase + 3]);
      assign y0  = 20'(value[polyphase + 2]);
      assign y1  = 20'(value[polyphase + 1]);
      assign y2  = 20'(value[polyphase]);

      // Every coefficient is written as one sum of shifted taps, so that Yosys gives each its own
      // carry-save tree and a single carry-propagate adder. A tripled tap shared between coefficients
      // put a second carry chain in series on the path from the window.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          c3 <= '0;
          c2 <= '0;
          c1 <= '0;
          c0 <= '0;
        end else begin
          c3 <= 19'(y2 + (y0 <<< 1) + y0 - ym1 - (y1 <<< 1) - y1);
          c2 <= (ym1 <<< 1) + ym1 + (y1 <<< 1) + y1 - (y0 <<< 2) - (y0 <<< 1);
          c1 <= (y1 <<< 2) + (y1 <<< 1) - (y0 <<< 1) - y0 - (ym1 <<< 1) - y2;
          c0 <= 19'((y0 <<< 2) + (y0 <<< 1));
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
