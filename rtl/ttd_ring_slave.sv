// Control ring slave with its local registers and the ring side of the crossing.
module ttd_ring_slave (
  input  logic         ring_clk,
  input  logic         ring_reset_n,

  // ring
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  // core crossing
  input  logic         core_reset_n,        // reset state of the core domain
  output logic         request_toggle,
  output logic         request_write,
  output logic [5:0]   request_address,
  output logic [127:0] request_data,
  input  logic         response_toggle,
  input  logic [31:0]  response_data,
  input  logic         response_drop
);

  localparam logic [3:0] LOCAL_PAGE      = 4'd2;     // 0x20 to 0x2C
  localparam logic [1:0] REGISTER_STATUS = 2'd3;     // RING_STATUS

  logic [6:0][7:0] line_data;
  logic [6:0]      line_frame;
  logic [7:0]      output_byte;

  logic [3:0]      input_position;                 // bytes of the frame already taken, up to 8
  logic            frame_before;                   // ring_in_frame in the cycle before
  logic [3:0]      output_position;
  logic            at_byte0;
  logic            at_byte1;
  logic            at_byte2;
  logic            at_byte6;
  logic            complete;
  logic            handover;
  logic            out_byte3;
  logic            out_byte7;
  logic            out_data_byte;

  logic            frame_target;
  logic            frame_read;
  logic [5:0]      frame_address;
  logic            frame_local;
  logic            local_done;
  logic            local_now;
  logic            local_read;
  logic            local_write;
  logic            read_issue;
  logic            write_issue;
  logic            issue;
  logic [31:0]     byte_word;

  logic [31:0]     segment_word0;
  logic [31:0]     segment_word1;
  logic [31:0]     segment_word2;
  logic [31:0]     request_word;

  logic            core_running;
  logic            response_synced;
  logic            response_seen;
  logic            response_arrival;
  logic            outstanding;
  logic [31:0]     response_word;

  logic            in_waiting;
  logic            in_delivered;
  logic            in_taken;
  logic            out_active;
  logic            out_target;
  logic            out_read;
  logic            out_local;
  logic            out_status;
  logic            out_local_done;
  logic            out_waiting;
  logic            out_delivered;
  logic            out_dropped;
  logic            out_decide;
  logic            out_taken;
  logic            acknowledge;
  logic [1:0]      data_index;
  logic [7:0]      read_byte;
  logic [7:0]      status_byte;

  // DELAY LINE
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      line_data      <= '0;
      line_frame     <= '0;
      ring_out_data  <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      line_data      <= {line_data[5:0], ring_in_data};
      line_frame     <= {line_frame[5:0], ring_in_frame};
      ring_out_data  <= output_byte;
      ring_out_frame <= line_frame[6];
    end
  end

  // BYTE POSITIONS
  // A byte is a B0 only after a cycle with ring_in_frame low. That cycle is seen through a
  // ring reset by a flop without reset, and the reset leaves the input position at 8, so that
  // a frame that was in progress at the release is taken as bytes beyond B7 to its end and
  // forwarded unchanged.
  always_ff @(posedge ring_clk) begin
    frame_before <= ring_in_frame;
  end

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      input_position  <= 4'd8;
      output_position <= '0;
    end else begin
      input_position  <= !ring_in_frame ? 4'd0 :
                         at_byte0       ? 4'd1 : input_position + {3'd0, ~input_position[3]};
      output_position <= line_frame[6] ? output_position + {3'd0, ~output_position[3]} : '0;
    end
  end

  assign at_byte0 = ring_in_frame & ~frame_before;
  assign at_byte1 = ring_in_frame & (input_position == 4'd1);
  assign at_byte2 = ring_in_frame & (input_position == 4'd2);
  assign at_byte6 = ring_in_frame & (input_position == 4'd6);

  // B7 on the input while B0 of the same frame sits in the last stage before the output
  assign complete = ring_in_frame & (input_position == 4'd7);
  assign handover = line_frame[6] & (output_position == 4'd0);

  assign out_byte3     = line_frame[6] & (output_position == 4'd3);
  assign out_byte7     = line_frame[6] & (output_position == 4'd7);
  assign out_data_byte = line_frame[6] & (output_position >= 4'd3) & (output_position <= 4'd6);

  // FRAME DECODE
  assign local_now   = ring_in_data[7:4] == LOCAL_PAGE;
  assign frame_local = frame_address[5:2] == LOCAL_PAGE;

  assign local_read  = at_byte2 & frame_target & frame_read & local_now;
  assign local_write = at_byte6 & frame_target & ~frame_read & frame_local & ~outstanding;
  assign read_issue  = at_byte2 & frame_target & frame_read & ~local_now & core_running & ~outstanding;
  assign write_issue = at_byte6 & frame_target & ~frame_read & ~frame_local & core_running & ~outstanding;
  assign issue       = read_issue | write_issue;

  // B6 on the input, B5 to B3 in the first three stages
  assign byte_word = {ring_in_data, line_data[0], line_data[1], line_data[2]};

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      frame_target  <= 1'b0;
      frame_read    <= 1'b0;
      frame_address <= '0;
      local_done    <= 1'b0;
    end else begin
      if (at_byte0)
        frame_target <= ring_in_data == 8'd0;
      if (at_byte1)
        frame_read <= ring_in_data[0];
      if (at_byte2)
        frame_address <= ring_in_data[7:2];
      if (at_byte0)
        local_done <= 1'b0;
      else if (local_read || local_write)
        local_done <= 1'b1;
    end
  end

  // STAGING AND REQUEST REGISTERS
  // These are the held data of the request, so they have no reset
  always_ff @(posedge ring_clk) begin
    if (local_write && frame_address[1:0] == 2'd0)
      segment_word0 <= byte_word;
    if (local_write && frame_address[1:0] == 2'd1)
      segment_word1 <= byte_word;
    if (local_write && frame_address[1:0] == 2'd2)
      segment_word2 <= byte_word;
    if (issue) begin
      request_write   <= ~frame_read;
      request_address <= read_issue ? ring_in_data[7:2] : frame_address;
    end
    if (write_issue)
      request_word <= byte_word;
  end

  assign request_data = {request_word, segment_word2, segment_word1, segment_word0};

  // RESPONSE RECEIVER
  ttd_sync #(.STAGES(3)) u_response_sync (
    .clk      (ring_clk),
    .data_in  (response_toggle),
    .data_out (response_synced)
  );

  ttd_sync #(.STAGES(2)) u_core_state_sync (
    .clk      (ring_clk),
    .data_in  (core_reset_n),
    .data_out (core_running)
  );

  // No reset: it follows the third stage every clock, so a reset of either domain cannot leave a false change
  always_ff @(posedge ring_clk) begin
    response_seen <= response_synced;
  end

  assign response_arrival = (response_synced ^ response_seen) & core_running;

  // A core reset seen here ends the transfer, and its frame gets err
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      request_toggle <= 1'b0;
      outstanding    <= 1'b0;
    end else begin
      request_toggle <= request_toggle ^ issue;
      outstanding    <= issue | (outstanding & ~response_arrival & core_running);
    end
  end

  // RESULT OF THE ARRIVING FRAME
  // Only a read can be answered before its frame is complete, so no drop is kept here
  assign in_taken = in_waiting & response_arrival;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      in_waiting   <= 1'b0;
      in_delivered <= 1'b0;
    end else begin
      in_waiting <= issue | (in_waiting & ring_in_frame & ~complete);
      if (at_byte0)
        in_delivered <= 1'b0;
      else if (in_taken)
        in_delivered <= 1'b1;
    end
  end

  // RESULT OF THE DEPARTING FRAME
  // A read is decided as B3 leaves and a write as B7 leaves, eight cycles after the request went out.
  // No second response can come before that, so waiting is not cleared by the response itself.
  assign out_decide = out_active & (out_read ? out_byte3 : out_byte7);
  assign out_taken  = out_waiting & response_arrival & ~out_decide;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      out_active     <= 1'b0;
      out_target     <= 1'b0;
      out_read       <= 1'b0;
      out_local      <= 1'b0;
      out_status     <= 1'b0;
      out_local_done <= 1'b0;
      out_waiting    <= 1'b0;
      out_delivered  <= 1'b0;
      out_dropped    <= 1'b0;
    end else if (handover) begin
      out_active     <= complete;
      out_target     <= frame_target;
      out_read       <= frame_read;
      out_local      <= frame_local;
      out_status     <= frame_address[1:0] == REGISTER_STATUS;
      out_local_done <= local_done;
      out_waiting    <= complete & in_waiting;
      out_delivered  <= in_delivered | in_taken;
      out_dropped    <= 1'b0;
    end else begin
      out_waiting <= out_waiting & ~out_decide;
      if (out_taken) begin
        out_delivered <= 1'b1;
        out_dropped   <= response_drop;
      end
    end
  end

  // Loaded only for a frame still waiting, so a late response cannot overwrite data on its way out
  always_ff @(posedge ring_clk) begin
    if (in_taken || out_taken)
      response_word <= response_data;
  end

  // OUTPUT BYTE
  assign data_index  = 2'(output_position - 4'd3);
  assign acknowledge = out_local_done | out_delivered;
  assign status_byte = {5'd0, out_dropped, ~acknowledge, acknowledge};

  always_comb begin
    if (out_local)
      read_byte = (out_byte3 && out_status) ? {6'd0, outstanding, ~core_running} : 8'd0;
    else
      read_byte = out_delivered ? response_word[8*data_index +: 8] : 8'd0;
  end

  always_comb begin
    output_byte = line_data[6];
    if (handover && complete)
      output_byte = line_data[6] - 8'd1;
    else if (out_active && out_target && out_read && out_data_byte)
      output_byte = read_byte;
    else if (out_active && out_target && out_byte7)
      output_byte = status_byte;
  end

endmodule
