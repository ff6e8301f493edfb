`timescale 1ns/1ps

package lovat_tb_pkg;

  typedef logic [255:0] beat_t;
  typedef beat_t beats_t[$];

  localparam int RECORD_BEATS = 129;
  localparam int ROUND_TRIP_MAX = 48 * 129 - 1;

  // the tracker's size lies in this range; the bench reads no constant of the design
  localparam int TRACKER_MINIMUM = 50;
  localparam int TRACKER_MAXIMUM = 64;

  // read-check status codes
  localparam logic [1:0] STATUS_NOT_INDEXED = 2'b00;
  localparam logic [1:0] STATUS_PENDING = 2'b01;
  localparam logic [1:0] STATUS_LOGGED = 2'b10;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_START_OFFSET = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_SNAPSHOT = 12'h018;
  localparam logic [11:0] REG_RETIRED_FIRST = 12'h020;
  localparam logic [11:0] REG_RETIRED_LAST = 12'h034;
  localparam logic [11:0] REG_SNAP_READ_CHECKS = 12'h040;
  localparam logic [11:0] REG_SNAP_STALE_COMPLETIONS = 12'h044;
  localparam logic [11:0] REG_SNAP_PROTOCOL_ERRORS = 12'h048;
  localparam logic [11:0] REG_SNAP_STALE_RETURNS = 12'h04C;
  localparam logic [11:0] REG_SNAP_CRC_ERRORS = 12'h050;
  localparam logic [11:0] REG_SNAP_HEADER_ERRORS = 12'h054;
  localparam logic [11:0] REG_SNAP_NEXT_OFFSET = 12'h058;
  localparam logic [11:0] REG_SNAP_OLDEST_UNACKED = 12'h05C;
  localparam logic [11:0] REG_SNAP_OCCUPANCY = 12'h060;

  // 64-bit counters of slow events, low word then high word, in this order
  localparam logic [11:0] REG_RECORDS_APPENDED = 12'h100;
  localparam logic [11:0] REG_RECORDS_MOVED = 12'h108;
  localparam logic [11:0] REG_DROPS_OVERTAKEN = 12'h110;
  localparam logic [11:0] REG_DROPS_HORIZON = 12'h118;
  localparam logic [11:0] REG_RECORDS_ACKNOWLEDGED = 12'h120;
  localparam logic [11:0] REG_SEGMENTS_DELIVERED = 12'h128;
  localparam int SLOW_COUNTERS = 6;

  function automatic logic [11:0] counter_low_address(int index);
    return REG_RECORDS_APPENDED + 12'(8 * index);
  endfunction

  function automatic logic [11:0] counter_high_address(int index);
    return REG_RECORDS_APPENDED + 12'(8 * index + 4);
  endfunction

  localparam logic [31:0] ID_VALUE = 32'h4C52_0100;

  // backdoor preload of the 64-bit counters, served only by the top lovat_rwl_backdoor_tb
  bit          preload_served = 0;
  int          preload_requested = 0;
  int          preload_completed = 0;
  logic [63:0] preload_values[SLOW_COUNTERS];

  // interrupt sources
  localparam int IRQ_PROTOCOL = 0;
  localparam int IRQ_CRC = 1;
  localparam int IRQ_HEADER = 2;

  // crc-32c, reflected 0x82F63B78
  function automatic logic [31:0] crc32c_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'h0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[0] ? ((value >> 1) ^ 32'h82F6_3B78) : (value >> 1);
    end
    return value;
  endfunction

  // table for byte-wise updates, filled on first use
  logic [31:0] crc_table[256];
  bit crc_table_ready = 0;

  function automatic void crc_table_fill();
    for (int index = 0; index < 256; index++) begin
      crc_table[index] = crc32c_byte(32'h0, index[7:0]);
    end
    crc_table_ready = 1;
  endfunction

  function automatic logic [31:0] crc32c_update(input logic [31:0] crc, input logic [7:0] data);
    if (!crc_table_ready) crc_table_fill();
    return (crc >> 8) ^ crc_table[crc[7:0] ^ data];
  endfunction

  function automatic logic [31:0] crc32c_beat(input logic [31:0] crc, input beat_t beat);
    logic [31:0] value;
    value = crc;
    for (int k = 0; k < 32; k++) begin
      value = crc32c_update(value, beat[8*k +: 8]);
    end
    return value;
  endfunction

  function automatic logic [31:0] crc32c_page(input beats_t page);
    logic [31:0] value;
    value = 32'hFFFF_FFFF;
    foreach (page[index]) begin
      value = crc32c_beat(value, page[index]);
    end
    return value ^ 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] crc32c_string(input string text);
    logic [31:0] value;
    value = 32'hFFFF_FFFF;
    for (int index = 0; index < text.len(); index++) begin
      value = crc32c_update(value, text[index]);
    end
    return value ^ 32'hFFFF_FFFF;
  endfunction

  // header beat
  function automatic beat_t header_beat(input logic [35:0] page, input logic [31:0] offset,
                                        input logic [31:0] crc, input bit moved,
                                        input bit malformed);
    beat_t beat;
    beat = '0;
    beat[35:0] = page;
    beat[95:64] = offset;
    beat[127:96] = crc;
    beat[135:128] = 8'h01;
    beat[136] = moved;
    beat[137] = malformed;
    return beat;
  endfunction

  function automatic logic [23:0] segment_of(input logic [31:0] offset);
    return offset[31:8];
  endfunction

  // a is newer than b in 24-bit modular order
  function automatic bit segment_after(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] difference;
    difference = a - b;
    return (difference != 24'h0) && !difference[23];
  endfunction

  // xorshift generator, so that every simulator draws the same stimulus for a seed
  class lovat_random;
    logic [63:0] state;

    function new(input logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'h0) state = 64'h1;
    endfunction

    function logic [31:0] next32();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32] ^ state[31:0];
    endfunction

    function int unsigned range(input int unsigned low, input int unsigned high);
      if (high <= low) return low;
      return low + (next32() % (high - low + 1));
    endfunction

    function bit chance(input int unsigned percent);
      return (next32() % 100) < percent;
    endfunction

    function beat_t beat();
      beat_t value;
      for (int word = 0; word < 8; word++) begin
        value[32*word +: 32] = next32();
      end
      return value;
    endfunction
  endclass

endpackage
