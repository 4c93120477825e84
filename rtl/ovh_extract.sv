// Overhead extractor
module ovh_extract
  import vcat_pkg::*;
(
  input  write_word1_t word1_in,
  input  write_word2_t word2_in,
  input  write_word3_t word3_in,
  input  logic [7:0] data,
  input  logic ovh,
  input  logic k4,
  input  logic [2:0] frame_count,
  output write_word1_t word1_out,
  output write_word2_t word2_out,
  output write_word3_t word3_out
);

  // Bit-1 pattern of positions 1 to 11, position 1 in bit 10
  localparam logic [10:0] ALIGN_PATTERN = 11'b01111111110;

  // The same pattern padded to 16 entries, so that an index past bit 10 reads 0
  localparam logic [15:0] ALIGN_LOOKUP = {5'd0, ALIGN_PATTERN};

  // Halved index that marks a pending string start
  localparam logic [4:0] START_ARMED = 5'h1F;

  // Step the CRC-3 (x^3 + x + 1) by one bit
  function automatic logic [2:0] crc_step(input logic [2:0] crc, input logic bit_in);
    logic feedback;
    feedback = crc[2] ^ bit_in;
    crc_step = {crc[1], crc[0] ^ feedback, feedback};
  endfunction

  // CRC-3 of the first 11 string bits, oldest in bit 10
  function automatic logic [2:0] crc_first(input logic [10:0] bits);
    logic [2:0] crc;
    crc = 3'd0;
    for (int i = 10; i >= 0; i--) begin
      crc = crc_step(crc, bits[i]);
    end
    crc_first = crc;
  endfunction

  logic bit1;
  logic bit2;
  logic [5:0] index;
  logic [10:0] history1;
  logic [10:0] history2;
  logic history_full;
  logic found;
  logic [4:0] position_next;
  logic checked;
  logic expected;
  logic [23:0] bits_stored;
  logic arm;

  assign bit1 = data[7];
  assign bit2 = data[6];

  // Count the member's bytes since the last frame start, capped below the start marker
  always_comb begin
    if (word1_in.frame_tag != frame_count[0]) begin
      index = 6'd0;
    end else if (word1_in.frame_pos >= 6'd60) begin
      index = 6'd60;
    end else begin
      index = word1_in.frame_pos + 6'd1;
    end
  end

  // Shift the bit-1 and bit-2 histories while hunting. The position counts the K4s received since the hunt began, so
  // that the zeros of the initialization walk or of a loss of alignment never complete the pattern.
  assign history1 = {word2_in.bits[9:0], bit1};
  assign history2 = {word2_in.bits[20:11], bit2};
  assign history_full = (word2_in.position >= 5'd10);
  assign found = history_full & (history1 == ALIGN_PATTERN);

  // Check bit 1 at string positions 1 to 11 while aligned
  assign position_next = word2_in.position + 5'd1;
  assign checked = (position_next <= 5'd10);
  assign expected = ALIGN_LOOKUP[4'd10 - position_next[3:0]];

  // Place bit 2 at its string position
  always_comb begin
    bits_stored = word2_in.bits;
    if (position_next <= 5'd14) begin
      bits_stored[5'd23 - position_next] = bit2;
    end else if (position_next >= 5'd23) begin
      bits_stored[5'd31 - position_next] = bit2;
    end
  end

  always_comb begin
    word1_out = word1_in;
    word2_out = word2_in;
    word3_out = word3_in;
    arm = 1'b0;

    // Track the frame position of every byte
    word1_out.frame_pos = index;
    word1_out.frame_tag = frame_count[0];

    // Run multiframe alignment on K4
    if (ovh && k4) begin
      if (!word1_in.aligned) begin
        if (found) begin
          word1_out.aligned = 1'b1;
          word2_out.position = 5'd10;
          word2_out.bits = {history2, 13'd0};
          word2_out.crc = crc_first(history2);
        end else begin
          word2_out.position = history_full ? 5'd10 : position_next;
          word2_out.bits = {2'b00, history2, history1};
          arm = ~bit1;
        end
      end else if (checked && (bit1 != expected)) begin
        word1_out.aligned = 1'b0;
        word2_out.position = 5'd1;
        word2_out.crc = 3'd0;
        word2_out.bits = {2'b00, 10'd0, bit2, 10'd0, bit1};
        arm = ~bit1;
      end else begin
        word2_out.position = position_next;
        word2_out.bits = bits_stored;
        word2_out.crc = crc_step((position_next == 5'd0) ? 3'd0 : word2_in.crc, bit2);
        arm = (position_next == 5'd0);
      end
    end

    // Arm the string start at K4, record it at the next payload byte
    if (arm) begin
      word3_out.ss_stamp[4:0] = START_ARMED;
    end else if (!ovh && (word3_in.ss_stamp[4:0] == START_ARMED)) begin
      word3_out.ss_ptr = word3_in.wp;
      word3_out.ss_stamp = {frame_count, index[5:1]};
    end
  end

endmodule
