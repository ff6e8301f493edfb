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

endpackage
