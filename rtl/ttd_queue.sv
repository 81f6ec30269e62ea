// Segment queue of 32 segments per channel with hand-over to the partitions.
module ttd_queue (
  input  logic            clk,
  input  logic            reset_n,

  // push from the register file
  input  logic            push_valid,
  input  logic [1:0]      push_channel,
  input  logic [127:0]    push_data,
  output logic            push_drop,

  // channel control and status from the bands
  input  logic [3:0]      stop,
  input  logic [3:0]      underrun,
  input  logic [3:0][1:0] channel_state,
  input  logic [3:0]      segment_ready,
  output logic [3:0][5:0] occupancy,

  // hand-over toward the bands
  output logic [127:0]    segment_data,
  output logic [3:0]      segment_valid
);

  localparam logic [1:0] STATE_UNDERRUN = 2'd3;

  logic [3:0]      flush;
  logic [3:0][4:0] read_pointer;
  logic [3:0]      room;                 // next-segment register of the partition is empty
  logic [3:0]      eligible;
  logic [3:0]      counted;
  logic [3:0]      taken;

  logic [5:0]      push_occupancy;
  logic [1:0]      push_state;
  logic [4:0]      push_slot;
  logic            push_accept;
  logic            write_active;
  logic            write_half;
  logic [1:0]      write_channel;
  logic [4:0]      write_slot;

  logic            pick;
  logic [1:0]      pick_channel;
  logic [1:0]      last_channel;
  logic            port_busy;
  logic            read_active;
  logic            read_half;
  logic            read_live;
  logic [1:0]      read_channel;
  logic [4:0]      read_slot;

  logic            deliver_first;
  logic [1:0]      deliver_first_channel;
  logic            deliver_second;
  logic [1:0]      deliver_second_channel;

  logic [31:0]     low_data;
  logic [31:0]     high_data;
  logic [63:0]     row_data;
  logic [63:0]     first_row;

  assign flush = stop | underrun;

  // PUSH
  assign push_occupancy = occupancy[push_channel];
  assign push_state     = channel_state[push_channel];
  assign push_slot      = read_pointer[push_channel] + push_occupancy[4:0];
  assign push_drop      = push_occupancy[5] | (push_state == STATE_UNDERRUN) | underrun[push_channel];
  assign push_accept    = push_valid & ~push_drop;

  // The two rows go in consecutive clocks, and a flush of the channel abandons the push
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_active  <= 1'b0;
      write_half    <= 1'b0;
      write_channel <= '0;
      write_slot    <= '0;
    end else if (push_accept) begin
      write_active  <= 1'b1;
      write_half    <= 1'b0;
      write_channel <= push_channel;
      write_slot    <= push_slot;
    end else if (write_active) begin
      write_active  <= ~write_half & ~flush[write_channel];
      write_half    <= 1'b1;
    end
  end

  // ARBITRATION
  assign port_busy = read_active & ~read_half;

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    assign eligible[channel] = (room[channel] | segment_ready[channel]) & (occupancy[channel] != '0) & ~stop[channel] & ~port_busy;
    assign counted[channel]  = write_active & write_half & (write_channel == channel);
    assign taken[channel]    = pick & (pick_channel == channel);
  end

  always_comb begin
    pick         = 1'b0;
    pick_channel = last_channel;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!pick && eligible[2'(last_channel + offset)]) begin
        pick         = 1'b1;
        pick_channel = 2'(last_channel + offset);
      end
    end
  end

  // POINTERS AND OCCUPANCY
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      occupancy    <= '0;
      read_pointer <= '0;
      room         <= '1;
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        if (flush[channel])
          occupancy[channel] <= '0;
        else
          occupancy[channel] <= occupancy[channel] + 6'(counted[channel]) - 6'(taken[channel]);
        read_pointer[channel] <= read_pointer[channel] + 5'(taken[channel]);
        room[channel]         <= (room[channel] | segment_ready[channel]) & ~taken[channel];
      end
    end
  end

  // READ SEQUENCE
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_active  <= 1'b0;
      read_half    <= 1'b0;
      read_channel <= '0;
      read_slot    <= '0;
      last_channel <= '0;
    end else if (pick) begin
      read_active  <= 1'b1;
      read_half    <= 1'b0;
      read_channel <= pick_channel;
      read_slot    <= read_pointer[pick_channel];
      last_channel <= pick_channel;
    end else if (port_busy) begin
      read_half    <= 1'b1;
    end else begin
      read_active  <= 1'b0;
    end
  end

  // A STOP kills a segment still on its way, since the partition would take it after the STOP
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_live              <= 1'b0;
      deliver_first          <= 1'b0;
      deliver_first_channel  <= '0;
      deliver_second         <= 1'b0;
      deliver_second_channel <= '0;
    end else begin
      read_live              <= ~stop[read_channel];
      deliver_first          <= read_active & read_half & read_live & ~stop[read_channel];
      deliver_first_channel  <= read_channel;
      deliver_second         <= deliver_first & ~stop[deliver_first_channel];
      deliver_second_channel <= deliver_first_channel;
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_valid
    assign segment_valid[channel] = deliver_second & (deliver_second_channel == channel) & ~stop[channel];
  end

  // MEMORIES
  ttd_sram_256x32 u_queue_sram_low (
    .clk           (clk),
    .write_enable  (write_active),
    .write_address ({write_channel, write_slot, write_half}),
    .write_data    (write_half ? push_data[95:64] : push_data[31:0]),
    .read_enable   (read_active),
    .read_address  ({read_channel, read_slot, read_half}),
    .read_data     (low_data)
  );

  ttd_sram_256x32 u_queue_sram_high (
    .clk           (clk),
    .write_enable  (write_active),
    .write_address ({write_channel, write_slot, write_half}),
    .write_data    (write_half ? push_data[127:96] : push_data[63:32]),
    .read_enable   (read_active),
    .read_address  ({read_channel, read_slot, read_half}),
    .read_data     (high_data)
  );

  // READ DATA
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      row_data  <= '0;
      first_row <= '0;
    end else begin
      row_data  <= {high_data, low_data};
      first_row <= row_data;
    end
  end

  assign segment_data = {row_data, first_row};

endmodule
