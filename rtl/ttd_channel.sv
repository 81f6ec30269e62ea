// One channel of the true-time-delay beamformer, hardened as a partition.
module ttd_channel
  import ttd_pkg::FRAC_BITS;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [63:0]  ch_in_data,
  input  logic         ch_in_valid,
  output logic         ch_in_ready,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  output logic [71:0]  smp_out_data,
  output logic         smp_out_valid,

  input  logic [127:0] seg_data,
  input  logic         seg_valid,
  output logic         seg_ready,

  input  logic         tbase_start,
  input  logic         cfg_enable,
  input  logic         cfg_arm,
  input  logic         cfg_stop,

  output logic [1:0]   sts_state,
  output logic         sts_underflow,
  output logic         sts_underrun,
  output logic         sts_jump,
  output logic         sts_clamp_delay,
  output logic         sts_clamp_rate
);

  // Chains are stitched by the flow after synthesis
  assign scan_out = 4'd0;

  // INPUT REGISTER

  logic        input_full;   // the input register holds word m in cycle m + 1
  logic [63:0] input_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_in_ready   <= 1'b0;
      input_full    <= 1'b0;
      input_word    <= 64'd0;
      sts_underflow <= 1'b0;
    end else begin
      ch_in_ready   <= 1'b1;
      input_full    <= ch_in_ready;
      input_word    <= ch_in_valid ? ch_in_data : 64'd0;
      sts_underflow <= ch_in_ready && !ch_in_valid;
    end
  end

  // WRITE POSITION

  logic [9:0] write_word;    // m while word m is written
  logic       ring_wrapped;  // the saturated top bit of the written-word count
  logic       write_even;
  logic       write_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word   <= 10'd0;
      ring_wrapped <= 1'b0;
    end else if (input_full) begin
      write_word <= write_word + 10'd1;
      if (write_word == 10'h3FF) begin
        ring_wrapped <= 1'b1;
      end
    end
  end

  assign write_even = input_full && !write_word[0];
  assign write_odd  = input_full && write_word[0];

  // ENABLE AND CLOCK GATE

  logic       enable;
  logic [3:0] refill;        // clocks enabled in a row, up to 8
  logic       gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable        <= 1'b0;
      refill        <= 4'd0;
      smp_out_valid <= 1'b0;
    end else begin
      enable        <= cfg_enable;
      smp_out_valid <= enable && refill[3];
      if (!enable) begin
        refill <= 4'd0;
      end else if (!refill[3]) begin
        refill <= refill + 4'd1;
      end
    end
  end

  // The gated edge E(t) and the bank reads at E(t) both follow the enable register in cycle t, so
  // word m needs cfg_enable from cycle m + 2 (the read of p - 1) to cycle m + 10 (its output register)
  ttd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // TRAJECTORY

  logic [39:0] delay;

  ttd_trajectory u_trajectory (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .seg_data        (seg_data),
    .seg_valid       (seg_valid),
    .tbase_start     (tbase_start),
    .cfg_arm         (cfg_arm),
    .cfg_stop        (cfg_stop),
    .delay           (delay),
    .seg_ready       (seg_ready),
    .sts_state       (sts_state),
    .sts_underrun    (sts_underrun),
    .sts_clamp_delay (sts_clamp_delay),
    .sts_clamp_rate  (sts_clamp_rate)
  );

  // READ ADDRESSES

  logic [3:0][8:0]      read_address;
  logic [3:0]           read_enable;
  logic [1:0]           read_phase;
  logic [4:0]           tap_valid;
  logic [FRAC_BITS-1:0] read_fraction;

  ttd_read_address u_read_address (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_word   (write_word),
    .ring_wrapped (ring_wrapped),
    .delay        (delay),
    .enable_next  (cfg_enable),
    .enable       (enable),
    .read_address (read_address),
    .read_enable  (read_enable),
    .read_phase   (read_phase),
    .tap_valid    (tap_valid),
    .jump         (sts_jump),
    .fraction     (read_fraction)
  );

  // RING BANKS

  logic [3:0][31:0] read_data;

  ttd_sram_512x32 u_bank0 (
    .clk           (clk),
    .write_enable  (write_even),
    .write_address (write_word[9:1]),
    .write_data    (input_word[31:0]),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0])
  );

  ttd_sram_512x32 u_bank1 (
    .clk           (clk),
    .write_enable  (write_even),
    .write_address (write_word[9:1]),
    .write_data    (input_word[63:32]),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1])
  );

  ttd_sram_512x32 u_bank2 (
    .clk           (clk),
    .write_enable  (write_odd),
    .write_address (write_word[9:1]),
    .write_data    (input_word[31:0]),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[2]),
    .read_data     (read_data[2])
  );

  ttd_sram_512x32 u_bank3 (
    .clk           (clk),
    .write_enable  (write_odd),
    .write_address (write_word[9:1]),
    .write_data    (input_word[63:32]),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[3]),
    .read_data     (read_data[3])
  );

  // HELD WORDS

  // Each bank's DOUT pins keep the word of its last read. Where a bank is not read, the tap that it
  // gives must be that word, at the bank's current address and not written since the read. The
  // check waits for the reset, since from a random start the registers take it only at the first
  // clock edge.
  logic [3:0][8:0] dout_address;  // address of the last read of each bank
  logic [3:0]      dout_written;  // that address written since
  logic [3:0]      bank_written;

  assign bank_written = {{2{write_odd}}, {2{write_even}}};

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (rst_n && enable && !read_enable[bank] && tap_valid[2'(bank - read_phase) + 1]) begin
        assert (dout_address[bank] == read_address[bank] && !dout_written[bank]
                && !(bank_written[bank] && write_word[9:1] == dout_address[bank]));
      end
      dout_address[bank] <= read_enable[bank] ? read_address[bank] : dout_address[bank];
      dout_written[bank] <= !read_enable[bank] && (dout_written[bank] || (bank_written[bank] && write_word[9:1] == dout_address[bank]));
    end
  end

  // WINDOW

  logic [4:0][31:0]     taps;
  logic [FRAC_BITS-1:0] tap_fraction;

  ttd_window u_window (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .read_data    (read_data),
    .read_phase   (read_phase),
    .tap_valid    (tap_valid),
    .jump         (sts_jump),
    .fraction     (read_fraction),
    .taps         (taps),
    .tap_fraction (tap_fraction)
  );

  // INTERPOLATOR AND OUTPUT REGISTER

  logic [71:0] samples;

  ttd_interpolator u_interpolator (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .taps     (taps),
    .fraction (tap_fraction),
    .samples  (samples)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_out_data <= 72'd0;
    end else begin
      smp_out_data <= samples;
    end
  end

endmodule
