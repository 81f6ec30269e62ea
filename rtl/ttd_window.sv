// Read data flops and the five-sample window shared by both polyphases.
module ttd_window
  import ttd_pkg::FRAC_BITS;
(
  input  logic                 clk,            // gated clock
  input  logic                 rst_n,
  input  logic [3:0][31:0]     read_data,      // bank DOUT pins
  input  logic [1:0]           read_phase,
  input  logic [4:0]           tap_valid,
  input  logic                 jump,
  input  logic [FRAC_BITS-1:0] fraction,
  output logic [4:0][31:0]     taps,           // positions p - 1 to p + 3
  output logic [FRAC_BITS-1:0] tap_fraction
);

  // READ STAGE

  logic [1:0]           read_stage_phase;
  logic [4:0]           read_stage_valid;
  logic [FRAC_BITS-1:0] read_stage_fraction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_phase    <= 2'd0;
      read_stage_valid    <= 5'd0;
      read_stage_fraction <= '0;
    end else begin
      read_stage_phase    <= read_phase;
      read_stage_valid    <= {tap_valid[4:1], tap_valid[0] && !jump};
      read_stage_fraction <= fraction;
    end
  end

  // WINDOW STAGE

  logic [3:0][31:0] bank_data;
  logic [31:0]      previous_tap;
  logic [4:1][3:0]  tap_select;     // one-hot bank of each tap, zero for a masked tap

  // The bank that holds p - 1 now held it in the previous read, the one still in bank_data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_data    <= '0;
      previous_tap <= 32'd0;
      tap_fraction <= '0;
    end else begin
      bank_data    <= read_data;
      previous_tap <= read_stage_valid[0] ? bank_data[read_stage_phase - 2'd1] : 32'd0;
      tap_fraction <= read_stage_fraction;
    end
  end

  for (genvar tap = 1; tap < 5; tap++) begin : g_select
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          tap_select[tap][bank] <= 1'b0;
        end else begin
          tap_select[tap][bank] <= read_stage_valid[tap] && (2'(read_stage_phase + 2'(tap - 1)) == 2'(bank));
        end
      end
    end
  end

  // TAP ORDER

  assign taps[0] = previous_tap;

  for (genvar tap = 1; tap < 5; tap++) begin : g_tap
    assign taps[tap] = ({32{tap_select[tap][0]}} & bank_data[0])
                     | ({32{tap_select[tap][1]}} & bank_data[1])
                     | ({32{tap_select[tap][2]}} & bank_data[2])
                     | ({32{tap_select[tap][3]}} & bank_data[3]);
  end

endmodule
