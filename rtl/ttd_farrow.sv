// Horner stages of one real Farrow cubic unit, one multiply-add per stage.
module ttd_farrow
  import ttd_pkg::FRAC_BITS;
(
  input  logic                        clk,         // gated clock
  input  logic                        rst_n,
  input  logic signed [18:0]          c3,
  input  logic signed [19:0]          c2,
  input  logic signed [19:0]          c1,
  input  logic signed [18:0]          c0,
  input  logic        [FRAC_BITS-1:0] fraction_h2, // f of the word in each stage
  input  logic        [FRAC_BITS-1:0] fraction_h1,
  input  logic        [FRAC_BITS-1:0] fraction_h0,
  output logic signed [17:0]          sample       // half input LSB
);

  // 43691 / 2^20 is 1/24 to within 8 ppm
  localparam logic signed [16:0] ONE_24TH = 17'sd43691;
  localparam logic signed [42:0] HALF     = 43'sd1 <<< 19;

  // Each stage adds its coefficient before the shift, as (h * f + (C << (F + 3))) >>> F, which equals
  // (C << 3) + ((h * f) >>> F) and lets the add join the multiplier's carry-save tree

  // H2 STAGE

  logic signed [FRAC_BITS+20:0] h2_sum;
  logic signed [23:0]           h2;
  logic signed [19:0]           h2_stage_c1;
  logic signed [18:0]           h2_stage_c0;

  assign h2_sum = c3 * $signed({1'b0, fraction_h2}) + ((FRAC_BITS + 21)'(c2) <<< FRAC_BITS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h2          <= '0;
      h2_stage_c1 <= '0;
      h2_stage_c0 <= '0;
    end else begin
      h2          <= 24'(h2_sum >>> (FRAC_BITS - 3));
      h2_stage_c1 <= c1;
      h2_stage_c0 <= c0;
    end
  end

  // H1 STAGE

  logic signed [FRAC_BITS+24:0] h1_sum;
  logic signed [24:0]           h1;
  logic signed [18:0]           h1_stage_c0;

  assign h1_sum = h2 * $signed({1'b0, fraction_h1}) + ((FRAC_BITS + 25)'(h2_stage_c1) <<< (FRAC_BITS + 3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h1          <= '0;
      h1_stage_c0 <= '0;
    end else begin
      h1          <= 25'(h1_sum >>> FRAC_BITS);
      h1_stage_c0 <= h2_stage_c0;
    end
  end

  // H0 STAGE

  logic signed [FRAC_BITS+25:0] h0_sum;
  logic signed [25:0]           h0;

  assign h0_sum = h1 * $signed({1'b0, fraction_h0}) + ((FRAC_BITS + 26)'(h1_stage_c0) <<< (FRAC_BITS + 3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h0 <= '0;
    end else begin
      h0 <= 26'(h0_sum >>> FRAC_BITS);
    end
  end

  // SCALING

  logic signed [42:0] scaled;

  assign scaled = h0 * ONE_24TH + HALF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else begin
      sample <= 18'(scaled >>> 20);
    end
  end

endmodule
