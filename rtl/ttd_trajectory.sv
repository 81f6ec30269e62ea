// Delay trajectory of one channel: next-segment register, channel state and integrators.
module ttd_trajectory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] seg_data,
  input  logic         seg_valid,
  input  logic         tbase_start,
  input  logic         cfg_arm,
  input  logic         cfg_stop,
  output logic [39:0]  delay,          // D, LSB 2^-29 sample
  output logic         seg_ready,
  output logic [1:0]   sts_state,
  output logic         sts_underrun,
  output logic         sts_clamp_delay,
  output logic         sts_clamp_rate
);

  localparam logic [1:0] IDLE     = 2'd0;
  localparam logic [1:0] ARMED    = 2'd1;
  localparam logic [1:0] PLAYING  = 2'd2;
  localparam logic [1:0] UNDERRUN = 2'd3;

  localparam logic [39:0]        DMAX        = 40'd1955 << 29;
  localparam logic signed [40:0] DMAX_SIGNED = $signed({1'b0, DMAX});
  localparam logic signed [47:0] RATE_LIMIT  = (48'sd1 <<< 45) - 48'sd1;

  // D holds the value of word m in cycle m + 3, so a start in cycle j takes its first step at E(j + 17)
  // and word j + 14 is the segment's first
  localparam logic [3:0] START_LEAD = 4'd15;

  // PORT REGISTERS

  logic arm_request;
  logic stop_request;
  logic start_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_request   <= 1'b0;
      stop_request  <= 1'b0;
      start_request <= 1'b0;
    end else begin
      arm_request   <= cfg_arm;
      stop_request  <= cfg_stop;
      start_request <= tbase_start;
    end
  end

  // NEXT SEGMENT

  logic [127:0] segment;
  logic         segment_full;

  logic [31:0]        segment_d0;
  logic signed [31:0] segment_d1;
  logic signed [21:0] segment_d2;
  logic signed [21:0] segment_d3;
  logic [19:0]        segment_length;

  assign segment_d0     = segment[31:0];
  assign segment_d1     = segment[63:32];
  assign segment_d2     = segment[85:64];
  assign segment_d3     = segment[107:86];
  assign segment_length = segment[127:108];

  // CONTROL

  logic [1:0]  state;
  logic [3:0]  start_delay;
  logic [19:0] steps_left;
  logic        advance;
  logic        boundary;
  logic        arm_load;
  logic        start;
  logic        load;
  logic        underrun;

  assign advance  = !stop_request && (state == PLAYING) && (start_delay == 4'd0);
  assign boundary = advance && (steps_left[19:1] == 19'd0);
  assign arm_load = !stop_request && arm_request && (state == IDLE) && segment_full;
  assign start    = start_request && (state == ARMED);
  assign load     = arm_load || (boundary && segment_full);
  assign underrun = boundary && !segment_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (stop_request) begin
      state <= IDLE;
    end else if (arm_load) begin
      state <= ARMED;
    end else if (start) begin
      state <= PLAYING;
    end else if (underrun) begin
      state <= UNDERRUN;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= 4'd0;
    end else if (start) begin
      start_delay <= START_LEAD;
    end else if (start_delay != 4'd0) begin
      start_delay <= start_delay - 4'd1;
    end
  end

  // A length of 0 ends at the first step, as a length of 1 does
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= 20'd0;
    end else if (load) begin
      steps_left <= segment_length;
    end else if (advance) begin
      steps_left <= steps_left - 20'd1;
    end
  end

  // The segment register loads once a segment, so it stands behind a clock gate of its own
  logic segment_clk;

  ttd_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (seg_valid),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment <= '0;
    end else begin
      segment <= seg_data;
    end
  end

  // Pushes in UNDERRUN are taken and dropped one clock later, each with its seg_ready pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_full <= 1'b0;
      seg_ready    <= 1'b0;
    end else begin
      if (stop_request) begin
        segment_full <= 1'b0;
      end else if (seg_valid) begin
        segment_full <= 1'b1;
      end else if (load || (state == UNDERRUN)) begin
        segment_full <= 1'b0;
      end
      seg_ready <= stop_request || load || ((state == UNDERRUN) && segment_full);
    end
  end

  // SEGMENT LOAD

  logic signed [47:0] d1;
  logic signed [43:0] d2;
  logic signed [21:0] d3;

  logic [39:0]        d0_scaled;
  logic               load_delay_clamped;
  logic [39:0]        load_delay;
  logic signed [47:0] d1_scaled;
  logic               load_rate_high;
  logic               load_rate_low;
  logic signed [47:0] load_d1;
  logic signed [43:0] load_d2;

  assign d0_scaled          = {segment_d0, 8'd0};
  assign load_delay_clamped = d0_scaled > DMAX;
  assign load_delay         = load_delay_clamped ? DMAX : d0_scaled;

  assign d1_scaled      = {segment_d1, 16'd0};
  assign load_rate_high = d1_scaled > RATE_LIMIT;
  assign load_rate_low  = d1_scaled < -RATE_LIMIT;
  assign load_d1        = load_rate_high ? RATE_LIMIT : (load_rate_low ? -RATE_LIMIT : d1_scaled);

  assign load_d2 = 44'($signed({segment_d2, 16'd0}));

  // INTEGRATOR STEP

  logic signed [40:0] delay_sum;
  logic               step_delay_low;
  logic               step_delay_high;
  logic [39:0]        step_delay;
  logic signed [48:0] rate_sum;
  logic               step_rate_high;
  logic               step_rate_low;
  logic signed [47:0] step_d1;

  assign delay_sum       = $signed({1'b0, delay}) + 41'(d1 >>> 16);
  assign step_delay_low  = delay_sum < 41'sd0;
  assign step_delay_high = delay_sum > DMAX_SIGNED;
  assign step_delay      = step_delay_low ? 40'd0 : (step_delay_high ? DMAX : delay_sum[39:0]);

  assign rate_sum       = 49'(d1) + 49'(d2 >>> 16);
  assign step_rate_high = rate_sum > 49'(RATE_LIMIT);
  assign step_rate_low  = rate_sum < 49'(-RATE_LIMIT);
  assign step_d1        = step_rate_high ? RATE_LIMIT : (step_rate_low ? -RATE_LIMIT : rate_sum[47:0]);

  // INTEGRATORS

  // An underrun still applies the step after the segment's last word to D, then freezes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= 40'd0;
    end else if (load) begin
      delay <= load_delay;
    end else if (advance) begin
      delay <= step_delay;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d1 <= '0;
      d2 <= '0;
      d3 <= '0;
    end else if (stop_request || underrun) begin
      d1 <= '0;
      d2 <= '0;
      d3 <= '0;
    end else if (load) begin
      d1 <= load_d1;
      d2 <= load_d2;
      d3 <= segment_d3;
    end else if (advance) begin
      d1 <= step_d1;
      d2 <= d2 + 44'(d3);
    end
  end

  // EVENTS

  assign sts_state = state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_underrun    <= 1'b0;
      sts_clamp_delay <= 1'b0;
      sts_clamp_rate  <= 1'b0;
    end else begin
      sts_underrun    <= underrun;
      sts_clamp_delay <= load ? load_delay_clamped : (advance && (step_delay_low || step_delay_high));
      sts_clamp_rate  <= load ? (load_rate_high || load_rate_low) : (advance && (step_rate_high || step_rate_low));
    end
  end

endmodule
