package lovat_pkg;

  // record and offset sizes
  localparam int PAGE_W = 36;
  localparam int OFFSET_W = 32;
  localparam int SEGMENT_W = 24;
  localparam int SLOT_W = 8;
  localparam int BEAT_W = 256;
  localparam int PAGE_BEATS = 128;
  localparam int CRC_W = 32;

  // unit sizes
  localparam int TRACKER_ENTRIES = 50;
  localparam int OVERFLOW_ENTRIES = 8;
  localparam int INDEX_WAYS = 4;
  localparam int INDEX_SETS = 512;
  localparam int MOVE_DEPTH = 256;

  // header beat fields
  localparam logic [7:0] FORMAT_VERSION = 8'h01;
  localparam int HDR_PAGE_LSB = 0;
  localparam int HDR_OFFSET_LSB = 64;
  localparam int HDR_CRC_LSB = 96;
  localparam int HDR_VERSION_LSB = 128;
  localparam int HDR_KIND_BIT = 136;
  localparam int HDR_MALFORMED_BIT = 137;

  // read-check answers
  localparam logic [1:0] RC_NOT_INDEXED = 2'b00;
  localparam logic [1:0] RC_PENDING = 2'b01;
  localparam logic [1:0] RC_LOGGED = 2'b10;

  function automatic logic [SEGMENT_W-1:0] segment_of(input logic [OFFSET_W-1:0] offset);
    return offset[OFFSET_W-1:SLOT_W];
  endfunction

  // a is newer than b in modular segment order
  function automatic logic segment_after(input logic [SEGMENT_W-1:0] a, input logic [SEGMENT_W-1:0] b);
    logic [SEGMENT_W-1:0] difference;
    difference = a - b;
    return (difference != '0) && !difference[SEGMENT_W-1];
  endfunction

  // crc-32c, reflected castagnoli polynomial, bytes in stream order with each least significant bit first
  localparam logic [CRC_W-1:0] CRC_POLYNOMIAL = 32'h82F6_3B78;
  localparam logic [CRC_W-1:0] CRC_INIT = 32'hFFFF_FFFF;

  function automatic logic [CRC_W-1:0] crc_shift(input logic [CRC_W-1:0] start, input logic [BEAT_W-1:0] bits);
    logic [CRC_W-1:0] value;
    value = start;
    for (int bit_index = 0; bit_index < BEAT_W; bit_index++) begin
      value = (value >> 1) ^ ((value[0] ^ bits[bit_index]) ? CRC_POLYNOMIAL : '0);
    end
    return value;
  endfunction

  // the step is linear, so each result bit is the parity of a fixed set of input bits
  function automatic logic [CRC_W-1:0][BEAT_W-1:0] crc_data_masks();
    logic [CRC_W-1:0][BEAT_W-1:0] masks;
    logic [CRC_W-1:0]             column;
    for (int bit_index = 0; bit_index < BEAT_W; bit_index++) begin
      column = crc_shift('0, BEAT_W'(1) << bit_index);
      for (int result = 0; result < CRC_W; result++) begin
        masks[result][bit_index] = column[result];
      end
    end
    return masks;
  endfunction

  function automatic logic [CRC_W-1:0][CRC_W-1:0] crc_state_masks();
    logic [CRC_W-1:0][CRC_W-1:0] masks;
    logic [CRC_W-1:0]            column;
    for (int bit_index = 0; bit_index < CRC_W; bit_index++) begin
      column = crc_shift(CRC_W'(1) << bit_index, '0);
      for (int result = 0; result < CRC_W; result++) begin
        masks[result][bit_index] = column[result];
      end
    end
    return masks;
  endfunction

  localparam logic [CRC_W-1:0][BEAT_W-1:0] CRC_DATA_MASK = crc_data_masks();
  localparam logic [CRC_W-1:0][CRC_W-1:0] CRC_STATE_MASK = crc_state_masks();

endpackage
