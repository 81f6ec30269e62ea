// Read position of the window and the four bank addresses, registered beside the macros.
module ttd_read_address
  import ttd_pkg::FRAC_BITS;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [9:0]           write_word,     // m + 2 in the cycle that computes word m
  input  logic                 ring_wrapped,
  input  logic [39:0]          delay,
  input  logic                 enable_next,    // cfg_enable, loaded into the enable register with these
  input  logic                 enable,
  output logic [3:0][8:0]      read_address,
  output logic [3:0]           read_enable,
  output logic [1:0]           read_phase,     // p mod 4
  output logic [4:0]           tap_valid,      // positions p - 1 to p + 3 hold samples
  output logic                 jump,
  output logic [FRAC_BITS-1:0] fraction
);

  logic [10:0] delay_integer;
  logic [10:0] previous_integer;
  logic [11:0] position;
  logic [8:0]  row;
  logic [11:0] integer_change;
  logic        jump_next;
  logic        write_moved;      // the write position advanced at the last edge
  logic        previous_lsb;
  logic [3:0]  read_next;
  logic [4:0]  valid_next;

  assign delay_integer = delay[39:29];

  // READ POSITION

  // p = 2m - 1 - Dint, exact as a signed number until the ring wraps and modulo 2048 in its low bits
  assign position = {1'b0, write_word, 1'b0} - {1'b0, delay_integer} - 12'd5;
  assign row      = position[10:2];

  // TAP MASKS

  always_comb begin
    for (int tap = 0; tap < 5; tap++) begin
      valid_next[tap] = ring_wrapped || ($signed(position) > 12'(-tap));
    end
  end

  // P - 1 IN THE PREVIOUS READ

  // The previous read holds p - 1 for a change of Dint from -2 to +1
  assign integer_change = {1'b0, delay_integer} - {1'b0, previous_integer} + 12'd2;
  assign jump_next      = integer_change[11:2] != 10'd0;

  // BANK READS

  // A bank keeps the word of its last read on DOUT, so it is read only when its position is new.
  // With the write position two samples on, p moves by 4 - integer_change, which gives a new
  // position to each bank that lay less than that above the last p. Every bank is read in the
  // first clock after the enable rises, at a jump and while the write position stands after a
  // reset. The decision uses the change of Dint, not the addresses, to keep it off the address path.
  assign write_moved = write_word[0] != previous_lsb;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_next[bank] = enable_next && (3'(2'(bank - read_phase)) + 3'(integer_change[1:0]) < 3'd4
                                        || !enable || jump_next || !write_moved);
    end
  end

  // ADDRESS REGISTERS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address     <= '0;
      read_enable      <= 4'd0;
      read_phase       <= 2'd0;
      tap_valid        <= 5'd0;
      jump             <= 1'b0;
      fraction         <= '0;
      previous_integer <= 11'd0;
      previous_lsb     <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        read_address[bank] <= row + 9'(bank < position[1:0]);
      end
      read_enable      <= read_next;
      read_phase       <= position[1:0];
      tap_valid        <= valid_next;
      jump             <= jump_next;
      fraction         <= delay[28 -: FRAC_BITS];
      previous_integer <= delay_integer;
      previous_lsb     <= write_word[0];
    end
  end

endmodule
