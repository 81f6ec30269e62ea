// Iguazu-TTD top: four channel partitions with the queue, time base, beam sum and control ring.
module iguazu_ttd (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [63:0]  ch0_in_data,
  input  logic         ch0_in_valid,
  output logic         ch0_in_ready,

  input  logic [63:0]  ch1_in_data,
  input  logic         ch1_in_valid,
  output logic         ch1_in_ready,

  input  logic [63:0]  ch2_in_data,
  input  logic         ch2_in_valid,
  output logic         ch2_in_ready,

  input  logic [63:0]  ch3_in_data,
  input  logic         ch3_in_valid,
  output logic         ch3_in_ready,

  output logic [63:0]  beam_out_data,
  output logic         beam_out_valid,

  input  logic [143:0] thru_in,
  output logic [143:0] thru_out,

  input  logic         epoch,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,          // 4K+i partition K chain i, 16 to 20 the top's own
  output logic [20:0]  scan_out
);

  logic                core_reset_n;
  logic                ring_reset_n;

  logic                request_toggle;
  logic                request_write;
  logic [5:0]          request_address;
  logic [127:0]        request_data;
  logic                response_toggle;
  logic [31:0]         response_data;
  logic                response_drop;

  logic [3:0]          enable;
  logic [15:0]         gain;
  logic [3:0]          arm;
  logic [3:0]          stop;
  logic                start;
  logic [3:0]          applied_enable;
  logic [15:0]         applied_gain;

  logic                push_valid;
  logic [1:0]          push_channel;
  logic [127:0]        push_data;
  logic                push_drop;
  logic [3:0][5:0]     occupancy;
  logic [127:0]        segment_data;
  logic [3:0]          segment_valid;

  logic [3:0][71:0]    sample_data;
  logic [3:0]          sample_valid;
  logic [3:0]          segment_ready;
  logic [3:0][1:0]     channel_state;
  logic [3:0][4:0]     channel_events;
  logic [3:0]          underrun;

  // partition north ports
  logic [3:0][127:0]   seg_data;
  logic [3:0]          seg_valid;
  logic [3:0]          tbase_start;
  logic [3:0]          cfg_enable;
  logic [3:0]          cfg_arm;
  logic [3:0]          cfg_stop;
  logic [3:0][71:0]    smp_out_data;
  logic [3:0]          smp_out_valid;
  logic [3:0]          seg_ready;
  logic [3:0][1:0]     sts_state;
  logic [3:0]          sts_underflow;
  logic [3:0]          sts_underrun;
  logic [3:0]          sts_jump;
  logic [3:0]          sts_clamp_delay;
  logic [3:0]          sts_clamp_rate;

  logic [143:0]        thru_middle;

  // RESETS
  ttd_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  ttd_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_reset_n)
  );

  // CONTROL RING
  ttd_ring_slave u_ring (
    .ring_clk        (ring_clk),
    .ring_reset_n    (ring_reset_n),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .core_reset_n    (core_reset_n),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_toggle (response_toggle),
    .response_data   (response_data),
    .response_drop   (response_drop)
  );

  // CORE REGISTERS
  ttd_core_regs u_regs (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .ring_reset_n    (ring_reset_n),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_toggle (response_toggle),
    .response_data   (response_data),
    .response_drop   (response_drop),
    .enable          (enable),
    .gain            (gain),
    .arm             (arm),
    .stop            (stop),
    .applied_enable  (applied_enable),
    .applied_gain    (applied_gain),
    .push_valid      (push_valid),
    .push_channel    (push_channel),
    .push_data       (push_data),
    .push_drop       (push_drop),
    .occupancy       (occupancy),
    .channel_state   (channel_state),
    .channel_events  (channel_events)
  );

  // TIME BASE
  ttd_time_base u_time_base (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .epoch          (epoch),
    .enable         (enable),
    .gain           (gain),
    .start          (start),
    .applied_enable (applied_enable),
    .applied_gain   (applied_gain)
  );

  // SEGMENT QUEUE
  for (genvar channel = 0; channel < 4; channel++) begin : g_underrun
    assign underrun[channel] = channel_events[channel][1];
  end

  ttd_queue u_queue (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .push_valid    (push_valid),
    .push_channel  (push_channel),
    .push_data     (push_data),
    .push_drop     (push_drop),
    .stop          (stop),
    .underrun      (underrun),
    .channel_state (channel_state),
    .segment_ready (segment_ready),
    .occupancy     (occupancy),
    .segment_data  (segment_data),
    .segment_valid (segment_valid)
  );

  // BEAM
  ttd_beam u_beam (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .sample_data    (sample_data),
    .sample_valid   (sample_valid),
    .gain           (gain),
    .apply          (start),
    .beam_out_data  (beam_out_data),
    .beam_out_valid (beam_out_valid)
  );

  // THROUGH BUS
  ttd_thru_stage u_thru_stage1 (
    .clk      (clk),
    .data_in  (thru_in),
    .data_out (thru_middle)
  );

  ttd_thru_stage u_thru_stage2 (
    .clk      (clk),
    .data_in  (thru_middle),
    .data_out (thru_out)
  );

  // BANDS
  ttd_band u_band0 (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .segment_data    (segment_data),
    .segment_valid   (segment_valid[0]),
    .start           (start),
    .enable          (applied_enable[0]),
    .arm             (arm[0]),
    .stop            (stop[0]),
    .seg_data        (seg_data[0]),
    .seg_valid       (seg_valid[0]),
    .tbase_start     (tbase_start[0]),
    .cfg_enable      (cfg_enable[0]),
    .cfg_arm         (cfg_arm[0]),
    .cfg_stop        (cfg_stop[0]),
    .smp_out_data    (smp_out_data[0]),
    .smp_out_valid   (smp_out_valid[0]),
    .seg_ready       (seg_ready[0]),
    .sts_state       (sts_state[0]),
    .sts_underflow   (sts_underflow[0]),
    .sts_underrun    (sts_underrun[0]),
    .sts_jump        (sts_jump[0]),
    .sts_clamp_delay (sts_clamp_delay[0]),
    .sts_clamp_rate  (sts_clamp_rate[0]),
    .sample_data     (sample_data[0]),
    .sample_valid    (sample_valid[0]),
    .segment_ready   (segment_ready[0]),
    .state           (channel_state[0]),
    .events          (channel_events[0])
  );

  ttd_band u_band1 (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .segment_data    (segment_data),
    .segment_valid   (segment_valid[1]),
    .start           (start),
    .enable          (applied_enable[1]),
    .arm             (arm[1]),
    .stop            (stop[1]),
    .seg_data        (seg_data[1]),
    .seg_valid       (seg_valid[1]),
    .tbase_start     (tbase_start[1]),
    .cfg_enable      (cfg_enable[1]),
    .cfg_arm         (cfg_arm[1]),
    .cfg_stop        (cfg_stop[1]),
    .smp_out_data    (smp_out_data[1]),
    .smp_out_valid   (smp_out_valid[1]),
    .seg_ready       (seg_ready[1]),
    .sts_state       (sts_state[1]),
    .sts_underflow   (sts_underflow[1]),
    .sts_underrun    (sts_underrun[1]),
    .sts_jump        (sts_jump[1]),
    .sts_clamp_delay (sts_clamp_delay[1]),
    .sts_clamp_rate  (sts_clamp_rate[1]),
    .sample_data     (sample_data[1]),
    .sample_valid    (sample_valid[1]),
    .segment_ready   (segment_ready[1]),
    .state           (channel_state[1]),
    .events          (channel_events[1])
  );

  ttd_band u_band2 (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .segment_data    (segment_data),
    .segment_valid   (segment_valid[2]),
    .start           (start),
    .enable          (applied_enable[2]),
    .arm             (arm[2]),
    .stop            (stop[2]),
    .seg_data        (seg_data[2]),
    .seg_valid       (seg_valid[2]),
    .tbase_start     (tbase_start[2]),
    .cfg_enable      (cfg_enable[2]),
    .cfg_arm         (cfg_arm[2]),
    .cfg_stop        (cfg_stop[2]),
    .smp_out_data    (smp_out_data[2]),
    .smp_out_valid   (smp_out_valid[2]),
    .seg_ready       (seg_ready[2]),
    .sts_state       (sts_state[2]),
    .sts_underflow   (sts_underflow[2]),
    .sts_underrun    (sts_underrun[2]),
    .sts_jump        (sts_jump[2]),
    .sts_clamp_delay (sts_clamp_delay[2]),
    .sts_clamp_rate  (sts_clamp_rate[2]),
    .sample_data     (sample_data[2]),
    .sample_valid    (sample_valid[2]),
    .segment_ready   (segment_ready[2]),
    .state           (channel_state[2]),
    .events          (channel_events[2])
  );

  ttd_band u_band3 (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .segment_data    (segment_data),
    .segment_valid   (segment_valid[3]),
    .start           (start),
    .enable          (applied_enable[3]),
    .arm             (arm[3]),
    .stop            (stop[3]),
    .seg_data        (seg_data[3]),
    .seg_valid       (seg_valid[3]),
    .tbase_start     (tbase_start[3]),
    .cfg_enable      (cfg_enable[3]),
    .cfg_arm         (cfg_arm[3]),
    .cfg_stop        (cfg_stop[3]),
    .smp_out_data    (smp_out_data[3]),
    .smp_out_valid   (smp_out_valid[3]),
    .seg_ready       (seg_ready[3]),
    .sts_state       (sts_state[3]),
    .sts_underflow   (sts_underflow[3]),
    .sts_underrun    (sts_underrun[3]),
    .sts_jump        (sts_jump[3]),
    .sts_clamp_delay (sts_clamp_delay[3]),
    .sts_clamp_rate  (sts_clamp_rate[3]),
    .sample_data     (sample_data[3]),
    .sample_valid    (sample_valid[3]),
    .segment_ready   (segment_ready[3]),
    .state           (channel_state[3]),
    .events          (channel_events[3])
  );

  // PARTITIONS
  ttd_channel u_channel0 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .ch_in_data      (ch0_in_data),
    .ch_in_valid     (ch0_in_valid),
    .ch_in_ready     (ch0_in_ready),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .smp_out_data    (smp_out_data[0]),
    .smp_out_valid   (smp_out_valid[0]),
    .seg_data        (seg_data[0]),
    .seg_valid       (seg_valid[0]),
    .seg_ready       (seg_ready[0]),
    .tbase_start     (tbase_start[0]),
    .cfg_enable      (cfg_enable[0]),
    .cfg_arm         (cfg_arm[0]),
    .cfg_stop        (cfg_stop[0]),
    .sts_state       (sts_state[0]),
    .sts_underflow   (sts_underflow[0]),
    .sts_underrun    (sts_underrun[0]),
    .sts_jump        (sts_jump[0]),
    .sts_clamp_delay (sts_clamp_delay[0]),
    .sts_clamp_rate  (sts_clamp_rate[0])
  );

  ttd_channel u_channel1 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .ch_in_data      (ch1_in_data),
    .ch_in_valid     (ch1_in_valid),
    .ch_in_ready     (ch1_in_ready),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .smp_out_data    (smp_out_data[1]),
    .smp_out_valid   (smp_out_valid[1]),
    .seg_data        (seg_data[1]),
    .seg_valid       (seg_valid[1]),
    .seg_ready       (seg_ready[1]),
    .tbase_start     (tbase_start[1]),
    .cfg_enable      (cfg_enable[1]),
    .cfg_arm         (cfg_arm[1]),
    .cfg_stop        (cfg_stop[1]),
    .sts_state       (sts_state[1]),
    .sts_underflow   (sts_underflow[1]),
    .sts_underrun    (sts_underrun[1]),
    .sts_jump        (sts_jump[1]),
    .sts_clamp_delay (sts_clamp_delay[1]),
    .sts_clamp_rate  (sts_clamp_rate[1])
  );

  ttd_channel u_channel2 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .ch_in_data      (ch2_in_data),
    .ch_in_valid     (ch2_in_valid),
    .ch_in_ready     (ch2_in_ready),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .smp_out_data    (smp_out_data[2]),
    .smp_out_valid   (smp_out_valid[2]),
    .seg_data        (seg_data[2]),
    .seg_valid       (seg_valid[2]),
    .seg_ready       (seg_ready[2]),
    .tbase_start     (tbase_start[2]),
    .cfg_enable      (cfg_enable[2]),
    .cfg_arm         (cfg_arm[2]),
    .cfg_stop        (cfg_stop[2]),
    .sts_state       (sts_state[2]),
    .sts_underflow   (sts_underflow[2]),
    .sts_underrun    (sts_underrun[2]),
    .sts_jump        (sts_jump[2]),
    .sts_clamp_delay (sts_clamp_delay[2]),
    .sts_clamp_rate  (sts_clamp_rate[2])
  );

  ttd_channel u_channel3 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .ch_in_data      (ch3_in_data),
    .ch_in_valid     (ch3_in_valid),
    .ch_in_ready     (ch3_in_ready),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .smp_out_data    (smp_out_data[3]),
    .smp_out_valid   (smp_out_valid[3]),
    .seg_data        (seg_data[3]),
    .seg_valid       (seg_valid[3]),
    .seg_ready       (seg_ready[3]),
    .tbase_start     (tbase_start[3]),
    .cfg_enable      (cfg_enable[3]),
    .cfg_arm         (cfg_arm[3]),
    .cfg_stop        (cfg_stop[3]),
    .sts_state       (sts_state[3]),
    .sts_underflow   (sts_underflow[3]),
    .sts_underrun    (sts_underrun[3]),
    .sts_jump        (sts_jump[3]),
    .sts_clamp_delay (sts_clamp_delay[3]),
    .sts_clamp_rate  (sts_clamp_rate[3])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[20:16] = '0;

endmodule
