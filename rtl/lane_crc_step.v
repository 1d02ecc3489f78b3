// Ethernet CRC-32 (reflected, polynomial 0xEDB88320) over bytes 0..last_byte of a word
module lane_crc_step (
  input  [31:0] crc,
  input  [31:0] data,
  input  [1:0]  last_byte,
  output [31:0] next
);

  reg [31:0] after [0:3];
  reg [31:0] state;
  reg        feedback;
  integer    byte_index;
  integer    bit_index;

  // one result per byte count
  always @(*) begin
    state = crc;
    for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
        feedback = state[0] ^ data[8 * byte_index + bit_index];
        state = {1'b0, state[31:1]} ^ ({32{feedback}} & 32'hEDB88320);
      end
      after[byte_index] = state;
    end
  end

  assign next = after[last_byte];

endmodule
