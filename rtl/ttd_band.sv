// Band registers that meet the north ports of one channel partition.
module ttd_band (
  input  logic         clk,
  input  logic         reset_n,

  // toward the partition
  input  logic [127:0] segment_data,
  input  logic         segment_valid,
  input  logic         start,
  input  logic         enable,
  input  logic         arm,
  input  logic         stop,
  output logic [127:0] seg_data,
  output logic         seg_valid,
  output logic         tbase_start,
  output logic         cfg_enable,
  output logic         cfg_arm,
  output logic         cfg_stop,

  // from the partition
  input  logic [71:0]  smp_out_data,
  input  logic         smp_out_valid,
  input  logic         seg_ready,
  input  logic [1:0]   sts_state,
  input  logic         sts_underflow,
  input  logic         sts_underrun,
  input  logic         sts_jump,
  input  logic         sts_clamp_delay,
  input  logic         sts_clamp_rate,
  output logic [71:0]  sample_data,
  output logic         sample_valid,
  output logic         segment_ready,
  output logic [1:0]   state,
  output logic [4:0]   events          // FLAGS order: underflow, underrun, jump, clamp delay, clamp rate
);

  // OUTBOUND
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      seg_data    <= '0;
      seg_valid   <= 1'b0;
      tbase_start <= 1'b0;
      cfg_enable  <= 1'b0;
      cfg_arm     <= 1'b0;
      cfg_stop    <= 1'b0;
    end else begin
      seg_data    <= segment_data;
      seg_valid   <= segment_valid;
      tbase_start <= start;
      cfg_enable  <= enable;
      cfg_arm     <= arm;
      cfg_stop    <= stop;
    end
  end

  // INBOUND
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_data   <= '0;
      sample_valid  <= 1'b0;
      segment_ready <= 1'b0;
      state         <= '0;
      events        <= '0;
    end else begin
      sample_data   <= smp_out_data;
      sample_valid  <= smp_out_valid;
      segment_ready <= seg_ready;
      state         <= sts_state;
      events        <= {sts_clamp_rate, sts_clamp_delay, sts_jump, sts_underrun, sts_underflow};
    end
  end

endmodule
