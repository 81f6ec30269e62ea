// Core register file and the core side of the ring crossing.
module ttd_core_regs (
  input  logic            clk,
  input  logic            reset_n,

  // ring crossing
  input  logic            ring_reset_n,       // reset state of the ring domain
  input  logic            request_toggle,
  input  logic            request_write,
  input  logic [5:0]      request_address,
  input  logic [127:0]    request_data,
  output logic            response_toggle,
  output logic [31:0]     response_data,
  output logic            response_drop,

  // configuration
  output logic [3:0]      enable,
  output logic [15:0]     gain,
  output logic [3:0]      arm,
  output logic [3:0]      stop,
  input  logic [3:0]      applied_enable,
  input  logic [15:0]     applied_gain,

  // queue
  output logic            push_valid,
  output logic [1:0]      push_channel,
  output logic [127:0]    push_data,
  input  logic            push_drop,
  input  logic [3:0][5:0] occupancy,

  // channel status from the bands
  input  logic [3:0][1:0] channel_state,
  input  logic [3:0][4:0] channel_events
);

  localparam logic [5:0]  ADDRESS_ID      = 6'd0;
  localparam logic [5:0]  ADDRESS_CMD     = 6'd1;
  localparam logic [5:0]  ADDRESS_ENABLE  = 6'd2;
  localparam logic [5:0]  ADDRESS_GAIN    = 6'd3;
  localparam logic [5:0]  ADDRESS_APPLIED = 6'd4;
  localparam logic [5:0]  ADDRESS_FLAGS   = 6'd5;
  localparam logic [5:0]  ADDRESS_STATE   = 6'd6;
  localparam logic [3:0]  PUSH_PAGE       = 4'd3;       // 0x30 to 0x3C
  localparam logic [31:0] IDENTITY        = 32'h5454_4400 + 32'(ttd_pkg::FRAC_BITS);

  logic         request_synced;
  logic         request_seen;
  logic         ring_running;
  logic         request_start;

  logic         command_pending;
  logic         command_write;
  logic [5:0]   command_address;
  logic [3:0]   command_stop;       // STOP and ARM of a command write, decoded as captured
  logic [3:0]   command_arm;
  logic [127:0] command_data;
  logic [31:0]  word;
  logic         write_strobe;
  logic         flags_strobe;

  logic [23:0]  flags;
  logic [23:0]  flag_events;
  logic [23:0]  flag_clear;
  logic [31:0]  read_data;

  // REQUEST RECEIVER
  ttd_sync #(.STAGES(3)) u_request_sync (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_synced)
  );

  ttd_sync #(.STAGES(2)) u_ring_state_sync (
    .clk      (clk),
    .data_in  (ring_reset_n),
    .data_out (ring_running)
  );

  // No reset: it follows the third stage every clock, so a reset of either domain cannot leave a false change
  always_ff @(posedge clk) begin
    request_seen <= request_synced;
  end

  assign request_start = (request_synced ^ request_seen) & ring_running;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      command_pending <= 1'b0;
      command_write   <= 1'b0;
      command_address <= '0;
      command_data    <= '0;
      command_stop    <= '0;
      command_arm     <= '0;
    end else begin
      command_pending <= request_start;
      if (request_start) begin
        command_write   <= request_write;
        command_address <= request_address;
        command_data    <= request_data;
      end

      // STOP wins over ARM of the same channel, as the command word decodes it
      if (request_start && request_write && request_address == ADDRESS_CMD) begin
        command_stop <= request_data[103:100];
        command_arm  <= request_data[99:96] & ~request_data[103:100];
      end else begin
        command_stop <= '0;
        command_arm  <= '0;
      end
    end
  end

  // COMMAND DECODE
  assign word           = command_data[127:96];
  assign write_strobe   = command_pending & command_write;
  assign flags_strobe   = write_strobe & (command_address == ADDRESS_FLAGS);

  // STOP and ARM leave registers of their own, since stop reaches the queue's occupancy update and arbitration in the same clock
  assign stop = command_stop;
  assign arm  = command_arm;

  assign push_valid   = write_strobe & (command_address[5:2] == PUSH_PAGE);
  assign push_channel = command_address[1:0];
  assign push_data    = command_data;

  // CONFIGURATION
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enable <= '0;
      gain   <= 16'h4000;
    end else if (write_strobe) begin
      if (command_address == ADDRESS_ENABLE)
        enable <= word[3:0];
      if (command_address == ADDRESS_GAIN)
        gain <= word[15:0];
    end
  end

  // FLAGS
  for (genvar channel = 0; channel < 4; channel++) begin : g_flags
    assign flag_events[6*channel +: 5] = channel_events[channel];
    assign flag_events[6*channel + 5]  = push_valid & push_drop & (push_channel == channel);
  end

  assign flag_clear = flags_strobe ? word[23:0] : '0;

  // An event in the clock of its clear leaves the flag set
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      flags <= '0;
    else
      flags <= (flags & ~flag_clear) | flag_events;
  end

  // READ
  always_comb begin
    case (command_address)
      ADDRESS_ID:      read_data = IDENTITY;
      ADDRESS_ENABLE:  read_data = {28'd0, enable};
      ADDRESS_GAIN:    read_data = {16'd0, gain};
      ADDRESS_APPLIED: read_data = {applied_gain, 12'd0, applied_enable};
      ADDRESS_FLAGS:   read_data = {8'd0, flags};
      ADDRESS_STATE:   read_data = {occupancy[3], channel_state[3], occupancy[2], channel_state[2],
                                    occupancy[1], channel_state[1], occupancy[0], channel_state[0]};
      default:         read_data = '0;
    endcase
  end

  // RESPONSE
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      response_toggle <= 1'b0;
    else
      response_toggle <= response_toggle ^ command_pending;
  end

  // Held for the ring side, so no reset
  always_ff @(posedge clk) begin
    if (command_pending) begin
      response_data <= read_data;
      response_drop <= push_valid & push_drop;
    end
  end

endmodule
